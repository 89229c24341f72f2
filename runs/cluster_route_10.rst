Cluster on the slice of run slice-route-10
==========================================

Run cluster-route-10 builds the cluster with ``make cluster-final`` at commit 355e7c2 on the slice
views of run slice-route-10, on the machine of that run (8 threads, 14 for detailed routing). Since
those views have the content of run slice-route-9's, make kept the synthesis, floorplan and
placement built for run cluster-clock-14 at commit 65a4f8a, whose inputs are the same, and began
at the clock stage. This record gives the stages that have ended; the run goes on from detailed
routing.

Clock stage
-----------

The stage (commit aeef7e9) passed in 2,996 s and repeated the second attempt of run cluster-clock-14,
made on 6 threads, figure for figure: after the first balance round 14 port registers stood beyond
46.9 ps and went to two groups of their own (13 and 1 registers); after the repair the port
registers stood -16.0 to +40.3 ps of the mean at SS and -23.8 to +20.3 ps at FF, the slice pins
657.7 to 664.5 ps against a target of 661.5 ps, and the tree took 6,310 hold buffers.

Routing stage
-------------

Both global routes ended with no overflow (15.25% of the resources in use, 1,201,475 um of wire at
the second). The stage took 1,586 s. Its second repair, on global-route parasitics, ran with no
buffer removal (commit 85528e6).

.. list-table:: Routing stage, slack at SS and hold at each corner (ps)
   :header-rows: 1

   * - point
     - cluster-route-9
     - cluster-route-10
   * - after the clock stage's repair, placement estimates
     - see its record
     - setup -40.8 (TNS -1.36 ns); hold -139.0 / -122.9 / -112.7
   * - first global route, its parasitics
     - setup -129.2 (-67.7 ns); hold -105.3 / -98.5 / -91.4
     - setup -118.3 (-24.6 ns); hold -2.1 / -10.6 / -17.8
   * - second global route after the first repair, its parasitics
     - setup -97.5 (-31.5 ns); hold -101.9 / -95.7 / -88.7
     - setup -101.1 (-31.7 ns); hold -5.4 / -10.0 / -24.1
   * - after the second repair (``groute_slack.rpt``)
     - setup -38.7 (-1.89 ns); hold -79.7 / -75.0 / -69.8
     - setup -30.5 (-0.23 ns); hold met at SS, TT and FF

The first repair, on placement estimates, found 631 endpoints with setup misses, resized 447 cells
(331 threshold swaps) and added 17 buffers, and found 252 with hold misses, for 1 hold buffer. The
second, on global-route parasitics for data nets and placement estimates for clock nets, found 962
setup and 59 hold endpoints, resized 597 cells (480 threshold swaps), added 48 buffers and 1 hold
buffer, and 104 buffers in 86 nets for slew and fanout. The design holds 6,786 hold buffers after
it. Why hold is met here where the routing stage of run cluster-route-9 left -77.8 ps at
``u_xbar.g_port[1].u_vertex_out.out_valid`` has not been traced.

Detailed routing and the end of the run
---------------------------------------

Detailed routing, on 14 threads, took 5,643 s and ended with 2 shorts on M3 (20,042 markers after
the first pass, then 3,489, 2,954 and 167, down to 2). The ECO stage, which lays every wire again,
started after it; its first repair read setup at -26.9 ps at SS. The run ended there, with the
session that ran it, and its build was not kept, so no later stage of this run was made. The
cluster was next built on the slice as the same commit built it on another machine (run
cluster-route-11).
