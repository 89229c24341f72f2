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
cluster-signoff-11 read the final database whole (``signoff run -j 13 --record``). The trim stage of
commits 231e907 and 28df097 then swapped cells between threshold flavours on the ECO stage's
database (section "Trim stage"), read by sign-off runs cluster-signoff-12 and cluster-signoff-13.
The timing ECO stage of commits 8f89af4 and e1bba4a then mended what the trim stage left (section
"Timing ECO stage"), and sign-off run cluster-signoff-14 read the result whole. Its register and chain
swaps of commit d9a969e followed (sign-off run cluster-signoff-15), and the path ECO stage of commits
c8b6127 and 765c3c6 then mended what was left, planned on the routed top's own extraction (section
"Path ECO stage"), read whole by sign-off run cluster-signoff-17.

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

Trim stage
----------

The trim stage (``make cluster-final``, which now runs ``cluster-trim`` ahead of the finish) read
the ECO stage's database, extracted it as sign-off does and timed it at SS, TT and FF. At commit
231e907 its clock step wrote its database after extraction, which drops the router's patches, and
sign-off run cluster-signoff-12 read that layout. Commit 28df097 has the path step take
the clock step's swaps by name on the ECO stage's own database, and the layout was built again
with the same 686 swaps (below). Its port register offsets equalled those of sign-off run cluster-signoff-11 to 0.1 ps: -90.8 to
+84.9 ps at SS, -47.1 to +46.6 at TT and -36.0 to +41.7 at FF, 131 registers beyond 43 ps.

Sign-off counts as port registers those that a data input reaches and those whose output reaches a
timed output, the scan chains' last flops among them, since the functional modes give ``scan_out`` an
output delay, and it measures them from the mean of all 8,428 registers. The 131 beyond the limit
at SS were the input skid's registers and its ``head_valid`` in ``port_group_west_2``, +80.0 to
+84.9 ps at SS and +6.9 to +11.7 at FF, where the clock stage had read the group within +34.9 ps at
SS on placement estimates; the group's chain is twelve BUFx4f stages of RVT, which slow more from FF
to SS than the mean's paths. The two others were scan chain ends:
``u_xbar.g_port[3].u_vertex_out.spare_data[26]`` late (+52.3 ps at SS, +41.7 at FF) and
``u_xbar.g_slice[7].u_vertex.place[1][77]`` early (-90.8 ps at SS, -47.1 at TT).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - clock step
     - 255 s
     - ``port_group_west_2`` chain stages 1 to 4 to SLVT: +35.9 to +40.8 ps at SS, +8.0 to +12.5 at
       TT, -7.9 to -3.1 at FF; ``spare_data[26]``'s leaf driver to SLVT: +40.7 ps at SS; port
       registers -90.1 to +43.4 ps at SS, -46.7 to +41.1 at TT, -35.8 to +40.6 at FF
   * - path step
     - 283 s
     - 666 swaps to SLVT kept for setup, registers among them, and 15 to RVT for hold; the rounds
       stopped with 15 setup endpoints under 5 ps and 69 hold endpoints failing, their cells already
       swapped or without room
   * - finish stage
     - 169 s
     - extraction: setup -23.2 ps at SS (TNS -52.1 ps), ``in_valid`` into the input skid's
       ``spare_data[111]``; hold -38.2 ps at SS and -44.7 at FF (-37.2 and -44.6 before the stage)

The four chain stages cost the input skid's paths from ``in_valid`` 44 ps of setup at SS. The path
step won most of it back, but ``in_valid`` reaches the 258 registers through an enable tree whose
last buffers drive 29 loads (110 ps at SS) and three of the routing stage's hold buffers, all SLVT
now. ``place[1][77]`` hangs on a gated leaf (``_53519__leaf_17_gate``) whose drivers up to the root
are all RVT already, so no swap can make it later; it needs a delay cell on its clock pin. The setup
and hold readings inside the stage's own session went wrong after the swaps (a worst setup of
-2,114 ps that its own path reports did not show), so its figures are taken from the finish stage's
new session; the clock step's swaps cost 1.0 ps of hold at SS there, which the stage's session did
not show.

On the view port's ready into its skid, read on the database before the stage (sign-off run
cluster-signoff-11's), the ECO stage's six buffers went on the A2 input of the skid's OA21
(``_32278_``), and the hold path at FF runs into A1 through ``_32275_``, ``rebuffer40612`` and
``place22583``, the net that also enables the skid's data registers, whose setup slack at SS was 1.5
to 2.4 ps. A1 alone had 111 ps of setup at SS and lacked 44.9 ps of hold at FF; a BUFx2 of RVT adds about 11 ps at FF and 26 ps at SS, so the 5 that FF needs would cost 130 ps at
SS. Neither the trim stage, which can slow a cell only as far as RVT, nor buffers on that pin close
it.

