Cluster clock stage: which parasitics to judge the tree on
==========================================================

Runs cluster-clock-5 to cluster-clock-7 are three rounds of the cluster's clock stage on the
signed-off slice, after run cluster-groute-4 had shown hold at -186 ps at SS on 11,120 endpoints once
the design was routed globally, although the clock stage had met hold on placement parasitics. Each
ran ``make cluster-cts`` at eight threads on the synthesis, floorplan and placement of run
cluster-groute-4 (commit 25ebcd9) and the views of run slice-route-5.

Global-route parasitics against placement estimates
----------------------------------------------------

A separate session loaded ``cts.odb`` of run cluster-clock-4, timed it on placement estimates
(clock wires as M5), routed it globally as the routing stage does and timed it again. Every clock
pin of the top's registers came out later on the global-route parasitics, by 75 to 311 ps (median
195 ps) at SS; the slice clock pins by 73 ps, and the registers behind the crossbar's root gate by
the most. The worst hold path of cluster-groute-4 shows where it goes:

.. code-block:: text

                                      placement         global route
                                      slew   delay      slew   delay  (ps, SS)
   clkbuf_1_0_0_clk_geo (BUFx8)       13.6    25.3      30.4    50.2
   u_xbar.u_gate.u_icg/GCLK (ICGx2)   56.6    68.9     208.8   186.9
   _52994_/GCLK (ICGx1)               66.4    45.5     299.4   152.6
   place[2][0] clock arrival                  660.2            1410.3

The global route takes some clock nets round crowded M4 in the spine (the 42 um net behind
``_52994_`` ran 94 um), but most of the added delay comes with little added capacitance (9.2
against 9.5 fF on the first line), so the global-route estimate also reads clock wires as far more
resistive than the M5 estimate does.

Which of the two sign-off sees was read on the last routed cluster, run cluster-route-3: a separate
session timed its ``final.odb`` at SS on placement estimates, on sign-off's extracted SPEF of
run cluster-signoff-4, and on a fresh global route. Against the SPEF, over 8,337 register clock pins:

.. list-table:: Clock arrival and slew at the top's registers, estimate minus extraction (ps, SS)
   :header-rows: 1

   * - estimate
     - arrival, min / median / max
     - slew, min / median / max
   * - placement, clock wires as M5
     - -2.0 / +16.8 / +60.6
     - -10.2 / +0.1 / +25.5
   * - global route of the routed database
     - -346.6 / -296.4 / -18.7
     - -119.5 / -4.4 / +2.7

The placement estimate follows extraction within a few tens of picoseconds, while the global-route
estimate is far off in either direction, so neither stage should balance or repair the clock on it.

Run cluster-clock-5: the tree judged on global-route parasitics
---------------------------------------------------------------

