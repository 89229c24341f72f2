Slice at the freeze outline with the new grid
=============================================

Run slice-route-5 built the slice from synthesis with ``make slice-views`` on commit 5b0bf75
(freeze outline, grid of f0424ea, one tie cell per constant, 16 ps extracted hold margin in the
ECO stage, 8 threads). The finish stage and the views were built again on commit 9b3d464, which
adds the slew trim. Sign-off runs slice-signoff-8 (before the trim) and slice-signoff-9 (after)
read the result.

Layout
------

The floorplan printed both outlines, and the frozen one was built:

.. code-block:: text

   Floorplan: netlist core 18425 um2, 158.00 x 116.64 um, die 162.32 x 120.96 um
   Floorplan: frozen core 19714 um2, 163.03 x 120.96 um, die 167.35 x 125.28 um

Routing went from 8,661 markers after the first pass to 0 after seven, in 57 minutes on a
loaded machine. Extraction of the routed block read setup -32.1 ps at SS (TNS -987) and hold
-0.8 ps at FF. The ECO stage found 381 endpoints under its 16 ps hold margin, put 303 buffers at
endpoints and 63 more through hold repair, and repaired setup to +15.0 ps on global-route
parasitics. Its reroute ended at 0 markers (9,033 after the first pass) in 45 minutes.

Slew trim
---------

Slice-signoff-8 failed only on slew: 11 pins at up to 322.5 ps against 320 ps at SS in every
mode, all loads of two fanout buffers (``fanout7607``, ``fanout7774``, BUFx2 in LVT with 32
loads each). The ECO's repair had judged them on global-route wires. The finish stage now starts
with a session that extracts the routed block and gives each driver whose loads come within
10 ps of the limit the SLVT cell of the same size. That changes no shape, so nothing is routed
again. Three buffers changed here, and slice-signoff-9 reads the electrical check clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-7 (old outline and grid)
     - slice-signoff-9
   * - verdict
     - SIGNOFF OPEN (IR drop)
     - SIGNOFF PASS, 28 checks
   * - die
     - 162.27 x 120.96 um
     - 167.35 x 125.28 um (20,965 um2)
   * - setup at SS
     - +5.6 ps
     - +19.1 ps
   * - hold at SS, TT, FF
     - +20.0, +15.9, +2.4 ps
     - +1.9, +0.4, +3.6 ps
   * - static IR drop at peak
     - 1.17% VDD, 1.64% VSS
     - 0.35% on each rail (37.7 mW)
   * - port registers from their mean
     - 34.0 ps
     - 39.9 ps
   * - clock pin slew at TT
     - 35.0 ps
     - 33.5 ps
   * - cell area, utilization
     - 4,199 um2, 55.6%
     - 4,265 um2, 52.4% (``make layout-targets``)

The worst hold paths are ``bc_wake`` into ``u_ctrl.wake_sampled`` (+0.4 ps at TT, +3.7 ps at
FF), ``attr_write_beat`` into the shared attribute banks (+3.6 ps at FF) and ``bc_data`` into
``beat_data`` (+4.0 ps at FF). Sign-off times the input ports from the reference register's
clock, which arrives 59 ps before ``wake_sampled``'s at TT, while the flow's extracted margin
had put these endpoints above 16 ps. Their setup has under 60 ps of room, so the ECO gave them
no buffer. The margin that the requirement asks for against flat timing (4 to 6 ps) is
therefore not met on these paths, and flat timing on the rebuilt cluster decides it.

The project's IR maps (``ir_maps.py`` on slice-signoff-9 and on the cluster's voltage files of
cluster-signoff-4, whose layout still holds the older slice) read the slice at 0.44% on each
rail at 1.25 times peak, worst at the triangle store, and totals of 1.79% (VDD) and 1.78% (VSS)
against 3%. The cluster part of that sum is from the old layout.

.. image:: mvr_slice_ir_vss.png

Not run: the cluster on this slice, flat timing, scan and BIST simulation on its netlist.