Sign-off run cluster-signoff-12
-------------------------------

Started at 01:27 UTC on 13 cores on the layout of commit 231e907, whose trim stage had dropped the
router's patches, beside CI's checks until 02:03 and the next build of the trim stage from 02:29.

.. list-table::
   :header-rows: 1

   * - check
     - cluster-signoff-11 (ECO stage)
     - cluster-signoff-12 (trim stage)
   * - setup at SS
     - -46.4 ps, 208 endpoints in func (TNS -1.72 ns) and 207 in bist
     - -20.9 ps, 3 endpoints in func (TNS -0.045 ns), ``in_valid`` into the input skid's
       ``spare_data[111]``, ``[133]`` and ``[110]``; met in bist
   * - hold at SS / TT / FF
     - -33.2 / -42.2 / -44.9 ps
     - -36.2 / -40.1 / -44.7 ps, ``vp1_vtx_ready`` into ``u_xbar.g_port[1].u_vertex_out.out_valid``
       in every mode (2, 9 and 68 endpoints in each mode)
   * - the reset's forcing path (setup at SS)
     - +21.9 ps
     - +21.9 ps, 496.1 ps from ``rst_n`` to ``vp2_vtx_valid``
   * - port registers from the mean
     - 90.8 / 47.1 ps at SS / TT (131 and 1 of 1,177 beyond in func)
     - 90.1 ps at SS, 1 of 1,177 beyond in func and 1 of 918 in bist:
       ``u_xbar.g_slice[7].u_vertex.place[1][77]`` early; within at TT and FF
   * - drc
     - passes (512 of 2,556 windows)
     - fails: 46,229 V1.M2.EN.2, 2,732 M3.S.6, 396 M2.S.6, 37 V1.S.3, 20 M3.S.2 and 2 M2.S.2 markers
       where the router's patches were missing
   * - lvs
     - passes
     - fails at gds/wires: 9 M2 shapes of the database missing from the GDS
   * - ir, power, electrical, parasitics, corners, grid, macros, design, size, structure, equiv,
       bench, coverage, gatesim, rtl, mutants, crossings, placement, sdc, constrained, exceptions
     - pass
     - pass
   * - routing
     - 0 router markers
     - fails: 47,285 rule markers (Min_Area 40,214, Corner_Spacing 7,052, 19 on one M3 net) where
       the patches were missing

The slack and clocks checks also failed at three pending rows under which nothing failed any more
(setup in bist, port registers at TT in func and bist), which are removed; every other row of the
cluster is written against this run.

On the layout built again with the patches (commit 28df097), sign-off run
cluster-signoff-13 took drc, lvs and routing alone (``--only drc,lvs,routing``, 10 cores). All three
pass: drc in 512 of 2,556 windows, lvs, and routing with 0 router markers (1,106,455 um of wire,
618,984 vias). The run took 1,988 s and ended SIGNOFF PARTIAL.
The two layouts have the same cells and wires but for the router's patches, and the finish stage's
extraction read the same worst slacks on both, so run cluster-signoff-12's timing, clock, drop and
power figures are given for it; sign-off was not run whole on it.

Timing ECO stage
----------------

The timing ECO stage (``make cluster-timing-eco``) ran on the trimmed database of commit 28df097,
timed on the trim stage's extraction at SS, TT and FF with the changed nets unrouted. Its place step
(commit 8f89af4) made the changes below, legalized 203 cells with every other cell held, and removed
the wires of 321 nets; run again at commit e1bba4a it made the same changes in 361 s.

.. list-table::
   :header-rows: 1

   * - step of the place step
     - result in the stage's session
   * - reading, global route
     - 191 s and 64 s
   * - setup sizing, 89 s
     - 15 buffers to larger SLVT sizes; ``in_valid`` into ``u_distributor.u_input.spare_data[111]``
       from -23.2 to +5.1 ps at SS (``place27242`` and ``clone42852``, which drove 52 and 29 pins,
       among them); worst setup at SS -0.5 ps
   * - early port registers, 19 s
     - 3 RVT BUFx2 stages on the clock pin of ``u_xbar.g_slice[7].u_vertex.place[1][77]``: from
       -90.1, -46.7 and -22.2 ps at SS, TT and FF to -17.7, +2.3 and +13.2; port registers -17.7 to
       +43.4 ps at SS, 7 of 1,172 between 43.0 ps and sign-off's 46.9
   * - hold, two rounds
     - 150 SLVT BUFx4f on 119 pins (45 endpoints short of room), then 35 on 32 pins (63 short); hold
       0.0 ps at SS and TT and -14.1 ps at FF (TNS -98.8 ps) in the session, from -38.2, -43.5 and
       -44.7

