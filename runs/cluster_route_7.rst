Cluster rebuilt from its floorplan through the ECO stage
========================================================

Run cluster-route-7 built the cluster with ``make cluster-final`` from its floorplan on the views of
run slice-route-6: the flow of commit d99e084 (the floorplan keeping the outermost rail stacks, the
clock stage that no longer splits a net with one near load, the fill that closes the end zones'
rows), with the ECO stage of commit 3995732, whose setup repairs aim at a 10 ps margin. It is the
first cluster run through the ECO stage's own detailed routing and the first finished by ``make``
alone. The clock stage gave the same figures as run cluster-clock-9 on the same placement.
Sign-off run cluster-signoff-10 read the final database whole (``signoff run -j 10 --record``, started
at 14:11 UTC beside the project's checks and the next run's clock and routing stages),
and the project's own checks ran beside it (project-checks-2).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, placement
     - 320 s
     - as run cluster-route-6
   * - clock stage
     - 2,227 s
     - setup -61.8 ps at SS (TNS -13,121 ps) on placement estimates, 3,545 hold buffers; registers'
       mean late arrival 1,049.7 ps at SS; two register delay stages; port registers -85.3 to
       +78.4 ps from the mean at SS
   * - global routing stage
     - 2,055 s
     - no overflow; setup -61.7 ps at SS (TNS -3,126) after the first repair, -100.3 ps (TNS
       -45,539) on the second global route, hold at FF -28.2 ps (TNS -5,100); 3,591 hold buffers
   * - detailed routing, 14 threads
     - 4,356 s
     - 19,448 markers after the first pass, 1 after the eighth (iterations 6 to 8: 5, 1, 1): a
       short on M3 between VSS and ``scan_en_tree_0_547`` at (520.16, 156.04) um
   * - ECO stage, extraction and repair
     - 1,984 s
     - 27 buffers without loads removed; extraction: setup -78.5 ps at SS (TNS -8,383), hold -7.9
       ps at SS, -16.3 at TT, -28.5 at FF (TNS -6,012); 1,449 endpoints inside the 10 ps hold
       margin; after repair on its estimates setup -42.7 ps (TNS -7,228), hold -2.7 ps at SS
   * - ECO stage, detailed routing, 14 threads
     - 3,703 s
     - 20,002 markers after the first pass, 3 after the eighth (iterations 6 to 8: 6, 3, 3)
   * - finish stage, GDS and picture
     - 181 s and about 4 minutes
     - extraction: setup -50.7 ps at SS (TNS -5,959), hold -2.9 ps at SS, -9.9 at FF (TNS -756)

ECO stage
---------

The first setup repair (164 buffers, 1,126 cells resized, 43 cloned) took setup from -78.5 to
-48.6 ps and stopped short of its margin (RSZ-0062); hold repair then put in 28 buffers, and the
second setup repair (64 buffers, 742 resized, 38 cloned) ended at -42.7 ps. The worst paths left
are the view ports' input paths into the crossbar's skids (``vp1_vtx_ready`` into
``u_xbar.g_port[1].u_order.retired[3]``): of their clock loss, the launch budget's reference
register in port group ``east_crossbar_1`` is clocked 1,103.9 ps late at SS and the capture
register in group ``east_crossbar_0`` 919.8 ps early, 184 ps apart, of which about 80 ps is the
5% derate on the 634 ps that both share down to the crossbar's root gate. The path's logic takes
312 ps of its 518 ps budget. 2,340 cells were new or resized and legalized within 2.1 um, 47,563
held in place.

Router markers
--------------

The ECO stage's detailed routing left 3 shorts on M3, each between a supply strap's via stack and a
signal wire of a cell under the strap, in the crossbar's dense region:

.. list-table::
   :header-rows: 1

   * - nets
     - place (um)
     - strap
   * - VSS and ``scan_en_tree_0_593``
     - (530.96, 158.78)
     - VSS, x = 530.66 to 530.98
   * - ``_23856_`` and VDD
     - (547.45, 191.95)
     - VDD, x = 547.27 to 547.58
   * - VDD and ``scan_en_tree_0_225``
     - (482.54, 170.89)
     - VDD, x = 482.47 to 482.78

The router stopped at its eighth iteration, the flow's limit, after its last three iterations had
taken 4 to 12 s each; the routing stage's own run stopped the same way at 1 marker. The limit is
now sixteen iterations (commit 3ba1657), not yet run.

