Register delay on the finished tree and the port groups' chains
================================================================

Run cluster-clock-10 ran the clock and global-routing stages of commit 85a46ed by hand on the
placement that the main build had just made (``place.odb``, written at 10:08 and read unchanged
by both runs), into a folder of its own (``/var/cache/mvr-cts8``, 8 threads for the clock stage, 4
for global routing). The committed stages of commit d99e084 ran on the same placement at the same
time in the main build and are the baseline. The baseline's clock stage log is that of run
cluster-clock-9 line for line but for one HPWL figure, so its clock stage figures are those of that run; its global route
is not.

Causes
------

Run cluster-clock-9 left three faults in the clock stage, each seen in its log or on its tree
database (``cts_tree.odb``, timed at SS on placement estimates):

* The slices were 19.1 ps short of their lead from the trunk, so two BUFx4f stages went ahead of
  the whole register tree before the gates moved to their leaves. The registers' median then rose
  from 956.8 to 1,084.7 ps, about 77 ps of it from the gate copies and the slew step alone, and the
  slices ended 11.4 ps early. The two stages were no longer needed, yet stayed on every
  register.
* The balance of port group west_1 put four BUFx4f stages 91 um apart on its chain. The second slew
  step split each of their nets, and the group moved from -14.2 ps of the mean at SS to 42 to 47 ps
  late.
* Port group east_crossbar_0 held the view ports' 25 order and ready registers at x = 542 to 559 um
  and 131 data registers at x = 604 to 619 um. The slew step split the full leaves over the data
  registers and added a stage there, but not on the small leaves of the order registers. Eighteen of
  the order registers stood on their own leaves at 1,017 to 1,025 ps late, the rest of the group at
  1,048 to 1,103 ps. These are the capture registers of the worst input paths (``vp*_vtx_ready``
  into ``u_order.retired``).

Fix
---

* The slice chain is hung as early as the trunk allows, and set again once the gates have moved and
  the slews are fixed. Only a chain at one stage that is still late delays the registers.
* A group is split across any empty band wider than 20 um, so east_crossbar_0 became two groups of
  25 and 131 registers, nine crossbar groups in all.
* A chain whose stages would stand more than 60 um apart takes BUFx12f stages. In a first trial the
  switch made west_0's chain go between six BUFx12f and eight BUFx4f stages, 158 ps apart, and never
  settle, so a chain now keeps the stronger stage once taken. The trial was stopped at the port groups.
* The port groups are balanced at SS and FF again after the second slew step. On this run that
  step resized one driver and the balance changed no chain, since no chain was split.

The log of the tree::

    Clock: mean late arrival 918.2 ps at SS, slice pins at 513.4 ps, 30.8 ps short from the trunk
    Clock: slice pins from 550.9 to 554.3 ps, mean 552.6 against a target of 548.3 ps
    Clock: no register delay stages
    Clock: port registers from -71.8 (u_xbar.g_slice\[7\].u_vertex.place\[1\]\[76\]$_DFFE_PP_)
      to +84.6 ps (u_distributor.bc_credit\[7\]$_SDFF_PN0_) of the mean late arrival 955.3 ps at SS

Result
------

.. list-table:: Same placement, baseline (commit d99e084) and run cluster-clock-10
   :header-rows: 1

   * - figure
     - baseline
     - run cluster-clock-10
   * - registers' mean late arrival at SS, clock stage
     - 1,049.7 ps
     - 955.3 ps
   * - register delay stages
     - 2
     - none
   * - port registers from the mean at SS, clock stage log
     - -85.3 to +78.4 ps
     - -71.8 to +84.6 ps
   * - clock nets over 50 ps at SS on the tree, the two clock ports included
     - 7
     - 3
   * - setup at SS before the clock stage's repair
     - -282.7 ps (TNS -214,749)
     - -286.0 ps (TNS -201,234)
   * - setup at SS after the clock stage's repair
     - -61.8 ps (TNS -13,121)
     - -40.7 ps (TNS -338)
   * - hold at FF after the clock stage's repair
     - met
     - met
   * - hold buffers after the clock stage
     - 3,545
     - 2,868
   * - standard-cell area after the clock stage
     - 7,698.3 um2
     - 7,638.7 um2
   * - clock stage time
     - 2,227 s
     - 1,888 s
   * - setup at SS on the final global route
     - -100.3 ps (TNS -45,539)
     - -111.5 ps (TNS -26,086)
   * - setup at SS on it, clock nets on placement estimates
     - -78.9 ps (TNS -15,810)
     - -61.0 ps (TNS -8,845)
   * - hold on the final global route, SS, TT and FF
     - met, -6.2 and -28.2 ps (FF TNS -5,100)
     - -6.1, -12.0 and -23.2 ps (FF TNS -9,370)
   * - hold buffers after the global-routing stage
     - 3,591
     - 2,927
   * - global-routing stage time
     - 2,055 s on 8 threads
     - 1,288 s on 4 threads

