Cluster routing stage: repair on the wire delays that routing gives
===================================================================

Run cluster-route-4 met setup at the routing stage on placement estimates (-4.0 ps at SS) and read
-54.7 ps on 340 endpoints after extraction, -98.6 ps at the port ``scan_out[28]``. The stage did not
repair on global-route parasitics, since these put the clock tree far later than extraction does
(run cluster-clock-5). Runs cluster-groute-8 and -9 find out why the two estimates differ and repair
on the data wires that the router lays.

Both runs are ``make cluster-groute SLICE_VIEW_STAGE=place`` at four threads on the placement views
of the slice, which give the slices an ideal clock. Their figures compare with each other, not with
the runs on routed slice views. Run cluster-groute-8 is commit fea88b1 and run cluster-groute-9 is
the same synthesis, placement and clock stage with the routing stage of this record's commit.

Clock nets
----------

The clock stage's tree (``cts_tree.odb``) was timed at SS on placement estimates and on a global route
of it. Every register's clock pin came out later on global-route parasitics, by 19 to 155 ps (median
98 ps). On the path to ``u_xbar.g_slice[7].u_triangle.place[2][6]`` (34 stages, 1,122.2 ps on
placement estimates, 1,276.7 ps on global-route parasitics) every stage loses 1 to 10 ps, and two lose
more: the builder's buffer ``clkbuf_0__29916_`` (48.6 to 79.2 ps) and the gate copy
``_53025__leaf_3_gate`` (55.9 to 77.8 ps). Three things add up:

- The clock layers M4 to M7 bind only the nets between clock buffers. Nets into clock gates and
  registers take the signal layers, and 1,310 of the 2,746 clock nets run on M2 and M3 (10.9 mm and
  7.0 mm), at 46 and 36 ohm/um against the M5 estimate's 19. ``clknet_4_10_0__29898_`` runs 71 of its
  94 um on M2, a wire-only Elmore delay of 35.4 ps against 11.2 ps.
- Trunk nets stair-step through M4 and M5 in the spine. ``_29916_`` (70 um Steiner length) is routed
  106 um with 40 vias between M4 and M5, 26.9 ps against 9.0 ps.
- Each pin takes a via stack from M1, at 17.2 ohm a cut to M4. Wire capacitance is 19% above the
  placement estimate on the median net, 32% on the nets with the builder's non-default rule.

.. list-table:: Clock arrival at SS on the tree of cluster-groute-8 (ps)
   :header-rows: 1

   * - estimate
     - ``place[2][6]`` of slice 7's triangle queue
     - slice 0's clock pin
   * - placement, clock wires as M5
     - 1,122.2
     - 1,096.4
   * - global route
     - 1,276.7
     - 1,201.6
   * - global route, via resistance set to zero
     - 1,237.2
     - 1,175.9
   * - global route with clock layers M5 to M7
     - 1,185.9
     - 1,149.8

No setting brings the global-route estimate to the placement estimate, which lay within -2 to +61 ps
of extraction on cluster-route-3. The stage therefore keeps the clock nets on the placement estimate.
Moving the tree to M5 to M7 removes the stair-steps of the spine's trunk. It changes the routed tree
as well as the estimate, so it belongs to the clock stage and is not made here.

Long data nets
--------------

On the placed cluster, nets of more than 15 fF (about 90 um) had 7% more wire capacitance on the
global route. Their resistance split in two groups: nets that the router put on M4 to M6 read 0.5 to
0.9 times the placement estimate's, and those on M2 and M3 1.3 to 1.45 times, with wire delays 1.4 to
2.5 times. Over all data nets the router's mean resistance is 33 ohm/um across and 31 ohm/um up and
down, close to the 32 ohm/um of the placement estimate, so no single wire value fits the long nets.

The path to ``scan_out[28]`` shows it. The slice's ``scan_out[0]`` at the west edge of slice 7 reaches
the port through six buffers. The first wire runs on M4 and reads faster on the global route; the
other five, 99 to 147 um each, run on M2:

