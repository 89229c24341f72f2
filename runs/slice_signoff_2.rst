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