The hold buffers' trade was measured on the finished database of commit 28df097 in a timing session
of its own, with buffers put on ``_32278_/A1``, the short branch of ``vp1_vtx_ready`` into
``u_xbar.g_port[1].u_vertex_out.out_valid``. Two RVT BUFx2 gave 21.9 ps of hold at FF for 46.6 ps of
setup at SS, two SLVT BUFx2 15.2 for 25.1, and two SLVT BUFx4f 14.1 for 22.1; from one to five
stages each SLVT BUFx4f took about 14.5 ps of setup at SS. Once A1 is met, the endpoint's A2 branch
is the shortest, at -14.1 ps at FF. On the skids' data registers the setup and hold limits fall on
the same path from the ready, so 63 endpoints were left short of room in the second round.


Route step
~~~~~~~~~~

At commit 8f89af4 the route step stopped twice with DRT-1231 about 10 minutes into detailed
routing, on the SE pin of ``u_xbar.g_slice[6].u_vertex.place[3][129]``, once as committed and once
with the wires of the 447 nets of the 217 cells beside the changed ones also removed. At commit
e1bba4a the route step removes the wires of those 447 nets, and the Makefile runs it again with the
net of each pin that stops the router unwired, up to four attempts (14 threads):

.. list-table::
   :header-rows: 1

   * - attempt
     - nets unwired besides the changed ones
     - result
   * - 1
     - the 447 nets beside the changed cells
     - ``[ERROR DRT-1231] Pin u_xbar.g_slice\[6\].u_vertex.place\[3\]\[129\]$_DFFE_PP_/SE does not
       have access point`` at 70% of the first iteration, 802 s
   * - 2
     - and ``scan_en_tree_0_639``
     - 2,497 violations after the first iteration and 435 after the second; then
       ``[ERROR DRT-1231] Pin u_bist.state\[1\]$_SDFFE_PN0P_/SE does not have access point`` in the
       third, 2,018 s
   * - 3
     - and ``scan_en_tree_0_141``
     - 2,500, 435, 391, 6, 1, 1 and 0 violations in seven iterations; detailed routing 2,511 s, the
       step 2,577 s

The two pins lie 33.8 and 36.4 um from the nearest changed cell. In a session of its own on the
place step's database, ``pin_access`` gave every one of the 158,015 signal pins a preferred access
point, so no check ahead of detailed routing finds such a pin. The finish stage (commit e1bba4a)
then read the stage's database: setup -10.7 ps at SS (TNS -57.5 ps), hold -14.3 ps at FF (TNS -52.6
ps), and hold met at SS, on its own extraction (217 s with the GDS).

Sign-off run cluster-signoff-14
-------------------------------

Run on 11 cores (``signoff run -j 11 --record``) on the layout of commit e1bba4a, beside the
project's checks on 4 cores (run project-checks-3, below).

.. list-table::
   :header-rows: 1

   * - check
     - cluster-signoff-12 (trim stage)
     - cluster-signoff-14 (timing ECO stage)
   * - setup at SS
     - -20.9 ps, 3 endpoints in func (TNS -0.045 ns), ``in_valid`` into the input skid; met in bist
     - -11.4 ps, 18 endpoints in func and in bist (TNS -0.070 ns), ``vp3_vtx_ready`` into
       ``u_xbar.g_port[3].triangle_queue_valid``, then the view ports' readies into their order
       queues' retired flags and data registers; ``in_valid``'s paths are met
   * - hold at SS / TT / FF
     - -36.2 / -40.1 / -44.7 ps (2, 9 and 68 endpoints in each mode)
     - met / met / -13.9 ps (15 endpoints in each mode, TNS -0.045 ns), ``vp1_vtx_ready`` into
       ``u_xbar.g_port[1].u_vertex_out.out_valid``, then view-port data registers from -6.1 ps
   * - the reset's forcing path (setup at SS)
     - +21.9 ps
     - +21.9 ps, 496.1 ps from ``rst_n`` to ``vp2_vtx_valid``
   * - port registers from the mean
     - 90.1 ps at SS, 1 of 1,177 beyond in func and 1 of 918 in bist
     - within at every corner
   * - clock pin slew at TT, data pin slew
     - 51.5 ps; within (305.8 ps at SS)
     - 51.3 ps; within (303.0 ps at FF, against 320)
   * - drc, lvs, routing
     - fail where the router's patches were missing (passed on the rebuilt layout, cluster-signoff-13)
     - pass: drc in 512 of 2,556 windows, lvs, routing with 0 router markers (1,106,561 um of wire,
       620,563 vias)
   * - ir, power
     - VDD 1.15%, VSS 1.27% at 348 mW
     - VDD 1.15%, VSS 1.27% at 348.4 mW
   * - electrical, parasitics, corners, grid, macros, design, size, structure, equiv, bench,
       coverage, gatesim, rtl, mutants, crossings, placement, sdc, constrained, exceptions
     - pass
     - pass

