Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row is a fault that a case showed, with the fix
that the design carries and the test or run that covers it. Bench runs are named by their
plusargs in the cluster testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The largest unculled four-view meshlet (465 beats) through an input FIFO of four
       credits and a credit loop of five to seven cycles moves 0.8 beat a cycle, so the load
       takes about 610 cycles against 512.
     - high
     - Eight-beat input FIFO, sized from the counted credit loop in the specification
       (section "Input credit loop").
     - ``test=workload``: ``meshlet_cycles`` and the input occupancy per meshlet
   * - R2
     - One port streaming 512 beats from one slice needs buffers as deep as the slice's
       read pipeline. Eight such buffers in the crossbar take the top past its flop and
       cell estimate and its scan plan.
     - medium
     - Return FIFOs in the slice cover its own read pipeline. The crossbar keeps only a
       short skid per slice for the registered-ready loop. Depths are derived in the
       specification.
     - ``test=workload``, ``test=backpressure``, synthesis cell count
   * - R3
     - Every triangle of meshlet N culled in view 3. Port 3 consumes the vertex empty marker,
       so "last vertex beat has left the port" never happens and within eight meshlets
       every port stops.
     - medium
     - A port releases meshlet N's triangles once its vertex channel has retired N: last
       beat transferred or empty marker consumed.
     - ``test=cull``
   * - R4
     - A SLICE_EN write of 0x00, or of 0xC0 with six slices, leaves no enabled slice. The
       next meshlet waits forever and the restoring packet is stuck behind it.
     - medium
     - Bits at or above ``NUM_SLICES`` are ignored. A write that leaves no slice enabled is
       refused, the old mask stays and ERR.MASK is set. Disabling a slice only stops new
       assignments.
     - ``test=config``
   * - R5
     - ``rst_n`` falls 200 ps after an edge while ``in_valid`` and ``in_ready`` are high. A
       synchronous reset keeps ``in_ready`` high to the next edge, the source retires the
       beat, and the same edge clears it. ``vp*_valid`` alike.
     - medium
     - ``in_ready`` and every ``vp*_valid`` are forced low by the asynchronously asserted
       reset through the synchronizer's clear, on a path timed to 518 ps from the ``rst_n``
       pin. No transfer completes at an edge that the fall of ``rst_n`` precedes by at least
       968 ps, and the GPU top asserts ``rst_n`` that early.
     - ``test=reset``, the SDC's bound from ``rst_n`` to the handshakes in func and bist, met
       by 21.9 ps at SS in sign-off run cluster-signoff-11
   * - R6
     - ``tck`` held low and ``trst_n`` pulsed. A synchronously reset TAP keeps its old state,
       or X at power-up.
     - medium
     - Controller, instruction and data registers are cleared asynchronously by ``trst_n``
       and stay out of the scan chains.
     - ``test=tap_reset``, ``test=bist``, four-state reset check
   * - R7
     - At 512 cycles a meshlet each slice is busy about 2,750 of 4,096 cycles, so about 5.4
       slices draw current at once and the top's IR would see a third too little slice
       current.
     - medium
     - The slice's power is taken over a window of the sustained run in which it is
       expanding, and the top counts all eight copies at that power. The maps are drawn at
       1.25 times that load.
     - ``test=workload`` window figures, slice and cluster power and IR runs
   * - R8
     - View 3's triangles overlap nothing and the load takes about 510 cycles, so a slice
       needs about 2,750 cycles a meshlet and not 2,650.
     - medium
     - The specification derives the timeline. Six slices still give 3,072 cycles a turn.
     - ``test=workload``
   * - R9
     - With two remap tables in ping-pong, building view v+2's table at the start of view
       v+1 overwrites view v's table while view v's triangles are still being remapped.
     - medium
     - View v+2's table is started only after view v's last triangle has been remapped.
     - ``test=triangles``
   * - R10
     - Port registers at the slices' insertion delay of 500 to 700 ps from a west-edge clock
       pin miss the 488 ps left for a vp* output.
     - high as reported, not taken
     - Not a fault: port budgets count from the mean clock arrival at the port registers, so
       insertion delay cancels. Kept from the case: the port registers of ``in_*`` and
       ``vp*`` lie within 47 ps of their mean, and the tree root sits at the spine centre.
     - signoff port budgets and port skew at every corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One-view meshlets of one vertex and one triangle with ``vp0_tri_ready`` low and
       ``vp0_vtx_ready`` high. Each slice's vertex leaves and its triangle waits in a
       crossbar skid, so the slice goes free. A ninth meshlet pushes a ninth order entry that
       the triangle channel still needs, and an entry is lost.
     - high
     - An order entry is kept until the port's triangle channel has retired its meshlet, and
       the distributor stalls before assigning a meshlet when an order queue that it needs
       is full.
     - ``test=order``
   * - S2
     - A three-beat meshlet goes to the only free slice, and a large one follows at once.
       A registered free flag crossing the spine still shows the slice free, so the large
       meshlet goes to the same slice and the input hangs once the slice stops its clock.
     - high
     - The distributor marks a slice busy when it assigns it and clears the mark only once the
       slice has pulsed ``st_done`` and neither of its crossbar return buffers holds a beat.
     - ``test=order``
   * - S3
     - At power-up, with ``rst_n`` low and the clock running, the root clock gates are
       closed, so FIFO pointers and valid flags behind them never see their synchronous
       reset and start from random values.
     - medium
     - Every root clock gate is held open throughout reset, and the internal reset is
       stretched to at least 16 cycles after release, so every gated register is clocked
       with reset asserted before ``in_ready`` rises.
     - gate-level runs from random and all-ones starts, four-state reset check