Sign-off run cluster-signoff-10
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - cluster-signoff-8 (cluster-route-6, before the ECO stage, some checks)
     - cluster-signoff-10 (cluster-route-7, whole)
   * - setup at SS, func and bist
     - -96.5 ps, 1,134 endpoints (TNS -35.4 ns)
     - -51.4 ps, 603 endpoints in func (TNS -6.36 ns) and 565 in bist; ``vp1_vtx_ready`` into
       ``u_xbar.g_port[1].u_vertex_out.spare_data[99]``
   * - hold at SS / TT / FF
     - -42.8 / -36.1 / -39.9 ps
     - -2.9 / -4.4 / -9.9 ps (3, 7 and 346 endpoints; FF TNS -0.76 ns, ``g_slice[5]``'s
       ``rv_view[0]`` into the crossbar's vertex store)
   * - electrical (data and clock pin slew, capacitance, fanout)
     - data and clock pin slew pass
     - every item passes
   * - power at peak
     - 341.9 mW
     - 341 mW (the drop analysis's total), the check passes
   * - static drop at peak
     - VDD 1.71%, VSS within
     - VDD 1.71% (12.0 mV at ``clkbuf_0__29911_``, (535.3, 207.6) um, one of four gated clock roots stacked at their sinks' centre, 3 to 6 mV a few um away); VSS 1.52%
   * - port registers from the mean
     - 200.7 / 154.0 / 125.9 ps at SS / TT / FF
     - 92.4 / 67.1 / 60.6 ps at SS / TT / FF (139, 132 and 149 of 1,780 beyond 46.9 ps in func; 9, 2 and 1 of 1,521 in bist); clock pin slew within
   * - routing
     - pass
     - still running when this record was written; the stage's own report has the 3 shorts above
   * - lvs
     - no short; n-wells without a tap (fixed in the fill)
     - 2 shorts: VDD to ``_23856_`` to ``scan_en_tree_0_225``, VSS to ``scan_en_tree_0_593``, the
       router's markers; every other item passes
   * - drc
     - not run
     - 1 M3.W.1 at (530.96, 158.78) um, the router's short at ``scan_en_tree_0_593``, in the 512
       windows drawn of 2,556; 947,954 markers in 18 rules that stock blocks break too are not
       judged
   * - verdict
     - partial
     - fails: drc and lvs fail at the router's shorts (their pending rows came after this run), slack, clocks and ir are open, and 20 checks had passed when this was written

Hold at FF: the ECO stage repaired hold to its 10 ps margin on the extraction of the wires that
it then removed, and on global-route estimates for the nets it changed; its detailed routing lays
every wire again, so each net's parasitics move, and 346 endpoints came out up to 9.9 ps short at
FF (the finish stage's own extraction read the same -9.9 ps). The worst are the slices' outputs
into the crossbar's stores.

Setup: the budget of a view port's input is taken from a reference register of one port group
(``spare_data[98]`` of ``east_crossbar_1``, 1,103.9 ps late at SS), and its capture register sits
in another (``east_crossbar_0``, 919.8 ps early), so the spread between port groups and the 5%
derate on their shared clock path decide these paths. The clock plan of runs cluster-clock-10 and
-11 (lower mean arrival, port group gap split, clumps spread) is aimed at them.

Project checks (project-checks-2)
---------------------------------

On the final netlists of runs slice-route-6 and cluster-route-7, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make layout-targets``
     - pass: SLVT 7.2% (slice), 10.0% (top), 7.7% (cluster); slice utilization 52.4%; channels
       10.64 um
   * - scan and floorplan targets on the cluster's placement
     - pass: 6 scan chains of 1,401 to 1,402 flops, signals up to M7
   * - ``make sim-checks``
     - pass: scan shift through 4 slice and 38 cluster chains, four-state reset (RTL), BIST on all
       40 macros clean and with a planted fault named; each bad case fails as it should
   * - ``make idle-ratio``
     - pass: 12.32% (8.27 of 67.14 mW of standard-cell power at SS)
   * - ``make flat-timing`` (flat-timing-4)
     - fails: setup -29.1 ps at SS in func and bist (top alone -50.7), hold -30.3 ps at SS and
       -18.1 at FF in every mode (top alone -2.9 and -9.9); setup at FF and in shift met; no
       driver without parasitics, so its pending row goes
   * - ``make ir-maps``
     - not run: it reads the sign-off run's voltage files, which were not complete

The flat hold at SS, -30.3 ps at ``vp3_tri_data[3]`` against -2.9 ps for the top alone, is a
path that the level's own timing reads 27 ps better; which boundary model differs is not yet
traced.

Not run: the slice (its run slice-route-6 stands), the hand-off views on this database.
