Cluster on the slice of run slice-route-8
=========================================

Run cluster-route-9 built the cluster with ``make cluster-groute`` on 8 threads, on the slice views
of run slice-route-8, at commit a5930a7: the RTL with the distributor's new freeing of a slice, the
reset's forcing of the handshakes timed from ``rst_n``, ``rst_n`` on the north edge and the clock
stage of run cluster-clock-13. After its routing stage it was first left there (sections up to
"A trial of the late-register move"). The hold misses that the clock stage had left between the
crossbar's gated registers and the ungated flags beside them were gone after the routing stage's
repair, and what was left lay on the ports' own paths, so the same global route was then carried on
with ``make cluster-final``: detailed routing as committed, and the ECO stage of commit 1d5ac53,
whose endpoint buffers go on the latest pin of a hold path with setup room. Sign-off run
cluster-signoff-11 read the final database whole (``signoff run -j 13 --record``).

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

Hold after the routing stage
----------------------------

On the routing stage's database, on placement estimates, every hold miss lies on a port's own path:
the view ports' readies into their skids' ``out_valid`` and ``spare_valid`` and into the view-port
data registers, and the stream's inputs into the input skid's ``spare_data``. The worst:

.. code-block:: text

   vp1_vtx_ready -> u_xbar.g_port[1].u_vertex_out.out_valid   -76.7 ps at SS, -73.2 at TT, -69.3 at FF
   vp3_tri_ready -> u_xbar.g_port[3].u_triangle_out.out_valid -37.8 ps at SS, -45.9 at FF
   vp1_tri_ready -> u_xbar.g_port[1].u_triangle_out.out_valid -12.4 ps at SS, -36.5 at FF