The run took 5,262 s to its last check and ended SIGNOFF FAIL with 27 checks passed; slack and
clocks failed. The slack and clocks checks also failed at four pending rows under which nothing
failed any more (hold at SS and at TT, port registers in func and in bist), which are removed; every
other row of the cluster is written against this run.

Both misses lie on the view ports' ready paths. A view port's ready is budgeted from the reference register that
signoff picks nearest the mean clock arrival, ``u_xbar.g_slice[5].u_vertex.place[2][87]`` at SS and
``u_xbar.g_slice[1].u_vertex.place[0][85]`` at FF, while the registers that take the ready sit in
the east port groups. The timer derates the reference's clock path and the capture clock path apart
and gives no common-path credit between them. For setup at SS the reference's clock reads
1,215.0 ps, late-derated, and the capture of ``triangle_queue_valid`` 1,045.0 ps, early-derated; the
ready's path is SLVT from its input buffer on. For hold at FF the reference reads 632.7 ps,
early-derated, and the capture of ``out_valid`` 770.5 ps, late-derated. The hold path enters the
skid's OA21 (``_32278_``) at A2, through nine delay buffers that earlier stages put there, six of
them RVT BUFx2 of the ECO stage (about 29 ps at SS and 11.6 at FF each), and A2 has 21.9 ps of setup
at SS. In a timing session on the finished database (func SDC, the new nets unwired), those six
swapped to SLVT BUFx2 read +89.7 ps of setup at SS and -32.1 ps of hold at FF at A2; with one to
five more SLVT BUFx2 before A2, setup and hold read +73.3 / -24.1, +56.4 / -15.8, +39.4 / -7.4,
+22.5 / +0.9 and +5.5 / +9.3 ps. An SLVT chain in place of the RVT one meets both, at the cost of
four new cells and their routing; flavour swaps alone do not.

Project checks on this layout (project-checks-3)
------------------------------------------------

``make -k -j 2 sim-checks layout-targets flat-timing idle-ratio`` on the final netlists and databases
of slice-route-8 and of this layout, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - passes: slice 4 chains, cluster 38 chains; the bad case fails as expected
   * - four-state reset
     - passes; the bad case fails as expected
   * - memory BIST through the TAP
     - passes, clean and with one macro faulted; the bad case fails as expected
   * - layout targets
     - pass: SLVT 5.4% in the slice, 10.5% in the top, 6.3% in the cluster; slice utilization
       53.9%; channels 10.64 um in the cluster and at most 10.82 um in the slice
   * - flat timing (flat-timing-6, 2,230 s)
     - OPEN: setup -11.4 ps at SS in func and bist (18 endpoints) and hold -13.9 ps at FF in every
       mode (15 endpoints), the top's own paths of cluster-signoff-14; hold at SS +5.1 ps; inside the
       slice copies setup +19.5 ps at SS and hold +3.7 ps at FF; the broadcast into every slice copy
       meets setup by 127.6 ps and hold by 41.7 ps at least. Its first verdict failed at the three
       pending rows of hold at SS, which covered nothing any more; with them removed the verdict,
       run again on the same sessions, reads OPEN.
   * - idle ratio
     - 11.86% of full load at SS (8.58 of 72.29 mW, standard cells), limit 15%