Before the comparison above was made, the stage was changed to route the design globally after the
builder and to time every step on global-route parasitics, rerouting each edit incrementally. The
first global route lost the routes to 258 pins of cells that the stage had placed off the sites
(EST-0350), so each edit was legalized first. On the global-route estimate the stage then upsized
380 clock drivers and still left 258 clock nets over 65 ps at SS on the strongest driver (up to
337 ps on a branch buffer of the builder's register tree), and before its repair it read setup
-670.8 ps and hold -295.4 ps at SS, worse than cluster-clock-4's -499.8 and -205.8 ps. The stage
was stopped at its repair, when the extraction comparison showed that the estimate it balanced
to is not what sign-off reads. The change was taken back; the routing stage now times and repairs
on placement estimates too, and keeps the global route for its congestion and as the guides.

Run cluster-clock-6: clock drivers by slew
------------------------------------------

Back on placement estimates, the stage gained a step that gives each clock net whose loads see
more than 65 ps at SS the next stronger driver of its kind (ICGx1 to ICGx5, BUFx2 to BUFx24), and
splits a BUFx24's loads into groups of eight behind buffers of their own. It ran after the gates
were copied to their leaves and again before the slice chain was set. It resized 428 drivers, but
133 to 139 nets stayed over 65 ps on the strongest driver (gate copies of eight loads at 75 to
95 ps, the slice tree's column buffers at 94.6 ps), and a split net that stays slow is split no
further (11 nets, logged as failed). Upsizing a gate copy loads the net above it, so each round
moved part of the slew upstream.

Before repair the stage read setup -483.2 ps and hold -266.6 ps at SS. The worst hold path is a
scan shift from a register behind a gate copy, clocked at 756 ps, to an ungated register clocked at
1,134 ps through 23 stages of the builder's delay chain: the builder's chains are trimmed to the
median before the gates are copied to their leaves, and nothing set them again afterwards. The port
registers lay from -28.4 to +53.8 ps of the mean at SS, and the west port groups +21.8 ps at SS but
-53.0 ps at FF. The stage was stopped in its repair.

Run cluster-clock-7: chains trimmed again after the gate copies
---------------------------------------------------------------

The trimming of the builder's chains is now a step of its own, run once after the builder as
before and again after the gate copies and the driver step, with up to eight stages added to a chain
whose registers are early (four before). The second trim found the registers from 873.8 to
1,143.3 ps (median 1,018.9 ps) and changed 18 of 27 chains.

.. list-table:: Clock stage before its repair (ps, placement estimates)
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS at SS
     - hold WNS at SS
     - hold WNS at FF
     - port registers from the mean at SS
   * - cluster-clock-4
     - -499.8
     - -214,102
     - -205.8
     - -128.0
     - within 46.9 at SS and TT, 227 beyond at FF
   * - cluster-clock-6
     - -483.2
     - -237,564
     - -266.6
     - -158.8
     - -28.4 to +53.8
   * - cluster-clock-7
     - -428.1
     - -220,881
     - -166.8
     - -119.6
     - -39.9 to +54.0

After its repair, cluster-clock-7 read setup -49.9 ps at SS (TNS -9,855 ps) with hold met at SS and FF
and 4,286 hold buffers, against -62.3 ps and 7,048 buffers in cluster-clock-4; the stage took 1,616 s
at eight threads. Its port groups lay within 33 ps of the mean at SS, but the west groups stood -34.8
to -54.4 ps from it at FF: their path from the west pin is nearly all cells, which speed up more from
SS to FF than the wires in the mean's paths, and no stage count brings both corners within 46.9 ps.
The 133 clock nets over 65 ps on the strongest driver are open too; the gate copies need their
input nets buffered, not stronger copies. Neither clock pin slew at TT nor port skew was judged in a
session of sign-off's measure for this run.

Run cluster-groute-5: global routing on cluster-clock-7
-------------------------------------------------------

The routing stage on cluster-clock-7's database, timing and repairing on placement estimates,
routed globally without overflow (15.2% of all capacity, 1,190,976 um) and read:

.. list-table:: Routing stage (ps)
   :header-rows: 1

   * - point
     - setup WNS / TNS at SS
     - hold WNS SS / TT / FF
   * - global-route parasitics, for comparison
     - -219.3 / -124,194
     - met / -12.8 / -38.7
   * - placement estimates, before repair
     - -46.2 / -7,544
     - met / met / met
   * - after setup repair
     - -1.1 / -1.1 (5 endpoints, slice 6's ``scan_in[0]``)
     - 47 endpoints within the 10 ps margin, 35 hold buffers

Its first try, with the 30 ps hold margin of the global-route estimate, set out to buffer 9,859
endpoints that were met and was stopped. The second crashed after the repair, in
``detailed_placement`` under the incremental global route (``GlobalRouter::addDirtyNet``, signal 11),
since the incremental route was started after the repair and did not know its new nets.

Runs cluster-groute-6 and -7
----------------------------

Run cluster-groute-6 (commit 0e4b3f2) started the incremental global route before the repair. The
setup repair then crashed in its first buffer removal, inside the router's own bookkeeping::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     3# odb::dbNet::destroy(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Since the stage repairs on placement estimates, the repair needs no global route at all. Run
cluster-groute-7 (commit d9f3967) repairs first, legalizes, and then routes globally once, with no
incremental routing. Its repair repeated cluster-groute-5's to the picosecond (setup -46.2 to -1.1 ps
at SS, 35 hold buffers, 4,324 hold buffers in all), and the global route after it has no overflow
(15.3% of capacity, 1 min 55 s). The stage took 641 s at eight threads.

.. list-table:: Run cluster-groute-7 (ps)
   :header-rows: 1

   * - point
     - setup WNS / TNS at SS
     - hold WNS SS / TT / FF
   * - placement estimates, before repair
     - -46.2 / -7,542
     - met / met / met
   * - placement estimates, after repair and legalization
     - -4.0 / -6.0
     - met / met / met
   * - global-route parasitics after repair, for comparison
     - -187.0 / -83,284
     - -13.5 / -27.1 / -47.1