.. list-table:: Nets to ``scan_out[28]`` on the routing stage's database of cluster-groute-8
   :header-rows: 1

   * - net
     - global route (um)
     - wire Elmore, placement (ps)
     - wire Elmore, global route (ps)
   * - ``net5203``
     - 86.1 (M4 80.9)
     - 20.6
     - 14.5
   * - ``net29091``
     - 99.8 (M2 96.3)
     - 26.7
     - 43.4
   * - ``net29090``
     - 99.2 (M2 95.2)
     - 25.7
     - 42.9
   * - ``net29089``
     - 107.2 (M2 102.0)
     - 29.6
     - 49.9
   * - ``net29088``
     - 102.6 (M2 99.2)
     - 28.2
     - 45.8
   * - ``net31932``
     - 146.5 (M2 144.8)
     - 59.5
     - 93.8

From the slice pin to the port the path took 521.5 ps on placement estimates and 644.5 ps on the
global route, close to the 90 ps that extraction added on cluster-route-4. The view ports' paths from
``u_xbar.g_port[2].u_order.vertex_slice`` lose on select nets of 30 to 40 loads routed over M2 and M3
(``net24467``, 123 um with 90 vias, 18.1 to 33.9 ps) and on detours (``_22364_``, 48 um Steiner
length routed 80 um).

Change
------

After the first repair on placement estimates and the global route, the stage now estimates
parasitics from the global route, puts the clock nets back on the placement estimate and repairs
setup and hold again. Nets that the repair changes are estimated on placement. It then legalizes
and routes globally a second time, in full. Incremental routing is still avoided (runs
cluster-groute-5 and -6), and the second full global route ran without fault.

.. list-table:: Routing stage at SS (ps); setup at TT and FF met in every line
   :header-rows: 1

   * - point
     - cluster-groute-8
     - cluster-groute-9
   * - placement estimates after the first repair
     - -4.3 / -36
     - -4.3 / -36
   * - data nets on global route, clock on placement, first route
     - -98.3 / -44,651, hold met
     - the same
   * - after the second repair, before the second route
     - not run
     - -19.1 / -235 (repair's own count)
   * - data nets on global route, clock on placement, final route
     - -98.3 / -44,651, hold met
     - -92.1 / -12,238, hold met
   * - global-route parasitics for every net, final route
     - -106.3 / -42,475; hold -32.8 SS, -32.2 FF
     - -99.1 / -15,396; hold -25.0 SS, -24.7 FF
   * - placement estimates, final
     - -4.3 / -36
     - -19.8 / -509
   * - overflow, capacity used
     - 0, 14.82%
     - 0, 14.85%
   * - hold buffers, cells added by the second repair
     - 4,845
     - 4,883; 222 cells
   * - stage time at four threads
     - 960 s
     - 1,805 s

The second repair cuts setup TNS on the routed wires to a quarter, but the worst endpoints stay
within 6 ps of where they were. After the second route the worst endpoint is ``vp0_vtx_data[23]``,
which the repair left at -19.1 ps: it cloned the buffer of the ``vp0_vtx_ready`` enable, and the new
41-load net (``net22739``, 100 um over M2 and M3 with 84 vias) reads 197.7 ps to its far load on the
global route. The nets that repair builds are judged on the placement estimate, which the router
does not keep for them.

A third try, not committed, estimated the nets that the second repair changes as M2 and M3 wire
(``set_wire_rc -signal -layers {M2 M3}`` during that repair only). Its setup repair started at
-104.9 ps and after 3,400 moves (1,726 resizes, 186 buffers, 101 clones) in 16 minutes stood at
-68.4 ps, where cluster-groute-9 had reached -42.4 ps after 1,554. It was stopped as not converging.

Not run: detailed routing, the ECO stage and sign-off on either database, so the effect on extracted
slack is not measured. The ECO stage was not changed. It repairs on extraction for every net it
leaves alone, the clock nets included, so the clock estimate that this change works around does
not arise there.