Found in layout
---------------

Faults that a layout run showed after the reviews, kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - One broadcast register bank at the spine centre (x = 334 to 350 um) feeds all eight
       slices at their west ends (x = 1.7 to 520.1 um). Flat timing of run flat-timing-1 reads
       setup at SS of -56.6, -66.4, -21.2 and -37.3 ps into slices 0, 1, 6 and 7, 76 failing
       slice endpoints. On slice 1 the top's part is 597 ps against its 535 ps budget.
     - high
     - A copy of ``bc_data`` and ``bc_last`` for each half of the spine, enabled only by its
       own slices' ``bc_valid``, standing between the west ends of its own slices. Latency,
       the credit loop and the slice ports are unchanged (specification, section "Spine").
     - every ``test=`` run of the cluster testbench with its coverage and mutants; flat timing
       of run flat-timing-2 on cluster-route-4: setup through every copy's broadcast pins +159.1
       to +238.4 ps at SS
   * - L2
     - The end zones' strap keep-outs cut every row into slots of 1.7 um, which fill leaves open,
       so 2,251 n-wells between two keep-outs reach no tap (lvs of run cluster-route-6).
     - high
     - The routing stage's fill opens the end zones' keep-outs before it places fill.
     - sign-off run cluster-signoff-9: lvs passes on cluster-route-6's database filled so
   * - L3
     - The slew step split a net whose only load lay within 60 um in every round, nine buffers in
       series behind the crossbar's root gate, 222 ps at SS, after the port groups had their
       chains (run cluster-route-6).
     - high
     - Such a net is no longer split.
     - run cluster-clock-9: mean late arrival 1,206.9 to 1,049.7 ps, setup on the final global
       route -140.0 to -88.4 ps
   * - L4
     - Six clock buffers drove nets that had lost every load in the clock stage (flat timing of
       run project-checks-1).
     - low
     - The ECO stage removes a buffer whose net has no load, the builder's dummy loads kept.
     - flat timing's parasitics item on the next ECO'd cluster (open)

Review of the closure changes
-----------------------------

