Hand-off dry run 2: TAP and reset checks, clock edge and supply pins
====================================================================

Run handoff-dry-2 ran ``make handoff`` (``HANDOFF_RUN=dry-run``) on the same copies of the final
slice of run slice-route-6 and the cluster of run cluster-route-6 as run handoff-dry-1, one thread a
session, with the scripts of commit a7549f7. ``make -n`` showed that no database would be rebuilt,
and none was. The run ended without error. Its manifest names commit a7549f7 "with local changes",
which were the integration notes being edited during the run.

Run handoff-dry-1 had left three defects in the Liberty views:

* Only the ``clk_geo`` checks were derated. The ``tck`` checks of ``tdi``, ``tms``, ``scan_en`` and
  ``trst_n`` and the check of ``rst_n`` kept ``write_timing_model``'s values, which leave out OCV.
  The views now write every setup and hold check derated, each against its own clock and edge. The
  resets' paths end at clear pins under ``set_max_delay`` with hold set aside, so their checks are
  written as ``recovery_rising`` and ``recovery_falling``, with no removal. ``scan_en`` keeps its
  ``clk_geo`` input delay in the ``tck`` search, because one with a reference pin can't be removed,
  so that search skips its crossings into ``tck``. At SS::

    Views: derated tck hold of 6 checks written into .../mvr_cluster_SS.lib, 29.5 to 66.4 ps above the model's
    Views: derated tck setup of 6 checks written into .../mvr_cluster_SS.lib, 28.2 to 47.3 ps above the model's
    Views: derated tck recovery of 2 checks written into .../mvr_cluster_SS.lib, 26.1 to 28.1 ps above the model's
    Views: derated clk_geo recovery of 1 checks written into .../mvr_cluster_SS.lib, 62.5 to 62.5 ps above the model's

  A check here is one value, rise or fall, of one input.
* The cluster's model took every check at an ideal clock edge. Hold is now taken at a 60 ps edge
  at ``clk_geo`` and ``tck``, as in the slice's views, and setup and the clock-to-output arcs stay
  at an ideal edge. A timing session on the same database gave, at SS::

    edge 0:  in_valid hold 1045.23 ps, tdi hold 83.63 ps, vp0_vtx_valid max arrival 1608.53 ps
    edge 60: in_valid hold 1050.05 ps, tdi hold 90.68 ps, vp0_vtx_valid max arrival 1613.35 ps

  With the derates off, the same session gave back the model's values exactly (``rst_n``
  -761.38 ps, ``tdi`` setup 60.02 ps, ``scan_en`` ``tck`` hold -193.54 ps), so only OCV and the
  edge separate the new values from the old.
* VDD and VSS were plain input pins. A step after the last session now writes them as ``pg_pin``
  groups with a ``voltage_map`` at each corner's voltage, and relates every signal pin to them::

    Supply pins: VDD at 0.63 V and VSS as pg_pin groups, 467 signal pins related to them, in .../mvr_slice_SS.lib
    Supply pins: VDD at 0.63 V and VSS as pg_pin groups, 1020 signal pins related to them, in .../mvr_cluster_SS.lib

.. list-table:: Cluster Liberty, handoff-dry-2 minus handoff-dry-1 (ps)
   :header-rows: 1

   * - checks
     - SS
     - TT
     - FF
   * - ``clk_geo`` setup, 306 inputs
     - 0
     - 0
     - 0
   * - ``clk_geo`` hold, 306 inputs
     - +4.82
     - +3.15
     - +2.31
   * - ``tck`` setup (``tdi``, ``tms``, ``scan_en``)
     - +28.2 to +47.3
     - +22.3 to +38.8
     - +18.8 to +35.4
   * - ``tck`` hold (same inputs)
     - +29.5 to +66.4
     - +22.5 to +49.9
     - +18.6 to +43.3
   * - ``rst_n`` recovery, rising
     - +62.5 (to -698.9)
     - +44.4 (to -493.7)
     - +38.5 (to -369.3)
   * - ``trst_n`` recovery, rising and falling
     - +26.1 to +28.1
     - +20.0 to +21.1
     - +16.6 to +17.3
   * - clock-to-output and clock tree arcs
     - 0
     - 0
     - 0

The slice's Liberty files differ from the views only by the supply groups, and every value is
unchanged. The LEF and SDC files of both levels are byte for byte those of run handoff-dry-1, and
the SPEF differs only in its date line. All six Liberty files read back into OpenSTA
(``read_liberty``) without a warning, with VDD and VSS as power and ground ports, which before
were plain inputs. The flow's own views (``build/mvr_slice/views/*.lib``) kept their checksums.
A session on the cluster's database that read the slice's views with the supply groups, with the
hand-off's ``func`` SDC at SS, timed the cluster exactly as with the plain views: setup -96.47 ps
(TNS -35,357.7 ps) and hold -42.77 ps (TNS -2,002.9 ps).

.. list-table:: Time of each step (s)
   :header-rows: 1

   * - step
     - handoff-dry-1
     - handoff-dry-2
   * - slice SDC, func, shift, bist
     - 22, 21, 23
     - 22, 19, 21
   * - cluster views, SS, TT, FF
     - 347, 361, 359
     - 440, 379, 394
   * - cluster SDC, func, shift, bist
     - 69, 55, 62
     - 88, 61, 66
   * - ``make handoff`` in all
     - 1,321
     - 1,492

The ``tck`` searches add 20 to 40 s to each cluster session. The SS session shared the machine with
the timing session above and took 90 s longer.

Not checked: the views with the supply groups were timed in a session at SS only, and at TT and FF
only read. The clock-to-output arcs still assume an ideal edge, 4.8 ps early at SS against a 60 ps
edge. The edge that the GPU top delivers is not known. No sign-off run read the hand-off files.
