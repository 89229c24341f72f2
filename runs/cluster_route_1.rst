Cluster to GDS, first pass
==========================

Run cluster-route-1: synthesis to the clock tree and global routing on the flow of commit
4f54b4c, detailed routing by the detailed routing stage of commit 4154d44 on that run's saved
global route, the finish stage and the GDS merge of the same commit, all on the routed slice's
views of commit 18537b5 (run slice-route-2). The whole sign-off run on it is cluster-signoff-1.

What changed against run c3, each from a report of c3
-----------------------------------------------------

- Slice clock pins. Eight chains hung on the trunk had left the slices 280 ps apart at the tree
  stage (slice 0 at 478 ps, slice 6 at 761 ps) and 390 ps apart at global route, since each
  chain's length moved the load of the shared trunk net under the others. The slices now have a
  symmetric tree of their own (root at the centre of the eight pins, a buffer for each half of
  the spine and one for each column, repeaters on legs over 90 um), hung on the trunk through one
  chain. Tree stage: the eight pins within 2.1 ps of one another; global route: within 26 ps.
- Transitions. The slice's timing view gives its input pins no transition limit, so the
  broadcast into the slices was left as 300 um of unbuffered wire with 770 ps of slew at the far
  pins. The flow sets the library's 320 ps on the whole design for its repairs.
- Port-driven enables. Synthesis had put 156 registers whose enable comes from ``vp*_ready`` or
  ``in_valid`` through logic alone behind clock gates, whose enable is due ahead of the gate's own
  early clock (``vp2_tri_ready`` into a gate's ENA was -156 ps). They keep a mux enable now.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - hold WNS (ps)
     - c3
   * - tree, after repair
     - -42.7 / -1,073
     - met at SS and FF (2,916 hold buffers)
     - -87.0 / -2,897
   * - global route, before repair
     - -141.7 / -10,811
     - SS -61.7, FF -29.3
     - -259.4
   * - global route, after repair
     - -111.3 / -4,418
     - SS met, FF -2.2 (4,083 hold buffers)
     - -236.6, FF -18.9
   * - extracted, after detailed routing
     - -100.8 / -4,299
     - SS -134.7 / -57,240, FF -77.1 / -38,982
     - not routed

At global route the slice pins were 49.6 ps later than their target (mean 717.6 ps against
668.0 ps at SS), after 31.5 ps at the tree stage. Setting the slice chain again after global
routing, by an incremental round or by a second global route, made the repair that followed stop
on EST-0104 twice, so the routing stage has no such step. After extraction the top-to-slice hold
paths failed by up to 134.7 ps (``bc_wake[4]`` into slice 4 at SS): the slices are late against
the top's registers, and the chain to the slice tree's root had been rebuilt of BUFx4f stages by
the port registers' adjustment (162 ps in its first stage).

The worst setup endpoints at global route (SS): the distributor's ``head_valid`` and
``head_data`` into its clock gates' enables (-109.5 ps), ``vp2_vtx_ready`` into the order
queue's ``retired`` flags (-94.8 ps), slice scan outputs to ``scan_out`` in functional mode
(-87.8 ps), ``scan_in`` into the slices (-69.3 ps) and ``rv_valid`` into the crossbar's gate
enables (-45.5 ps). The broadcast into the slices is no longer among them.

Detailed routing
----------------

The first pass left 20,107 markers. In the routing stage's own session the first repair
iteration then ran 35 minutes without finishing a tenth of its regions, and was stopped; from the
saved global route in a session of its own the same iteration ran at the first pass's pace and
left 3,116 markers (the stage now stops there). They lie in the spine's middle rows (1,788 between
y = 160 and 180 um) and over the crossbar (1,904 between x = 450 and 600 um), with 452 at the
west end where the input skid's registers are held: M3 spacing 842, M2 end-of-line keep-out
819, M2 shorts 105. The global route had no overflow (M2 30.1%, 14.9% in all), so the router's
crowding there is local.

Sign-off run cluster-signoff-1
------------------------------

``signoff run -j 8 signoff/mvr_cluster.toml``, whole, in func, shift and bist at every corner,
54 minutes: SIGNOFF FAIL. Passed: lock, size, bench, design, coverage, mutants, placement, grid,
macros, parasitics, corners, goals and the SDC checks. Failed, each in signoff/pending:

- gatesim: the bench fails all twelve tests on the final netlist, with no beat on any view port;
  equiv: 1,248 registers' next states differ from the synthesized netlist (input skid, port
  skids, view-port registers); rtl: the same and 9 of the distributor's credit registers beside
  registers that synthesis merged. The tree stage had hung port registers that its leaves
  clocked late on chains from taps of the ungated tree, which took registers behind a clock gate
  off their gate, so they load on every edge. The tree stage now leaves a register behind a gate
  on its gate (``behind_clock_gate``).
- power and ir did not run, since the workload bench fails on the final netlist.
- lvs: 155 shorts; drc and routing: the router's leftover markers, 2 V6 spacing errors in the
  grid's M6-M7 via arrays and 4 V7.AUX.1 errors near (340, 122) um.
- slack: setup -100.8 ps at SS (a port skid's ``in_ready`` into a crossbar gate's enable), output
  setup -39.7 ps (slice scan outputs in functional mode), hold -134.7 ps at SS and -77.1 ps at FF.
- clocks: port registers 138.6 ps from their mean at SS (810 of 1,252 over 46.9 ps), clock pin
  slew 154 ps at TT (92 pins); electrical: 118 data pins over 320 ps.
- crossings: the entries named the RTL's registers, which carry the top-level wires' names in the
  netlist; structure: 56 view-port triangle bits that the output format holds at 0. Both are
  mended in the configuration, not yet run again.
- record: the run was made without ``--record``.

The project's own checks on the same final netlists: scan shift through all 38 cluster chains
and the slice's 4 passes; memory BIST through the TAP passes on all 40 macros, reports slice 3
macro 2 alone when it is faulted, and its bad case fails; flat timing (``make flat-timing``)
reads func SS setup -175.6 ps (the top alone -100.8), hold -134.7 ps at SS and -91.3 ps at FF
(``bc_wake`` into slice 4), shift and bist hold -80 to -91 ps, and 104 drivers without
parasitics. The flat timing script read no net across the slices' edges at first, since
extraction escapes the hierarchy's dots in instance names (``g_slice\[0\]\.u_slice``); it failed
on that input, and now compares names without the escape.