The broadcast copies, the slice grid, the outlines and the top's clock plan were reviewed from
the requirements and the changed sections of the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The grid plan table is read from the final slice of run slice-route-3 and shows M5 at
       5.4 um and M6 and M7 at 10.8 um, while the specification gives 2.7, 5.4 and 5.4 um. That
       grid read 1.17% and 1.64% at peak against the slice's 0.8%.
     - medium
     - The table is generated again from the final slice built with the new grid.
     - ``make grid-plan`` on the next routed slice and cluster (open)
   * - C2
     - The slice's drop budget counts 30.2 mW in its five macros, where the requirements give
       15.2 mW (four 3.5 mW and one 1.2 mW macros at full rate). The shares are taken of 0.70 V,
       while the targets stand at SS and 0.63 V.
     - low
     - None in the design. Sign-off adds the requirements' macro figures to the macros' own
       Liberty power under the workload, so the load is larger than the requirements' and the
       drop pessimistic. A static drop in percent is nearly the same at 0.63 V, since the load
       current falls with the supply.
     - the slice's sign-off ir check (load printed in its log)
   * - C3
     - The top's M5 straps stop 12 to 20 um short of the spine's ends, where the stream and
       view-port registers stand, so their rails run that far to a strap.
     - medium
     - Open. The drop at both ends is read from the cluster's next sign-off map before any
       change.
     - run cluster-signoff-6 on cluster-route-4: both rails' worst drop lies at a spine end
       (VDD 2.32% at x = 701.9 um, VSS 2.21% at x = 4.7 um, against 1.6%); fixed by the end
       zones of review item D2 (run cluster-grid-1)
   * - C4
     - The broadcast copies' places were worked out on the old slice outline. On the freeze
       outline the slices stand 177.984 um apart, so a copy at x = 465 um lies about 148 um
       from the farthest broadcast pin.
     - medium
     - The floorplan derives each copy's place from the placed slices' broadcast pins and
       prints it, so it follows the outline.
     - the floorplan log of run cluster-clock-7: copies at x = 132.30 and 488.27 um, each at most
       125.7 um from its farthest broadcast pin; flat timing on the next routed cluster (open)
   * - C5
     - The east copy is loaded from the distributor's broadcast register at the west end, about
       465 um away, in one cycle, and its enable drives 257 registers, probably through an
       inferred clock gate whose enable is due ahead of the data.
     - medium
     - Open. The clock stage copies a gate whose enable has under 100 ps of slack onto its
       leaves, next to its registers.
     - setup of both paths at SS on the next placed cluster (open)
   * - C6
     - Where the return and credit registers of the west slices stand is not stated: returns of
       slices 0 and 1 run 450 to 600 um to the crossbar at the east end.
     - question
     - The returns are timed as slice outputs against the 535 ps budget at the top and in
       flat timing. No register is added.
     - flat timing on the next routed cluster (open)

Review of the spine ends, scan pins and slice views
---------------------------------------------------

