Cluster on the slice of run slice-route-8, to global routing
============================================================

Run cluster-route-9 built the cluster with ``make cluster-groute`` on 8 threads, on the slice views
of run slice-route-8, at commit a5930a7: the RTL with the distributor's new freeing of a slice, the
reset's forcing of the handshakes timed from ``rst_n``, ``rst_n`` on the north edge and the clock
stage of run cluster-clock-13. It was stopped by choice after its routing stage's global routing and
repair, since hold there was far from met (below), and no detailed routing, ECO stage or sign-off
was run on it.

``rst_n`` on the north edge
---------------------------

The reset forces ``in_ready`` and every ``vp*_valid`` low through the synchronizer at the middle of
the spine, and the SDC now bounds that path to 938 ps less each port's output delay, 518 ps to the
view ports. With the pin beside ``clk_geo`` on the west edge the path ran 705 um and read -115.2 ps
at placement and -122.0 ps after the clock stage's repair (run cluster-clock-13). With the pin on the
north edge at x = 352.236 um, in the channel between the middle columns:

.. list-table::
   :header-rows: 1

   * - stage
     - west pin (cluster-clock-13)
     - north pin (cluster-route-9)
   * - placement
     - -115.2 ps
     - -48.1 ps
   * - after the clock stage's repair
     - -122.0 ps
     - -47.1 ps

The rest is the wire from the middle to the east edge and the pin's own load: 106 ps at the
``rst_n`` input, which drives 130 um down the channel, and a BUFx12f driving 131 ps of wire on the way
east at placement.

Clock stage
-----------

The stage passed its check on the first try, in 2,502 s. After the first balance round 28 port
registers of the input skid stood at up to +48.1 ps, and after the third none stood beyond 46.9 ps:
-20.0 to +30.0 ps of the mean at SS and -35.0 to +31.7 ps at FF. 23 late port registers were moved
to earlier leaves in the rounds. The slice pins came at 750.1 to 757.1 ps against a target of
763.9 ps, 10.2 ps early on the mean. The tree took 7,075 hold buffers, and utilization stood at
70.7% of the core's free area.

Hold
----

On placement estimates after the stage's repair, hold stood at -123.4 ps at SS and -80.6 ps at FF,
and the repair had stopped (RSZ-0064) with 3,998 endpoints failing before it. The worst are scan and
functional paths from the crossbar's gated registers into registers on the ungated tree near them:

.. code-block:: text

   u_xbar.u_gate.u_icg/GCLK                                316.2 ps (FF)
   u_xbar.g_port[1].u_order.vertex_valid$_SDFF_PN0_/CLK    601.1
   slice_drained[6]$_DFF_P_/SI                             680.6   data arrival
   slice_drained[6]$_DFF_P_/CLK                            753.3
   slack                                                   -80.6

The capture flop stands 152 ps after the launch flop at FF. The next are
``u_xbar.g_port[1].u_order.vertex_slice[7]`` into ``u_distributor.finishing[6]`` (-79.7 ps) and a
crossbar vertex store place into ``u_distributor.st_done[6]`` (-78.3 ps). The crossbar's new
``slice_drained`` flags and the distributor's ``finishing`` flags that read them stand beside the
crossbar, among its gated registers, but they are ungated and hang on the builder's register tree,
whose leaves lie further west. At SS, on the clock stage's database:

.. code-block:: text

   slice_drained\[6\]$_DFF_P_ at (539.9,168.6) clk 1289.2 ps
      clknet_leaf_5_clk_geo_regs_split_3_split_1_buf   (558.3,171.9) out 1285.4 ps
      clknet_leaf_5_clk_geo_regs_split_3_buf           (518.3,173.5) out 1246.8 ps
      clkbuf_leaf_5_clk_geo_regs                       (459.9,174.6) out 1194.9 ps
   u_distributor.finishing\[6\]$_SDFF_PN0_ at (539.0,167.5) clk 1337.0 ps
      net32607_split_1_split_1_buf                     (508.6,167.0) out 1333.8 ps
      net32607_split_1_buf                             (477.1,166.5) out 1299.0 ps
      wire32770                                        (409.4,170.2) out 1251.1 ps
      clknet_leaf_6_clk_geo_regs_split_3_buf           (381.8,171.0) out 1223.5 ps
   u_xbar.g_port\[1\].u_order.vertex_valid$_SDFF_PN0_ at (538.6,172.1) clk 1147.9 ps

Their leaves stand 80 and 157 um away, and the slew step split the way twice, so they are clocked
140 and 190 ps after the crossbar registers beside them. The clock stage's move of late registers
to earlier leaves covers port registers only.

Global routing
--------------

Both global routes of the stage ended with no overflow (15.2% of the resources in use, 1,201,432 um
of wire at the second). The stage took 2,140 s.

.. list-table:: Routing stage, slack at SS and hold at each corner (ps)
   :header-rows: 1

   * - point
     - setup at SS (TNS)
     - hold at SS / TT / FF
   * - first global route, its parasitics
     - -129.2 (-67.7 ns)
     - -105.3 / -98.5 / -91.4
   * - second global route after the first repair, its parasitics
     - -97.5 (-31.5 ns)
     - -101.9 / -95.7 / -88.7
   * - after the second repair (``groute_slack.rpt``)
     - -38.7 (-1.89 ns)
     - -79.7 / -75.0 / -69.8

Both hold repairs stopped short (RSZ-0064), the last at -77.8 ps on
``u_xbar.g_port[1].u_vertex_out.out_valid``. Setup was repaired down to the input skid's
``u_distributor.head_data`` and the reset's forcing paths.

A trial of the late-register move on every register
---------------------------------------------------

On the same placement, the clock stage was run once more with the move extended to every register
more than 60 ps off the mean, climbing past as many splits as brought a register nearest the mean.
On the clock stage's database it had brought ``slice_drained[6]`` from +84.8 to +18.4 ps at SS, but
the distributor's ``finishing[6]`` and ``st_done[6]`` only from about +130 to +102 ps, since the
nets that they can reach within 40 um are themselves late. In the stage it moved 459 registers over
three rounds, and the stage stopped with three skid registers of port 2 at up to +52.2 ps at SS. The
trial was not kept.

Open
----

The hold between the crossbar's gated registers and the ungated registers beside them must be
taken at its cause before the cluster is routed: the ungated flags beside the crossbar need a leaf
of their own there, or the late-register move must reach them. Setup on
global-route parasitics must come within reach of the ECO stage. Nothing after global routing was
run, so no figure of this run replaces those of cluster-route-7 in the sign-off pending list.
