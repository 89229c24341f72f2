Project checks on the slice of run slice-route-6 and the cluster of run cluster-route-5
=====================================================================================

Run project-checks-1 ran the project's own checks on copies of the final databases, netlists and
parasitics of runs slice-route-6 and cluster-route-5 (the cluster finished by hand before its ECO
stage) and on the outputs of sign-off runs slice-signoff-10 and cluster-signoff-7, at commit
6ac31c5 with the layout-targets test case of commit 72a0515, on at most four threads. The copied
databases and GDS match the inputs that both sign-off runs list. Flat timing run flat-timing-3 and
the IR maps run ir-maps-2 are part of it.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
     - time
   * - ``make sim-checks``
     - pass
     - scan shift: slice 4 chains, cluster 38 chains of 1,310 to 1,402 flops; memory BIST through
       the TAP on the netlists: clean, and with slice 3's macro 2 faulted, named by its fail bit;
       the bad cases fail (chain 2 broken, 404 unknown outputs, clean expectation on a fault)
     - 524 s
   * - ``make flat-timing`` (flat-timing-3)
     - fail
     - setup at SS -84.3 ps in func (427 endpoints, TNS -7,906 ps) and bist (269), worst
       ``u_xbar.g_port[0].u_order.vertex_slice[1]`` into ``vp0_vtx_data[0]``, as the top alone;
       hold -33.5 ps at SS and -29.4 at FF in every mode, worst ``vp3_vtx_ready`` into
       ``u_xbar.g_port[3].u_vertex_out.spare_valid`` (top alone -30.3 and -28.5); setup at FF met
       (+122.1 ps); inside the slice copies setup +12.0 ps, hold +7.4 ps at FF; the broadcast
       meets setup into every copy (+145.2 to +231.5 ps at SS) and hold by +16.2 ps at FF
       (``bc_wake[7]``); 6 drivers without parasitics
     - 1,968 s
   * - ``make ir-maps`` (ir-maps-2)
     - pass
     - at 1.25 times peak: slice 0.44% per rail at the triangle store's macro, cluster VDD 2.24%
       and VSS 2.27% at the crossbar's clock root buffers; total 1.58% per rail (the slice's
       0.44% and the cluster's 1.14% at a copy's pins) against 3%, 2.68% and 2.71% with the
       cluster's worst
     - 13 s
   * - ``make idle-ratio``
     - pass
     - 11.72% of full load at SS (standard cells), against 15%
     - 1,175 s
   * - ``make layout-targets``
     - pass
     - SLVT 7.2% in the slice, 5.5% in the top, 6.9% in the cluster; slice utilization 52.4%;
       channels 10.64 um between slices, at most 10.82 um between macros
     - 28 s
   * - ``make grid-plan``, ``make pin-map``
     - ran
     - the pin map equals the committed one
     - 29 s

Every bad case failed as it should once its own fault was mended: the layout-targets case
expected the exact line of one older layout's channel widths and missed the failing line of this
one (FAIL at 14.64 um), so it now matches the failing line as a pattern (commit 72a0515).

The six drivers without parasitics are clock buffers whose nets lost every load in the clock
stage (``delaybuf_8_clk_geo``, ``delaybuf_28_clk_geo``, ``delaybuf_111_clk_geo``,
``delaynet_127_clk_geo_split_0_split_0_buf``, ``net32035_split_1_split_1_buf``,
``clknet_leaf_13_u_xbar.g_port[0].u_order.clk_split_0_buf``). The ECO stage now removes such
buffers. The setup and hold misses are the top's own before its ECO stage; the slice copies meet
within their levels' figures.

Weaknesses noticed and left open: the four-state reset check simulates the RTL, not the final
netlists; flat timing compares shift and bist against the top's func report for its "alone"
figures, and reads the slice's report, which clamps slack at 0.0, so "slice alone" shows 0.0.

Drop maps of run ir-maps-2 at 1.25 times peak, each rail of each level drawn from its sign-off
run's own voltage file:

.. image:: ir_maps_2_cluster_vdd.png
.. image:: ir_maps_2_cluster_vss.png
.. image:: ir_maps_2_slice_vdd.png
.. image:: ir_maps_2_slice_vss.png