The ready's budget starts at the reference register that the SDC's port budgets name, clocked
1,045.1 ps early at SS, and ``out_valid`` is clocked 1,235.1 ps late. The register stands 27.5 ps
after the mean of every register at SS (on the clock stage's database 25.8 ps), inside its port
group's window; the rest of the 190 ps is the 5% derate on each side of the 600 to 690 ps of clock
path that both share, which a reference-pin budget does not credit back. The ready reaches the
register through an OA21 pin whose own setup slack leaves room for five of the nine buffers that
hold at FF needs, while its other branch, into the skid's data enables, stands 32.9 ps short of
setup. repair_timing puts a hold buffer at a driver on the path and takes it back whenever the design's worst setup slack gets worse, so it
stopped (RSZ-0064). On the same database, on placement estimates, a chain of buffers on the pin
where the short branch enters took hold to -4.0, -18.8 and -26.5 ps with 1,056 buffers, setup
unchanged at -38.7 ps; the ECO stage of commit 1d5ac53 places its endpoint buffers that way.

Stages after global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - detailed routing, 14 threads
     - 4,656 s
     - 19,937 markers after the first pass, 0 after the tenth (iterations 3 to 9: 204, 20, 10, 9, 9, 3,
       0); no antenna violation
   * - ECO stage, extraction and repair
     - 3,678 s
     - 30 buffers without loads removed; extraction: setup -83.5 ps at SS (TNS -12,184 ps), hold
       -96.8 ps at SS, -91.8 at TT, -85.9 at FF; 2,921 endpoints inside the 20 ps hold margin; on its
       estimates setup -49.9 ps (TNS -7,332), hold -35.5 / -42.6 / -44.8 ps after 119 endpoint
       buffers; 3,332 cells new, resized or moved aside, 55,587 held
   * - ECO stage, detailed routing, 14 threads
     - 3,734 s
     - 20,269 markers after the first pass, 0 after the eighth (iterations 3 to 7: 83, 19, 17, 17, 0)
   * - finish stage, GDS and picture
     - 198 s and about 2 minutes
     - extraction: setup -46.4 ps at SS (TNS -1,782 ps), hold -37.2 ps at SS and -44.6 at FF (TNS
       -480 ps)

On extraction of the routed database, before the ECO stage's repair, the reset's forcing path read
+39.6 ps to ``in_ready`` (its worst port), where the routing stage's placement estimates had read
-33.8 ps to ``vp2_vtx_valid``. A buffer at the ``rst_n`` pin, tried on the routing stage's
database, gained 6.5 ps on estimates and was not kept.

The first setup repair (60 buffers, 582 cells resized, 12 cloned) took setup from -83.5 to
-50.7 ps, on the stream's inputs into ``u_distributor.head_data`` and the input skid's
``spare_data``. Their paths carry the hold buffers that earlier stages put on the same branch, up
to six BUFx2 (212 ps at SS) on ``in_data[10]`` into ``head_data[10]``, and at SS the capture
registers stand 135 ps (``head_data[10]``, port group ``west_0``) and 163 ps (``spare_data[147]``,
``west_3``) before the late reference register, counting the derate. Hold repair then put in only
2 buffers (RSZ-0064), and the second setup repair (70 buffers, 628 resized, 17 cloned) took hold back from -81.4 to -101.7 ps at SS. The endpoint buffers
brought it to -35.5 ps: of 356 endpoints inside the margin, 21 took their whole chain, 64 part of
it, and 271 found no pin of their path with room for one buffer.

Sign-off run cluster-signoff-11
-------------------------------

Started at 19:48 UTC on 13 cores, beside CI's checks from 21:00.

.. list-table::
   :header-rows: 1

   * - check
     - cluster-signoff-10 (cluster-route-7)
     - cluster-signoff-11 (cluster-route-9)
   * - setup at SS, func and bist
     - -51.4 ps, 603 endpoints in func (TNS -6.36 ns)
     - -46.4 ps, 208 endpoints in func (TNS -1.72 ns) and 207 in bist; ``u_distributor.head_valid``
       into ``u_distributor.has_credit[0]`` and ``credit[0][3]``, then the distributor's state and
       credit flags into ``head_data``
   * - hold at SS / TT / FF
     - -2.9 / -4.4 / -9.9 ps
     - -33.2 / -42.2 / -44.9 ps, ``vp1_vtx_ready`` into ``u_xbar.g_port[1].u_vertex_out.out_valid``
       in every mode (5, 27 and 75 endpoints in func; 1, 25 and 75 in shift and bist)
   * - the reset's forcing path (setup at SS)
     - not timed
     - +21.9 ps: 496.1 ps from ``rst_n`` to ``vp2_vtx_valid`` against 518 ps, in func and bist
   * - static drop at peak
     - VDD 1.71%, VSS 1.52%
     - VDD 1.15%, VSS 1.27% (348 mW), within the cluster's 1.6%
   * - drc
     - 1 M3.W.1 at a router short
     - passes (512 of 2,556 windows)
   * - lvs
     - 2 shorts
     - passes
   * - design, size, structure, equiv, bench, coverage, gatesim, rtl, grid, mutants, crossings,
       placement, macros, power, electrical, parasitics, corners
     - pass
     - pass
   * - port registers from the mean
     - 92.4 / 67.1 / 60.6 ps at SS / TT / FF
     - 90.8 / 47.1 ps at SS / TT (131 and 1 of 1,177 beyond 46.9 ps in func; 3 and 1 of 918 in bist),
       within at FF; ``u_xbar.g_slice[7].u_vertex.place[1][77]`` early, 1,040 ps against a mean of
       1,131 ps at SS; clock pin slew 51.5 ps
   * - routing
     - 3 router shorts at strap stacks
     - 0 router markers, 1,106,455 um of wire, 618,984 vias
   * - sdc, constrained, exceptions, levels, goals
     - pass
     - pass

The run took 5,412 s and ended SIGNOFF FAIL (23 checks passed; slack open; routing, ir, drc, lvs
and clocks failed). routing, ir, drc and lvs failed only at pending rows under which nothing failed
any more (the router's M3 shorts, the VDD drop, the drc rule M3.W.1 and the lvs shorts), as
sign-off names them ("nothing fails under the pending row: remove the row"), and clocks at one more
such row (port registers at FF in func) and at a new item, the port registers at TT in bist. Those
five rows are removed, the new item has its row, and every other row of the cluster is written
against this run. The run was not repeated with the new rows.

Open
----

- Hold on the view ports' ready paths, where the setup and hold windows that the reference-pin
  budgets leave no longer overlap at FF with any delay on the short branch. It needs less clock
  path shared by the budgets' reference register and the port registers, whose derate the budget
  does not credit back, rather than repair.
- Setup at SS, -46.4 ps in the distributor's input stage: ``head_valid`` into its credit flags and
  its state and credit flags into ``head_data``.
- The port registers' spread at SS and TT, worst a register of the crossbar's vertex store. The
  clock stage read its own 1,192 port registers within -21.8 to +34.9 ps of the mean at SS; which
  registers sign-off counts that the stage does not is not yet found.
- Flat timing, the netlist simulations, the idle ratio and the IR maps at 1.25 times peak were not
  taken on this run.
