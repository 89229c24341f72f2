Slice route and second whole sign-off run
=========================================

Run slice-route-2 (commit 18537b5, ``make NUM_CORES=12 slice-views``) rebuilt the slice from
synthesis after three fixes of this pass: the inferred clock gates take ``scan_en`` as their
test enable, the tree's delay chains are trimmed to the mean register arrival (see
slice_clock_2.rst), and the tree buffers are named apart from their nets. Clock tree 75 s
(2,731 hold buffers, SS setup met on estimated wires), global and detailed route 26 min at
12 threads to 0 markers, ECO 25 min, finish and views 3 min.

The ECO stage is new. Extraction of the routed block read SS setup -12.4 ps through a buffer
with 111 loads on 116 fF, which global-route parasitics had not shown. The resizer cannot time
on a SPEF (EST-0027), so the stage repairs on global-route parasitics with a 15 ps setup margin
and fanout bounded at 32, then lays every signal wire again from the new guides. Two cheaper
variants failed on the way: incremental pin access after the resizer's moves crashed, and
rerouting only the touched nets stopped on DRT-1231.

Run slice-signoff-2 (``signoff run -j 8 --record signoff/mvr_slice.toml``, 9 min): SIGNOFF
FAIL, with every failure but three on pending rows that no longer fail, now removed.

.. list-table::
   :header-rows: 1

   * - item
     - slice-signoff-1 (85708fd)
     - slice-signoff-2 (18537b5)
   * - setup, worst of SS, TT, FF
     - -4.3 ps
     - +8.8 ps
   * - hold
     - -3.2 ps at FF
     - -2.6 ps at TT, -1.5 ps at SS, one endpoint (bc_wake into u_ctrl.wake_sampled), FF met
   * - port registers against the mean
     - 125 of 444 over, +59.4 ps
     - all within 46.9 ps
   * - slew
     - 71 pins over 320 ps
     - none; one register clock pin at 109 ps against 60 at TT
   * - parasitics, equiv, rtl, structure, crossings, power, gatesim
     - stopped by the netlist name clash
     - pass
   * - ir (drop at measured peak)
     - not run
     - VDD 1.17%, VSS 1.64% against 0.8%

The run between these two (on commit 7a82ae7's parent) failed equiv, rtl and structure for two
more causes, both fixed in this pass. The netlist writer read the tie net of the constant
``rt_data`` bits, which synthesis had named ``scan_out[0]``, as that port, and tied 14 outputs
to scan chain 0; the finish stage now renames such nets. And 4,609 registers' next states
differed from the RTL with ``test_mode`` free, because the inferred gates were held open by it.

Not checked here: the slice inside the cluster (flat timing ran only against the cluster's
clock-tree database, see signoff/pending).

Run slice-signoff-3 (the same build, commit 408f100, with those rows removed and the three
open items listed): SIGNOFF OPEN, 25 checks passed; open: slack (hold), clocks (slew), ir.

Rebuild on commit e0db213
-------------------------

The slice was built again from synthesis on a new machine (run slice-route-3, commit e0db213,
``make cluster-final NUM_CORES=14``, whose slice inputs are those of 18537b5): placement 133 s,
clock tree 198 s, global and detailed route 53 min to 0 markers, ECO 52 min to 0 markers,
finish 2 min, views 75 s. Its final slack report (flow extraction) read SS setup met, hold -1.6
ps at SS and met at FF.

Run slice-signoff-4 (``signoff run -j 4 --record signoff/mvr_slice.toml``, 31 min): SIGNOFF
OPEN, 24 checks passed; open: slack, clocks, ir. Every figure that it recorded is the one that
slice-signoff-2 recorded (runs/signoff.csv is unchanged): setup +8.8 ps at SS, hold -2.6 ps at
TT and -1.5 ps at SS on bc_wake, clock pin slew 109.3 ps at TT, port registers within 34.1 ps,
drop 1.17% (VDD) and 1.64% (VSS), utilization 55.6%, 0 drc and router markers.

The causes of the two timing items were read on this build's final database:

- ``u_ctrl.wake_sampled`` (hold, bc_wake) hangs at the end of the ungated control registers'
  chain of 17 delay buffers, 64 ps at TT after the register that the input budget counts from,
  and its data path is 72 ps. The flow repairs hold at SS and FF only, on global-route
  parasitics.
- ``u_assemble.read_view[0]`` (clock slew) was hung by the tree builder on a branch net,
  ``clknet_2_3_0_gated_clk_regs``, which drives ten leaf buffers over about 55 by 35 um (38 to 44
  fF), so its clock pin sees the branch's slew.

Extracted hold endpoints and branch registers (run slice-route-4)
-----------------------------------------------------------------

Both timing items of slice-signoff-4 are now handled in the ECO stage. Its hold endpoints had
come from global-route parasitics at SS and FF alone; on the routed database of
slice-route-3, extraction read hold at -6.8 ps at FF and -1.0 ps at TT, and 184 endpoints within
the 10 ps margin, ``u_ctrl.wake_sampled`` among them. The ECO stage of commit fd66d6c
therefore

- extracts the routed database first and adds every endpoint that extraction puts within the
  hold margin, at any of SS, TT and FF, to the endpoints that get a buffer at their pin (where
  setup has 60 ps of room), and repairs at TT as well as at SS and FF;
- moves a register whose clock net also drives buffers that feed registers onto the nearest of
  those buffers' nets: ``u_assemble.read_view[0]`` moved from ``clknet_2_3_0_gated_clk_regs`` to
  ``clknet_leaf_17_gated_clk_regs``, 9.7 um from its driver, the only such register.

Run slice-route-4 ran that stage on slice-route-3's routed database, outside make, at two threads
(``env BLOCK=mvr_slice ... NUM_CORES=2 openroad -threads 2 flow/lib/eco.tcl``, 7,132 s, with a
script that differs from fd66d6c's in one comment): the
resizer added 54 hold buffers and the endpoint step 125, and detailed routing read 8,869, 1,228,
845, 11 and 0 markers. The finish stage, the GDS merge and two sign-off runs followed on that
build:

- slice-signoff-6 (``signoff run -j 4 --out``, pending list of commit e6119bc): 25 checks passed; slack and clocks failed only on
  their pending rows, since nothing failed under them any more; ir open.
- slice-signoff-7 (the same, with those two rows removed, as in fd66d6c): SIGNOFF OPEN, 27 checks passed, ir the only open item.

Its figures: setup +5.6 ps at SS (+8.8 before), hold +20.0 ps at SS, +15.9 at TT, +2.4 at FF in
every mode; the clock pin of ``read_view[0]`` at 35.0 ps of slew at TT (109 before); port
registers within 34.0 ps; standard-cell area 4,199 um2 (4,190 before); IR drop unchanged (VDD
1.17%, VSS 1.64%). Hold at FF keeps only 2.4 ps inside the slice, against the 4 to 6 ps that flat
timing at the top can lose.

The cluster has not been built on this slice yet: runs cluster-route-3 and cluster-signoff-5 use
slice-route-3's views. ``make`` at this commit rebuilds the slice's ECO stage with the thread
count given (NUM_CORES), which was 14 for slice-route-3 and 2 for this run.