The grid at the spine ends, the scan pins of slices 4 to 7 on the east edge and the slice view's
clock edge were reviewed from the requirements and the changed sections alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The integration notes describe the new grid while their supply and drop figures come from
       the routed cluster of the old grid.
     - medium
     - The figures are taken again from the first routed cluster with the new grid.
     - sign-off of the next routed cluster (open)
   * - D2
     - The drop at the ends was judged on a placed cluster, while its cause, the clock root
       buffers, comes with the clock tree.
     - medium
     - The solve of run cluster-grid-1 ran on placement with the builder's tree, whose root
       buffers held the hot spots. The text now says so.
     - sign-off ir on the next routed cluster, at both ends and at the pins of slices 0, 1, 6
       and 7 (open)
   * - D3
     - The second M5 and M7 pair doubles the via stacks down to the rails in the outer 43 um,
       where the pins, stream registers and view-port registers crowd; an earlier stack there
       gave a short on M3.
     - medium
     - None yet. Global route of the placed cluster had no overflow.
     - detailed routing and sign-off routing and lvs of the next routed cluster (open)
   * - D4
     - The grid plan table does not yet give the new pairs' count, width and via arrays.
     - low
     - The table is generated from the final database.
     - ``make grid-plan`` on the next routed cluster (open)
   * - D5
     - The two M9 straps over each end carry no bump and could be read as a feed point. The bump
       map's column phase is fixed by the cluster's outline and orientation.
     - low
     - The integration notes say that those straps only tie M8 together. The cluster stands in R0
       with its bumps at the points listed there.
     - none needed
   * - D6
     - The IR total adds the slice's worst drop to the cluster's worst, which lies at the spine's
       ends where no slice stands.
     - low
     - The total per slice copy is the figure against 3%; the sum with the cluster's worst is
       printed only as an upper bound.
     - ``make ir-maps`` (its report prints both)
   * - D7
     - The scan ports are timed in the functional modes against a nominal tenth of the period,
       although they carry no functional data; slices 2 to 5 still reach their edge over up to
       350 um of spine.
     - medium
     - None. The budget stays, and the pins are placed so that it is met.
     - sign-off slack and ``make flat-timing`` on the next routed cluster (open)
   * - D8
     - The east chains' wires are now a few micrometres long, which raises hold in scan shift at
       FF; the integrator must reach scan on both edges.
     - low
     - Hold repair covers the shift paths, since the flow leaves ``scan_en`` free. The chains of
       each edge are listed in the integration notes.
     - sign-off hold in shift at FF and ``make scan-sim`` on the next routed cluster (open)
   * - D9
     - "Beside their slices" does not hold for slices 4 and 5, about 180 um from the east edge.
     - low
     - The text now says "the edge nearer those slices".
     - none needed
   * - D10
     - The view's hold assumes at most 60 ps of clock slew at each slice pin; more would make it
       optimistic.
     - medium
     - Each slice pin has a clock buffer of its own beside it (clock stage), and the slew is
       lower at FF, where hold binds.
     - the global-routing stage of run cluster-route-5 on placement estimates: 13.6 ps at FF,
       16.8 at TT and 23.3 at SS at all eight slice pins; extracted figures on its routed
       database (open)
   * - D11
     - No run yet shows the new view's hold against what the slice needs at its pins.
     - medium
     - None in the design.
     - ``make flat-timing`` on the next routed cluster (open)
   * - D12
     - The clock-to-output arcs assume an ideal clock edge, so the slices' outputs read early at
       the top, and the 0.85 early derate for the slice returns was measured on slice-route-3.
     - medium
     - None yet.
     - ``make flat-timing`` on the next routed cluster; the ratio measured again on slice-route-6
       (open)

Review of the end-zone keep-outs
--------------------------------

