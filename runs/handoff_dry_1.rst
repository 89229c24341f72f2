Hand-off dry run on the final databases of runs slice-route-6 and cluster-route-6
=================================================================================

Run handoff-dry-1 ran ``make handoff`` (``HANDOFF_RUN=dry-run``), ``make grid-plan`` and
``make pin-map`` on copies of the final slice of run slice-route-6 with its views, and of the
cluster of run cluster-route-6 (the routed database before the ECO stage, filled as for sign-off
run cluster-signoff-9), one thread a session. Make rebuilt no database. The first pass ran the
scripts of commit d99e084 and the last those of commit 7a1ac0a (its manifest names commit
14f28dd, which changes only documents). Both passes ended without error.

Two defects gave the integrator timing views that ask too little of the inputs:

* The hand-off wrote its own slice model. It lacked the derated input checks that the slice's
  views carry, and against those views it asked 23 to 75 ps less hold and 34 to 100 ps less setup
  at every slice input. The cluster's hand-off model, timed on it, was up to 94 ps short on setup
  and 60 ps on hold at the inputs that go straight into the slices. The hand-off now copies the
  slice's LEF, Liberty and SPEF from its views, which the cluster's flow and sign-off read
  (commit b973a5f).
* ``write_timing_model`` sets the derates aside. On the cluster, each input's worst check with
  the SDC's derates against the same check with none differed by 31.3 to 79.3 ps of setup and up
  to 83.7 ps of hold at SS, and by 20.7 to 49.4 and 22.4 to 51.0 ps at FF. The cluster's views
  now write each input's derated ``clk_geo`` setup and hold over the model's, as the slice's
  views do (commit 7a1ac0a). The worse of rise and fall goes into both, so the values rise a
  little more than the OCV alone::

    Views: derated clk_geo setup and hold of 306 inputs written into .../mvr_cluster_SS.lib, 41.9 to 103.2 ps above the model's
    Views: derated clk_geo setup and hold of 306 inputs written into .../mvr_cluster_TT.lib, 30.9 to 79.8 ps above the model's
    Views: derated clk_geo setup and hold of 306 inputs written into .../mvr_cluster_FF.lib, 24.6 to 70.3 ps above the model's

.. list-table:: Files of the last pass
   :header-rows: 1

   * - file
     - seen
   * - GDS
     - one top cell each, 167.35 x 125.28 um and 705.24 x 352.62 um; the cluster holds ``mvr_slice``
   * - LEF
     - slice 467 signal pins on M5, cluster 585 on M4 and 437 on M6; ``VDD`` and ``VSS`` with
       ``USE POWER`` and ``USE GROUND`` on M7 (slice) and on the M9 straps (cluster); one
       obstruction on each layer
   * - Liberty
     - every netlist port plus ``VDD`` and ``VSS``; 0.63 V and 100 C, 0.70 V and 25 C, 0.77 V
       and 0 C; every clock-to-output arc and every ``clk_geo`` hold slower at SS than at TT and
       at TT than at FF; all six read back into OpenSTA
   * - netlist
     - copies of the final netlists, one module each
   * - SPEF
     - the same extraction at every corner, equal to the flow's apart from the date line, since
       the kit has one set of rules, as in sign-off
   * - SDC
     - clocks in every mode; the cluster's func file times the cluster as ``func.sdc`` does, at SS
       setup -96.47 ps (TNS -35,357.7 ps) and hold -42.77 ps (TNS -2,002.9 ps) with either

.. list-table:: Time of each step (s)
   :header-rows: 1

   * - step
     - d99e084
     - 7a1ac0a
   * - slice views, SS, TT, FF
     - 49, 44, 46
     - copied
   * - slice SDC, func, shift, bist
     - 23, 18, 22
     - 22, 21, 23
   * - cluster views, SS, TT, FF
     - 138, 128, 121
     - 347, 361, 359
   * - cluster SDC, func, shift, bist
     - 65, 50, 51
     - 69, 55, 62
   * - ``make handoff`` in all
     - 757
     - 1,321

The first pass's times are read from the logs' dates, the last pass's from ``logs/times.log``.
The search for each input's derated checks adds 200 to 240 s to every cluster session.
``make grid-plan`` took 20 s and ``make pin-map`` 7 s. The pin map equals that of run
cluster-route-5.

The grid plan tables that the specification included came from run cluster-route-3. Those of run
cluster-route-6 differ as below; the slice's tables are unchanged from run slice-route-5.

.. list-table:: Cluster grid plan, cluster-route-3 against cluster-route-6
   :header-rows: 1

   * - item
     - cluster-route-3
     - cluster-route-6
   * - M1 rails, offset and count
     - 123.120 um, 357
     - 127.440 um, 363
   * - M5 and M7 straps, pitch, offset and count
     - 5.4 um, 2.160 um, 254
     - 5.4 and 2.7 um (the end zones' pairs), 1.620 um, 294
   * - M6 offset
     - 124.200 um
     - 135.000 um
   * - M8 straps
     - 570
     - 587
   * - M9 bundles, period, offset and count
     - every 100 and 94 um, 2.360 um, 206
     - every 100, 94 and 93 um, 2.620 um, 210
   * - via arrays, M1 to M5, M5-M6 and M6-M7, M7-M8, M8-M9
     - 45,339, 2,286, 43,861 (8 to 42 cuts), 58,710
     - 52,635, 2,646, 72,595 (4 to 42 cuts), 61,635

Widths, spacings and the other via shapes are unchanged. The end zones' second pairs share a row
with the spine's pairs, since they have the same width, so their own count is not shown.

Not checked or left open: the TAP's inputs and the two asynchronous resets keep the model's
values without OCV; the cluster's model times its inputs from an ideal edge; Liberty gives the
supplies as plain input pins; the cluster's supply pins also have slivers on M1, M6 and M8 where
straps meet the die's edge; the manifest names one run and the hand-off's commit, which for this
run is not the commit that built the databases. No sign-off run read the hand-off files.