The port registers were read afterwards on each stage's database with both trees on placement
estimates, in sign-off's own measure of the mean (the midpoint of early and late arrival):

.. list-table:: Port registers against the mean, 1,783 registers
   :header-rows: 1

   * - database
     - SS
     - TT
     - FF
   * - baseline, clock stage
     - -96.9 to +29.4 ps, 14 beyond 46.9
     - -59.0 to +20.7 ps, 2 beyond
     - -37.4 to +15.4 ps
   * - run cluster-clock-10, clock stage
     - -83.8 to +33.3 ps, 3 beyond
     - -49.8 to +22.3 ps, 1 beyond
     - -35.6 to +16.1 ps
   * - baseline, global routing
     - -98.3 to +27.6 ps, 16 beyond
     - -60.1 to +19.4 ps, 2 beyond
     - -38.4 to +14.5 ps
   * - run cluster-clock-10, global routing
     - -84.7 to +33.2 ps, 3 beyond
     - -50.5 to +22.4 ps, 1 beyond
     - -34.6 to +16.4 ps

The order registers (``u_xbar.g_port[*].u_order.retired``) are no longer among those beyond; at SS
they were -50.5 to -52.5 ps in the baseline. The worst path at SS on placement estimates after the
global-routing stage is still ``vp3_vtx_ready`` into ``u_xbar.g_port[3].u_order.retired[3]``, at
-14.2 ps against -63.1 ps. After the clock stage's repair the worst is
``u_distributor.head_data[20]`` into ``u_distributor.u_input.spare_data[79]`` (-40.7 ps), a path from
the builder's tree (966.4 ps late at its clock pin) into west port group west_2 (845.3 ps).

Open
----

Setup on the final global route is worse by 11.2 ps at its worst path though better in total. The
baseline itself read -100.3 ps there against -88.4 ps in run cluster-clock-9 from the same clock
stage database, so the router and its repair move this figure by about as much from run to run.
A second global route of each stage's database, run afterwards by hand, read -88.8 ps (TNS
-13,135 ps) for run cluster-clock-10 and -93.2 ps (TNS -37,605 ps) for the baseline, and hold at FF
-22.6 ps (TNS -1,321 ps) against -32.5 ps (TNS -13,716 ps). Its worst path in run cluster-clock-10
is ``u_distributor.head_valid`` into ``u_distributor.has_credit[6]``, with the capture clock 172 ps
ahead of the launch clock on global-route parasitics of the clock nets. In the baseline it is
still ``vp3_vtx_ready`` into ``u_order.retired[3]``.

Hold on the final global route is worse at SS and TT and in total at FF (-9,370 against -5,100 ps),
and better at its worst at FF. The ECO stage repairs hold on extraction; it was not run.

Three port registers at SS stay beyond 46.9 ps of the mean in both versions' measure:
``u_xbar.g_slice[7].u_vertex.place[3][68]`` and ``place[0][103]`` (-83.8 and -77.4 ps, behind leaf
copies of the inferred gates ``_53017_`` and ``_53020_`` at x = 592 to 606 um, in no port group), and
``bc_west_last`` (-49.9 ps, on a builder leaf at x = 136 um). The stage's own log counts the mean as
late arrival and reads -71.8 to +84.6 ps, ``u_distributor.bc_credit[7]`` the latest.

Read after the repair, 18 clock nets of run cluster-clock-10 and 22 of the baseline are over 50 ps
at SS, the two clock ports included. Most are the root nets of the port groups' trees, at 51 to
58 ps against 51 to 65 ps, which the tree stage's own slew report before the repair does not list. Sign-off's limit
is 60 ps at TT, and was not run.

Not run: detailed routing, extraction and sign-off on this database, and the ECO stage. The CTS
and global-routing figures are on placement estimates or global-route parasitics, not extraction.