The end zones' strap keep-outs, the stack-free edge strips and the test control tree buffers'
moves were reviewed from the requirements and the changed power grid section alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The M1 rails run the whole row, so the outermost pair's stacks also fed the first cells
       inside the edge keep-out (2.7 to 4.05 um in the west, 701.6 to 702.5 um in the east),
       which now draw from one side only; the earlier worst drops lay at x = 4.70 and 701.95 um.
     - high
     - The stacks come back.
     - sign-off ir of run cluster-route-6 (cluster-signoff-8): VDD at the west end 1.67% at
       ``clkbuf_0_port_group_west_1`` (x = 3.29 um), against 0.57% in run cluster-route-5
   * - E2
     - Each edge strip holds one pair, not five, and none of the 19 markers of run
       cluster-route-5 lay in a strip: all stood at straps with cells under or beside them.
     - medium
     - The stacks come back (E1), and the comment with them.
     - floorplan log of run cluster-route-6
   * - E3
     - Two keep-outs of one pair merge into 0.97 um, leaving slots of 1.73 um, or 1.62 um beside
       a moved tap, narrower than CKINVDCx20 (2.05 um) and a tap plus SDFHx4.
     - medium
     - None unless legalization moves such cells far; the clock stage's displacement report shows
       it.
     - check_placement and the displacement of the clock stage of run cluster-route-6
   * - E4
     - The held register blocks are sized from area alone, so at the ends they take more rows
       than planned and their centre moves off the pins.
     - medium
     - None yet: the view ports took 87 rows against 81 without the keep-outs.
     - port budgets and port register spread on run cluster-route-6 (open)
   * - E5
     - Later legalization and repair may move a test control tree buffer back under a strap
       outside the end zones.
     - low
     - The clock stage holds each tree buffer FIRM on a site clear of the straps through its
       legalizations, and counts them after the last one.
     - run cluster-route-6: no router marker. Run cluster-clock-9: 33 of the 1,092 tree buffers
       overlap a strap or come within 0.1 um of one in the clock stage's own database, after its
       legalization; its 2 router markers are not at moved buffers: they stand between VSS and
       the scan enable wires of two triangle registers (SDFHx1 at x = 519.64 um) under the VSS
       strap at 519.86 um, whose tree buffers stand clear of it at 518.6 um. Run
       cluster-clock-11: none of 1,092 on a strap after the clock stage, against 37 in run
       cluster-clock-10, not routed (open)
   * - E6
     - Moved taps stretch the tap distance beyond 25 um by up to 1 um.
     - low
     - None: the kit's latch-up rule allows 30 um.
     - drc on the next signed-off cluster (open)
   * - E7
     - The grid plan tables come from run cluster-route-3, before the end zones.
     - low
     - The tables are generated again from the release build.
     - ``make grid-plan`` on runs slice-route-6 and cluster-route-6, whose tables the
       specification now includes; again on the release build (open)
   * - E8
     - The keep-outs are 0.108 to 0.154 um wider than the straps once rounded to sites, and take
       about a third of the zones' width, not of their rows.
     - low
     - The specification gives the rounded figures.
     - floorplan log

Review of the clock plan of runs cluster-clock-10 and cluster-clock-11
----------------------------------------------------------------------

