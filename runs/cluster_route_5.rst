Cluster routed on the rebuilt slice, east scan pins and end-zone grid
=====================================================================

Run cluster-route-5 built the cluster with ``make cluster-route`` on commit 7904588 from synthesis,
on the views of run slice-route-6. Against run cluster-route-4 it carries the scan_en and test_mode
trees built again after the gate copies, the scan pins of slices 4 to 7 on the east edge, the
end-zone grid of run cluster-grid-1, the clock stage of run cluster-clock-8 and the slice views
with their hold at a 60 ps clock edge. Placement, the clock stage and the global-routing stage ran
on 8 threads, detailed routing on 14. The finish stage was then run by hand on a copy of
``route.odb`` (``eco.odb``), so sign-off run cluster-signoff-7 reads the routed layout before the
ECO stage, as cluster-signoff-6 did. It ran the checks slack, clocks, electrical, power, ir,
routing and lvs (``--only``); drc and the RTL checks were not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - 355 s
     - 32 scan pins on the east edge
   * - clock stage
     - 1,716 s
     - setup -10.9 ps at SS, hold -23.2 ps at FF after repair (placement estimates), 3,292 hold
       buffers
   * - global routing stage
     - 578 s
     - no overflow; setup -5.8 ps at SS on placement estimates after repair, -86.7 ps (TNS
       -32,924) on global-route parasitics; 3,388 hold buffers
   * - detailed routing, 14 threads
     - 5,126 s
     - 21,439 markers after the first pass, 19 after the eighth
   * - finish stage by hand
     - 186 s
     - extraction: setup -84.3 ps at SS (TNS -7,537), hold -30.3 ps at SS, -28.5 at FF

Detailed routing took 85 minutes on 14 threads, against 156 minutes on 8 for cluster-route-4.

Router markers
--------------

All 19 leftover markers lie on M3 between a signal wire and VDD or VSS. Thirteen stand within
16 um of the spine's ends (x = 4.2 to 15.2 um and 684.8 to 701.4 um), where the end-zone grid of
run cluster-grid-1 doubled the M5 pairs and with them the via stacks down to the M1 rails, among
the stream registers and view-port registers. Six lie on nets of the rebuilt scan_en tree
(``scan_en_tree_0_384``, ``_514``, ``_868``, ``_880``), whose BUFx12f buffers stand at group
centres under the straps. Sign-off's lvs check reads two of them as shorts (VDD to ``_01356_``,
``_02365_`` and ``net31598``; VSS to ``_02088_``, ``_02097_`` and ``_02713_``). Design review item D3
had named this risk. The placement keep-out that already covers the outermost pair was not
extended to the new pairs, and the scan_en buffers were placed without one.

Sign-off run cluster-signoff-7
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff-6 (cluster-route-4)
     - cluster-signoff-7 (cluster-route-5)
   * - setup at SS, func
     - -54.7 ps, 340 endpoints; -98.6 ps at ``scan_out[28]``
     - -84.3 ps, 392 endpoints (TNS -7.56 ns), worst ``u_xbar.g_port[0].u_order.vertex_slice[1]``
       into ``vp0_vtx_data[0]``; no scan port among the worst
   * - hold at SS, TT, FF
     - -26.4, -24.1, -28.3 ps (462 at FF)
     - -29.6, -30.0, -28.5 ps (513 at FF); worst ``vp3_vtx_ready`` into
       ``u_xbar.g_port[3].u_vertex_out.spare_valid`` (SS, TT) and ``u_distributor.u_input.spare_data[25]``
       into ``head_data[25]`` (FF)
   * - data pin slew over 320 ps
     - 47 pins at SS, worst the gate copies' SE pins at 391.5 ps
     - 13 pins at SS, 11 at TT, 12 at FF, worst ``_50068_/A1`` at 342.5 ps; no SE pin
   * - lvs
     - pass
     - 2 shorts, from the router's markers above
   * - port registers from the mean at SS, TT, FF
     - 54.9, 55.4, 81.8 ps
     - 109.6, 66.6, 62.5 ps (14, 134 and 158 of 1,780 over 46.9 ps), worst the crossbar's
       ``u_xbar.g_slice[7].u_vertex.place`` registers behind clock gate copies (SS, TT) and the
       input skid's ``spare_data`` registers (FF), all early
   * - clock pin slew at TT
     - 92.1 ps, 184 of 8,492 pins over 60
     - 64.1 ps, 17 pins over (``u_xbar.g_port[0].u_vertex_out.spare_data[64]``)
   * - static drop at peak
     - VDD 2.32%, VSS 2.21%, at the spine's ends
     - VDD 1.79% (``clkbuf_0__29899_``, x = 535.3 um), VSS 1.82% (x = 533.0 um), at the crossbar's
       clump of clock root buffers; the ends no longer lead
   * - power
     - pass
     - pass

Both runs read the routed layout before the ECO stage, whose repair on the extracted parasitics
is meant to take the hold misses. The setup misses are the view ports' data registers behind the
``vertex_slice`` selects, whose nets of 30 to 40 loads the router lays over M2 and M3 (run
cluster-groute-8 on the same logic). The pin move took the scan port out of the worst paths, and
the scan_en trees took the SE pins off the slew list.

The end-zone grid took the ends out of the worst drop, as run cluster-grid-1 had found, and the
next spot that it named, the crossbar's clock root buffers at x = 500 to 535 um, now leads. Sign-off's
routing check reads the router's 19 markers as 14 shorts and 5 spacing violations on M3, and the
run ends SIGNOFF FAIL on routing and lvs, with slack, clocks, electrical and ir open.

Not run: the ECO stage, drc, flat timing, scan and BIST simulation, the idle ratio and the IR
maps on this layout.