After the sign-off run, ``make ir-maps`` read the voltage files of slice-signoff-13 and
cluster-signoff-14 at 1.25 times peak and passes: 1.59% on VDD and 1.58% on VSS through both levels
(the slice's 0.44% and the cluster's 1.15% at a slice copy's pins), 1.88% and 2.02% with the
cluster's own worst points, against 3%.

Timing ECO stage with register and chain swaps
----------------------------------------------

At commit d9a969e the place step of the timing ECO stage also swaps registers and RVT chains between
its port register step and its hold rounds (``make cluster-final`` from the trimmed database of
commit 28df097, 8 threads for the place step, 14 for routing):

.. list-table::
   :header-rows: 1

   * - step of the place step
     - result in the stage's session
   * - reading, global route, setup sizing, early port registers
     - 195 s, 66 s, 93 s and 19 s; the same 15 buffers and 3 clock-pin stages as at commit e1bba4a
   * - registers, 522 s
     - 372 RVT registers to SLVT, 85 taken back; ``u_xbar.g_port[3].triangle_queue_valid`` from +2.7
       to +20.1 ps of setup at SS, its hold at FF from 34.4 to 33.6 ps and that of the paths it
       starts from 19.6 to 2.2 ps
   * - RVT chains, 644 s
     - 69 chains to SLVT with 149 SLVT BUFx2, 52 taken back; the six RVT cells before
       ``u_xbar.g_port[1].u_vertex_out.out_valid`` with three SLVT BUFx2 from -0.3 to +6.7 ps of hold
       at FF, setup at SS from 9.2 to 26.6 ps
   * - hold, two rounds with a pass of chain swaps between them, 284 s
     - 109 SLVT BUFx4f on 82 pins (16 endpoints short of room), 15 chains with 17 buffers, then 20
       BUFx4f on 16 pins (24 short); setup -0.1 ps at SS and hold -9.3 ps at FF (TNS -24.4 ps) in
       the session, against -0.5 and -14.1 ps (TNS -98.8 ps) at commit e1bba4a
   * - legalization
     - 313 cells placed (298 new, 15 resized), 55,553 held; wires of 474 nets removed; the swapped
       cells keep theirs

The route step removed the wires of 318 nets of the 294 cells beside the 313 changed ones. It stopped
with DRT-1231 on the same two pins as at commit e1bba4a, ``u_xbar.g_slice[6].u_vertex.place[3][129]``
and ``u_bist.state[1]`` (SE), in its first attempt (900 s) and its second (2,260 s, in the third
iteration); the third reached 0 violations in seven iterations (5,607, 522, 440, 10, 1, 1, 0; detailed
routing 2,441 s, the step 2,507 s). The finish stage (186 s with the GDS) read setup -14.7 ps at SS (TNS
-47.2 ps), hold -0.6 ps at SS and -4.1 ps at FF (TNS -15.6 ps) on its own extraction, against -10.7,
met and -14.3 ps at commit e1bba4a.

In a timing session on that finished database (func SDC), the worst setup endpoint is
``vp2_tri_data[12]`` (-14.7 ps at SS, an RVT register whose swap the stage took back), then the
view port 2 data registers and the order flags of port 2. The trim stage's swap rounds, sourced into
that session with a hold guard of 2 ps and a setup guard of 3 ps, swapped 9 cells to SLVT (one taken
back), 4 of them data registers, and read setup -5.4 ps at SS; every hold swap broke its guard and was
taken back, so hold stayed at -4.1 ps at FF. Nothing of this session was written to the database. The setup misses
left are ``u_xbar.g_port[2].u_order.retired[3]`` (-5.4 ps), ``u_xbar.g_port[2].triangle_queue_valid``
(-2.6 ps) and ``u_xbar.g_port[2].u_order.retired[2]`` (-0.7 ps), SLVT registers on SLVT paths with
45 to 56 ps of hold at FF, which a delay stage on their clock pins could take; the hold misses are
view-port data and last registers of ports 1 to 3 whose setup at SS leaves no room for a buffer.

Sign-off run cluster-signoff-15
-------------------------------

Run on 11 cores (``signoff run -j 11 --record``) on the layout of commit d9a969e, beside the project's
checks on 2 jobs (run project-checks-4, below). It took 5,207 s to its last check and ended SIGNOFF
OPEN with 28 checks passed; slack is open, each of its failing items on a pending row.

.. list-table::
   :header-rows: 1

   * - check
     - cluster-signoff-14 (commit e1bba4a)
     - cluster-signoff-15 (commit d9a969e)
   * - setup at SS
     - -11.4 ps, 18 endpoints in func and bist (TNS -0.070 ns)
     - -12.6 ps, 6 endpoints in func and bist (TNS -0.034 ns), ``vp2_tri_ready`` into
       ``vp2_tri_data[12]``, then view port 2's data registers and port 2's order flags
   * - hold at SS / TT / FF
     - met / met / -13.9 ps (15 endpoints in each mode, TNS -0.045 ns)
     - met / met / -3.7 ps (6 endpoints in each mode, TNS -0.013 ns), ``vp3_tri_ready`` into
       ``vp3_tri_last``, then ``vp2_tri_data[5]``, ``vp1_vtx_data[90]``, ``vp3_tri_data[13]`` and
       ``u_xbar.g_port[0].u_vertex_out.spare_valid``
   * - the reset's forcing path (setup at SS)
     - +21.9 ps
     - +26.4 ps, 491.6 ps from ``rst_n`` to ``vp2_vtx_valid``
   * - port registers from the mean
     - within at every corner (43.6 ps)
     - within at every corner: 42.9, 42.3 and 41.7 ps at SS, TT and FF, against 46.9
   * - clock pin slew at TT, data pin slew
     - 51.3 ps; within (303.0 ps at FF)
     - 51.4 ps; within (305.4 ps at SS, against 320)
   * - drc, lvs, routing
     - pass (0 router markers, 1,106,561 um of wire)
     - pass: 0 opens, shorts and rule violations in 57,398 signal nets, 1,106,510 um of wire
   * - ir, power
     - VDD 1.15%, VSS 1.27% at 348.4 mW
     - VDD 1.16%, VSS 1.27% at 348.6 mW
   * - electrical, parasitics, corners, grid, macros, design, size, structure, equiv, bench,
       coverage, gatesim, rtl, mutants, crossings, placement, sdc, constrained, exceptions, clocks
     - pass, but clocks failed at four pending rows with nothing under them
     - pass

Project checks on this layout (project-checks-4)
------------------------------------------------

``make -k -j 2 sim-checks layout-targets flat-timing idle-ratio`` on the final netlists and databases
of slice-route-8 and of this layout (commit d9a969e), beside sign-off run cluster-signoff-15:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - passes: slice 4 chains, cluster 38 chains; the bad case fails as expected
   * - four-state reset
     - passes; the bad case fails as expected
   * - memory BIST through the TAP
     - passes, clean and with one macro faulted; the bad case fails as expected
   * - layout targets
     - pass: SLVT 5.4% in the slice, 11.6% in the top, 6.6% in the cluster; slice utilization
       53.9%; channels 10.64 um in the cluster and at most 10.82 um in the slice
   * - flat timing (flat-timing-7, 2,056 s)
     - OPEN: setup -12.6 ps at SS in func and bist (6 endpoints, TNS -34.2 ps) and hold -3.7 ps at
       FF in every mode (6 endpoints, TNS -12.8 ps), the top's own paths of cluster-signoff-15; hold
       at SS +1.4 ps; inside the slice copies setup +19.5 ps at SS and hold +3.7 ps at FF
   * - idle ratio
     - 11.94% of full load at SS (8.67 of 72.61 mW, standard cells), limit 15%

Path ECO stage
--------------

The path ECO stage plans on its own extraction of the routed top (``make cluster-final``, 8 threads
for the edit step, 14 for routing). Its first pass ran at commit c8b6127 on the timing ECO stage's
database of commit d9a969e; the second pass, at commit 765c3c6, on the first one's routed database,
built with ``make -o build/mvr_cluster/path_eco.odb cluster-final``. Commit 765c3c6 gives the stage's
files the pass's name and leaves what the first pass does as it was; the first pass was not run
again after it.

On the stage's extraction of the timing ECO stage's database (35.6 s) the edit step's session read
setup -14.7 ps at SS (TNS -47.2 ps) and hold -0.6 ps at SS and -4.1 ps at FF (TNS -15.6 ps), the
finish stage's figures of the section above.

.. list-table::
   :header-rows: 1

   * - step
     - first pass
     - second pass
   * - endpoints within 3 ps of the target
     - 11 of setup at SS, 21 of hold
     - 6 of setup at SS, 4 of hold
   * - RVT chains of hold paths without room
     - 4 chains, 14 cells to SLVT: ``vp2_tri_data[5]`` (2 cells, one more given back for other
       endpoints; hold at FF -4.0 to -10.0 ps, room for 2 buffers), ``vp1_vtx_data[90]`` (3),
       ``u_xbar.g_port[0].u_vertex_out.spare_valid`` (2, two given back) and
       ``u_xbar.g_port[1].u_triangle_out.out_valid`` (7)
     - none: every swap on the hold path of ``vp2_tri_data[5]`` takes hold from other endpoints
   * - cells of setup misses to SLVT
     - 8 kept of 12 tried: the registers of ``vp2_tri_data[12]``, ``[1]``, ``[9]``, ``[20]`` (its
       hold at FF from 6.4 to 2.2 ps, its setup from -1.3 to +8.5 ps), ``vp1_vtx_data[14]`` and
       ``vp2_vtx_data[9]``, and two NOR2 gates; ``clone45705``, the NOR2 that feeds port 2's
       triangle data registers, was taken back each time for hold
     - 6 kept of 7 tried: the registers of ``vp2_tri_data[19]``, ``vp3_tri_last`` and
       ``vp3_tri_data[11]``, two NOR2 and one OA21 gate
   * - surplus hold buffers
     - ``hold_fix_11`` out of the path into ``vp2_tri_data[12]`` (-0.4 ps at SS after the swaps), planned to +23.4 ps
     - none
   * - clock stages
     - one RVT BUFx2 each on ``u_xbar.g_port[2].u_order.retired[3]`` (setup -5.4 ps),
       ``u_xbar.g_port[2].triangle_queue_valid`` (-2.6), ``u_xbar.g_port[2].u_order.retired[2]``
       (-0.7) and ``vp2_vtx_data[112]`` (+2.9)
     - none
   * - hold buffers
     - 30 SLVT BUFx4f on 22 pins: 4 before port 1's triangle ``out_valid``, 3 before
       ``vp1_vtx_data[90]``, 2 each before ``spare_valid``, ``vp2_tri_data[5]`` and ``vp3_tri_last``
       (on the AOI21's B pin), 1 each on 17 more
     - 3 on the A1 pins of the AOI21 gates before ``vp3_tri_last``, ``vp1_vtx_data[46]`` and
       ``vp1_vtx_data[59]``; ``vp2_tri_data[5]`` (+1.6 ps at FF) short of room
   * - the plan, with the changed nets unwired
     - setup met at SS, hold -2.1 ps at FF (TNS -2.2 ps)
     - met
   * - legalization and route step
     - 34 cells placed; wires of 57 changed nets, 102 nets of the 45 cells beside them and the two
       scan-enable nets of the timing ECO stage's DRT-1231 pins removed; one attempt, 0 violations
       in seven iterations (661, 203, 208, 4, 1, 1, 0), detailed routing 2,933 s
     - 3 cells placed; 6 changed nets, 9 nets of 3 cells beside them and the same two scan-enable
       nets; one attempt, 0 violations in six iterations (234, 179, 186, 1, 1, 0), 2,092 s
   * - finish stage on its own extraction
     - setup -0.9 ps at SS on two endpoints (TNS -1.7 ps), hold met at SS and -2.0 ps at FF on
       ``vp3_tri_last``, whose other branch, through the AOI21's A1 pin, was now its worst
     - setup and hold met at SS and FF; worst hold +1.6 ps at FF on ``vp2_tri_data[5]``; the
       reset's forcing path +26.4 ps

Neither pass met the DRT-1231 stop of the timing ECO stage's route step, whose two pins' nets both
passes unwired from the start.

Sign-off runs cluster-signoff-16 and cluster-signoff-17
-------------------------------------------------------

Run cluster-signoff-16 (``signoff run -j 11 --record``) read the path ECO stage's layout of commit
765c3c6 with the pending rows of cluster-signoff-15 still listed. It was stopped after its slack
check, which failed only on those rows: nothing failed under the rows for setup at SS in func and
bist and for hold at FF, and the checks before it (lock, size, design, structure, equiv, bench,
coverage, gatesim, rtl, mutants, crossings, placement, lvs, drc, power, electrical, parasitics,
corners) passed. Commit 8fec900 took the rows out, and cluster-signoff-17 read the same layout whole
on 11 cores (``signoff run -j 11 --record``), beside the project's checks (run project-checks-5,
below). It took 4,536 s to its last check and ended SIGNOFF PASS with 29 checks passed (frozen,
antenna, rebuilt, faults and record not applicable).

.. list-table::
   :header-rows: 1

   * - check
     - cluster-signoff-15 (timing ECO stage, commit d9a969e)
     - cluster-signoff-17 (path ECO stage, commit 765c3c6)
   * - setup at SS
     - -12.6 ps, 6 endpoints in func and bist (TNS -0.034 ns)
     - met: +3.4 ps in func and bist at ``vp1_vtx_data[46]`` from ``vp1_vtx_ready``; the reset's
       forcing path +26.4 ps (491.6 ps from ``rst_n`` to ``vp2_vtx_valid``)
   * - hold at SS / TT / FF
     - met / met / -3.7 ps (6 endpoints in each mode, TNS -0.013 ns)
     - met: +9.6 ps at SS (``u_distributor.head_data[21]``), +7.7 ps at TT
       (``u_xbar.g_port[2].u_order.retired[3]``), +2.0 ps at FF (``vp2_tri_data[5]`` from
       ``vp2_tri_ready``), the same in every mode
   * - port registers from the mean
     - within at every corner: 42.9, 42.3 and 41.7 ps at SS, TT and FF
     - within at every corner: 43.2, 42.6 and 41.9 ps at SS, TT and FF, against 46.9, at
       ``u_xbar.g_port[1].u_triangle_out.spare_valid``
   * - clock pin slew at TT, data pin slew
     - 51.4 ps; within (305.4 ps at SS)
     - 51.4 ps; within (305.4 ps at SS, against 320)
   * - drc, lvs, routing
     - pass: 0 opens, shorts and rule violations in 57,398 signal nets, 1,106,510 um of wire
     - pass: 0 opens, shorts and rule violations in 57,434 signal nets, 1,106,548 um of wire
   * - ir, power
     - VDD 1.16%, VSS 1.27% at 348.6 mW
     - VDD 1.17%, VSS 1.27% at 348.6 mW
   * - the other checks
     - pass
     - pass

Project checks on this layout (project-checks-5)
------------------------------------------------

``make -k -j 2 sim-checks layout-targets flat-timing idle-ratio`` on the final netlists and databases
of slice-route-8 and of the path ECO stage's layout (commit 765c3c6), beside sign-off run
cluster-signoff-16, then ``make flat-timing`` again beside cluster-signoff-17 once commit 8fec900 had
taken out the pending rows, and ``make ir-maps`` on the voltage files of slice-signoff-13 and
cluster-signoff-17:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - passes: slice 4 chains, cluster 38 chains; the bad case fails as expected
   * - four-state reset
     - passes; the bad case fails as expected
   * - memory BIST through the TAP
     - passes, clean and with one macro faulted; the bad case fails as expected
   * - layout targets
     - pass: SLVT 5.4% in the slice, 11.7% in the top, 6.6% in the cluster; slice utilization
       53.9%; channels 10.64 um in the cluster and at most 10.82 um in the slice
   * - flat timing (flat-timing-8, then flat-timing-9, 2,199 s)
     - flat-timing-8 read every session met and failed only on its pending rows, which then covered
       nothing; flat-timing-9 PASS: setup +3.4 ps at SS in func and bist (``vp1_vtx_data[46]``,
       the top's own path of cluster-signoff-17), hold +2.0 ps at FF in every mode
       (``vp2_tri_data[5]``) and +9.6 ps at SS; inside the slice copies setup +19.5 ps at SS and
       hold +3.7 ps at FF
   * - idle ratio
     - 11.95% of full load at SS (8.68 of 72.63 mW, standard cells), limit 15%
   * - IR maps through both levels
     - pass (``make ir-maps`` on slice-signoff-13 and cluster-signoff-17): at 1.25 times peak, 1.59% on
       VDD and 1.58% on VSS through both levels (the slice's 0.44% and the cluster's 1.15% at a slice
       copy's pins), 1.90% and 2.02% with the cluster's worst (1.46% and 1.59%)

Open
----

- At commit 765c3c6 (sign-off run cluster-signoff-17) nothing is open: SIGNOFF PASS, and flat timing
  and the IR maps pass on the same layout (run project-checks-5). The path ECO stage's first pass was
  not built again after commit 765c3c6 renamed its files by pass; a build from an empty folder runs it
  again. Hold at FF is +2.0 ps at ``vp2_tri_data[5]``, whose hold path has no room for a buffer and
  whose RVT cells' swaps take hold from other endpoints.
- At commit d9a969e (sign-off run cluster-signoff-15): setup at SS, -12.6 ps on 6 endpoints, and
  hold at FF, -3.7 ps on 6 endpoints, on the view ports' ready paths of ports 1 to 3, since met by
  the path ECO stage (sections "Path ECO stage" and "Sign-off runs cluster-signoff-16 and
  cluster-signoff-17").
- At commit e1bba4a: hold at FF, -13.9 ps on 15 endpoints, and setup at SS, -11.4 ps on 18 endpoints, on the view
  ports' ready paths (section "Sign-off run cluster-signoff-14"). Attempts that missed the hold: the
  routing stage's hold repair, endpoint buffers at the endpoint and at the latest pin with room (the
  ECO stage), the trim stage's flavour swaps, and the timing ECO stage's SLVT buffers, which met A1
  and left A2. A2 can be met by turning its RVT hold chain into a longer SLVT one (section
  "Sign-off run cluster-signoff-14"), which needs a new layout change; the stage does not yet take
  existing hold buffers into account. The setup misses have no hold buffer on their paths, and every
  cell on the worst one is SLVT already. On the trimmed database the worst of them,
  ``triangle_queue_valid`` from ``vp3_vtx_ready``, read +2.7 ps at SS, with the same reference
  register and clock arrivals. The stage's detailed routing rerouted ``net27454`` on that path
  (``place27502`` to ``_32309_``, 9 to 10 um from the nearest changed cell, so not one of the nets
  that the route step unwires): its wire delay at SS went from 10.6 to 22.4 ps and the slew at
  ``_32309_/B`` from 40.7 to 70.1 ps, 17 ps in all (timing sessions on the trimmed and the finished
  databases, func SDC).