The changed clock tree section (split port groups, late register stages, BUFx12f chains, second
port group balance, spread clock driver clumps and held test control buffers) was reviewed from
the requirements and that section alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The clump move, the slew step after it and the test control buffers' hold come after the
       last port group balance and the last slice chain step, and nothing is measured after them.
       That slew step can upsize or split any clock net, as the earlier one split the chain nets
       of group west_1 and left it 42 to 47 ps late (run cluster-clock-9). A group can therefore
       leave the stage more than 5 ps off the mean, with 46.9 ps of port register skew as the
       whole limit, and the slice pins more than 10 ps off their target.
     - high
     - Measure every group's mean at SS and FF, the enable flop and the slice pins after the last
       slew step, and balance them again or stop the stage. In the cluster's clock tree script
       the last balance and the port register report come before the clump spread and its slew
       step.
     - sign-off skew at the port registers and the clock stage's final report on run
       cluster-route-8 (open)
   * - G2
     - The register tree stages are decided before the port group chains, the enable flop's
       chain, the second slew step and the clump move, and the plan gives one case in which a
       slew step raised the mean by about 77 ps. Stages added at that point can outlive their
       shortfall, as two did in run cluster-clock-9. If instead the last slice chain step
       reaches one stage with the slices still more than 10 ps late, the plan gives no action.
     - medium
     - Decide the register stages in the last slice chain step, allowing it to remove them as
       well as add them, and stop the stage when the slices end more than 10 ps from their
       target. At present the last slice chain step prints the error and goes on.
     - none: run cluster-clock-10 needed no stage, so no run has taken this branch (open)
   * - G3
     - The section reads as if a chain's cell were chosen once, from its first stage spacing. A
       BUFx4f chain set at four stages 60 um apart and trimmed to two would stand 120 um apart,
       beyond the 91 um at which BUFx4f stages missed the slew limit (run cluster-clock-9). The
       clock stage checks the spacing whenever it builds a chain again (``build_chain`` in the
       cluster's clock tree script), so the case arises only in the text.
     - low
     - The specification says that the spacing is checked at every change of stage count.
     - none needed
   * - G4
     - The 10 ps left for extraction under the 60 ps slew limit at TT was measured on the nets
       of run cluster-clock-8. BUFx12f chain stages now drive spans of more than 60 um, which
       are timed as M5 wire, while the router lays about half of the spine's long wires on M2
       and M3, where they are slower than that estimate.
     - medium
     - Keep the clock nets on M5 and M6 in routing, or hold the chain spans to a figure checked
       on extracted parasitics.
     - sign-off slew at TT on the chain nets of run cluster-route-8 (open)
   * - G5
     - The enable flop's chain is set before the second slew step and the second port group
       balance, both of which move the mean, and it is not set again. Off the mean the flop has
       failed hold on its scan input when late (run cluster-clock-2) and setup when early (run
       cluster-clock-3).
     - medium
     - Set the enable flop's chain again together with the port groups, after the second slew
       step.
     - sign-off setup and hold at SS and FF on ``u_xbar.gate_enable`` in run cluster-route-8
       (open)
   * - G6
     - The clumps are spread once, before the last slew step. That step can raise a driver to
       BUFx16f or BUFx24 or add a BUFx12f beside a load, so a new clump can form within 3 um of
       a spread one and stay there.
     - medium
     - Spread the clumps after the last slew step, and count clock drivers within 3 um of a
       BUFx16f or larger one in the stage's final report.
     - psm of run cluster-clock-11 shows the crossbar roots after the move; sign-off ir on run
       cluster-route-8 (open)
   * - G7
     - The grid is laid around the clump's centre without regard to what stands there. For four
       drivers centred near x = 3.29 um, where ``clkbuf_0_port_group_west_1`` stood (E1), the
       west column falls at x = 0.59 um, inside the 2.7 um edge keep-out. The plan does not say
       where such a driver goes. The stage moves it to the nearest free site within eight rows
       and 100 sites, which can be the rail or column of another driver of the clump, and
       reports only a driver left with no site at all.
     - medium
     - Shift the whole grid onto free sites before placing it, and report every driver that
       does not stand on a rail pair of its own.
     - the clock stage's clump lines and psm at the spread clumps of run cluster-route-8 (open)
   * - G8
     - The plan does not say along which axis an empty band is found. A band between two blocks
       stacked in y along the east edge is missed by a split on x alone. A split can also leave
       a group of a few registers, such as the view ports' order and ready registers, whose
       shallow tree is made up by a long cell chain, and the plan itself shows such chains
       coming out early at FF.
     - low
     - State the axis and the measure of a band, and give the group's register count and chain
       length in the stage's report.
     - group means at SS and FF in the clock stage of runs cluster-clock-10 and -11; sign-off
       skew at FF on run cluster-route-8 (open)
   * - G9
     - The tree's structure now turns on four thresholds of placement (a 20 um band, a 60 um
       stage spacing, a 3 um clump and the 10 ps shortfall), so a small placement change alters
       the groups, their names, the chain cells and the register stages. A record or check that
       names a group, such as west_1, then refers to another set of registers.
     - low
     - The clock stage prints each decision with the figure that made it, and records compare
       groups by their registers' location as well as by name.
     - clock stage log of run cluster-route-8 (open)
   * - G10
     - The register tree's mean late arrival moved by 94 ps between runs cluster-clock-9 and
       cluster-clock-10 and still depends on the register stages. Any insertion delay given in
       the integration notes or the cluster's Liberty view from an earlier run is wrong by that
       much.
     - low
     - Take the insertion delay for the integration notes and the Liberty view from the release
       build's database.
     - the hand-off views of the release build (open)
   * - G11
     - The spread drivers and the test control buffers are held only within the clock stage. The
       routing stage repairs twice, adds hold buffers and legalizes after each repair, so either
       can be pushed back into a clump or onto a strap, and the count of buffers on a strap is
       taken before that.
     - low
     - Keep both sets FIRM through the routing stage's legalizations, and count them again on
       the routed database. The clock stage now returns them to PLACED at its end.
     - router markers and sign-off ir of run cluster-route-8 (open)
