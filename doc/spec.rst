Muscovite-MVR specification
===========================

Muscovite-MVR is the multiview attribute replicator of a geometry cluster. It takes meshlets
from the mesh-shader output buffer, stores each one in one of eight slices, and sends each of
up to four views its own compacted copy: only the vertices that the view's surviving
triangles reference, renumbered in ascending order, followed by the renumbered triangles. The
block runs at 1,066 MHz (``clk_geo``, 0.938 ns) in ASAP7, with a 50 MHz IEEE 1149.1 TAP for
memory BIST and status. What is seen at its ports is specified in the Muscovite-MVR interface
document.

Data flow
---------

A meshlet enters on the 256-bit input stream. The distributor checks the header, picks a free
slice and sends it the meshlet on the broadcast bus. A retiming register in each half of the
spine repeats the bus to that half's four slices. The slice writes shared attributes once and
per-view attributes once per view into its SRAMs, and the triangles into its triangle store,
setting a reference mask for each view as the triangles go by. It then emits view 0 to view N-1
in turn: the referenced vertices, one 128-bit vec4 a cycle, on its vertex return, and the
remapped triangles on its triangle return. The crossbar at the east end of the spine takes each
view port's beats from the slice that holds the port's oldest meshlet, so every port sees
meshlets in input order.

.. list-table:: Units
   :header-rows: 1

   * - level
     - unit
     - job
   * - slice
     - ``mvr_unpack``
     - eight-beat input FIFO with credit return, header decode, store write addresses,
       triangle writes two to a word
   * - slice
     - ``mvr_attr_store``
     - two shared and two per-view ``fakeram_256x128`` behind ``mvr_sram_256x128``
   * - slice
     - ``mvr_tri_store``
     - one ``fakeram7_128x64`` behind ``mvr_sram_128x64``
   * - slice
     - ``mvr_compact``
     - reference masks, vertex walk, remap tables, triangle cull and remap
   * - slice
     - ``mvr_assemble``
     - vertex reads, 4:1 read select, return FIFOs and output registers
   * - slice
     - ``mvr_slice_ctrl``
     - slice state, root clock-gate enable, ``st_done``
   * - top
     - ``mvr_distributor``
     - input skid, packet parse and checks, slice choice, credits, broadcast, order pushes
   * - top
     - ``mvr_spine``
     - one retiming stage each way, with a copy of the broadcast data for each half
   * - top
     - ``mvr_xbar``
     - return buffers, order queues, one-cycle grant and select, view-port registers
   * - top
     - ``mvr_config``
     - SLICE_EN and the sticky error status
   * - top
     - ``mvr_bist_ctrl``
     - March C- sequencer for all 40 macros, fail collection
   * - top
     - ``mvr_tap``
     - IEEE 1149.1 controller and data registers
   * - top
     - ``mvr_reset``
     - reset synchronizer and stretcher of the ``clk_geo`` domain

The SRAMs are reached only through their wrappers, the clock gates only through
``mvr_clock_gate`` and every synchronizer through ``mvr_sync``.

Slice
-----

Stores and the bank rule
~~~~~~~~~~~~~~~~~~~~~~~~

Each vertex beat carries two vec4 items. An item is per view if it is a position or a copy of
the VD slot, and shared otherwise. Each store keeps a running item count over the meshlet,
and an item goes to bank ``count[0]`` at word ``count >> 1``. Two items of one beat that go to
the same store therefore land in different banks, so every beat is written in one cycle. The
shared store needs at most 64 x 7 = 448 items (224 words a bank) and the per-view store
64 x 8 = 512 items (256 words a bank, exactly full). The triangle store holds two triangles a
64-bit word, 63 words for 126 triangles, so its upper 64 words are unused by one meshlet.

To read slot s of vertex i in view v, the item number is i x S + r in the shared store, where
S = A - D is the shared slot count and r the rank of s among the shared slots, and i x P + k
in the per-view store, where P = N x (1 + D) and k is v for the position and N + v for the VD
slot.

Compaction
~~~~~~~~~~

As each triangle pair is written, the indices of every triangle that survives in view v set
bits of that view's 64-bit reference mask. A triangle with an index of V or more survives in
no view. After the load, a walker finds the set bits of each view's mask in ascending order
with a 64-bit find-first-set built from eight 8-bit groups, and hands one vertex a cycle to
the assembler. A builder turns each mask into a remap table (64 entries of 6 bits, the
running count of set bits below each index). There are two tables in ping-pong. Views 0 and 1
are built right after the load, and the table of view v + 2 is started only once the last
triangle of view v has been remapped (design review R9), so no table is overwritten while it
is read. The triangle reader reads one pair a cycle and looks up three new indices for each
triangle. Whether a triangle survives is taken from flops set at the load, one bit per
triangle and view (128 by 4), and is not read back from the store, so a memory BIST run that
overwrites the store changes a held meshlet's indices but never its triangle counts or last flags.

Read pipeline and returns
~~~~~~~~~~~~~~~~~~~~~~~~~

Reads are issued only against free entries of the return FIFO, so the macros never return a
word that has nowhere to go.

.. list-table:: Vertex read pipeline (edge E0: the macro samples the read address)
   :header-rows: 1

   * - edge
     - register loaded
   * - E-2
     - issue: item address from the vertex walk
   * - E-1
     - address register, then functional and BIST muxes to the macro pins
   * - E0
     - macro samples the address
   * - E1
     - 4:1 select of the four banks into the read register
   * - E2
     - return FIFO entry
   * - E3
     - ``rv_*`` output register, when the registered ``rv_ready`` permits

A FIFO entry freed by a pop at edge p is counted free at p + 1, reissued in that cycle and
written again at p + 5, so five entries sustain one beat a cycle. Both returns have five
entries (135 bits on the vertex return, 22 bits on the triangle return). Triangles follow the
same pipeline, with the remap lookups between the read register and the FIFO.

Timeline
~~~~~~~~

The timeline of the largest meshlet (V = 64, T = 126, N = 4, A = 7, D = 1), counted from
``bc_wake`` with every ready high, measured in the slice's unit simulation:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - first beat at the slice port
     - 2
   * - load complete (header, decode, 448 vertex beats, 16 triangle beats at four cycles)
     - about 520
   * - first vertex beat of view 0
     - 528
   * - last vertex beat of view 3 (2,048 beats without a gap)
     - 2,575
   * - last triangle of view 3
     - 2,702
   * - ``st_done``
     - 2,703

Each view's triangles overlap the next view's vertices, and view 3's triangles overlap
nothing (design review R8). A slice therefore needs about 2,700 cycles a meshlet, so eight
slices (4,096 cycles a turn at 512 cycles a meshlet) or six (3,072) keep the rate.

Input credit loop
~~~~~~~~~~~~~~~~~

A credit that the distributor spends on a send decision in cycle c is back in time for a
decision in cycle c + 7:

.. list-table::
   :header-rows: 1

   * - cycle
     - where the beat or its credit is
   * - c + 1
     - distributor's broadcast register
   * - c + 2
     - spine retiming register, the copy of the slice's half
   * - c + 3
     - slice boundary register
   * - c + 4
     - input FIFO entry, popped in this cycle
   * - c + 5
     - ``bc_credit`` register of the slice
   * - c + 6
     - spine retiming register on the way back
   * - c + 7
     - credit counter updated, usable by this cycle's decision

Seven credits are in flight at one beat a cycle, so the eight-beat FIFO sustains the rate with
one to spare (design review R1). A slice whose pop is one cycle late still runs at full rate.

The triangle beats are the slow part of the load. Each is written as four pairs, one a cycle,
so once the FIFO has filled, the input takes one beat every four cycles. The FIFO takes the
first eight triangle beats at full rate, and the remaining eight take about 32 cycles. A
largest meshlet therefore occupies the input for about 1 + 448 + 8 + 32 = 489 cycles, below
the 512 cycles that the output needs. Run cluster-synth-1 gives the occupancy that the sustained
bench run measures.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

All of the slice's logic except its reset, wake and enable flops runs behind one root clock
gate. The enable flop sits beside the gate on the ungated branch and holds the gate open
during reset, from ``bc_wake`` until the meshlet is taken, and while a meshlet is held. Its
test enable is ``test_mode``, so the gate is open in scan and BIST. The slice's reset is
synchronous and is registered once at its boundary.

Top
---

Distributor
~~~~~~~~~~~

The input passes a two-entry skid, so ``in_ready`` comes from a flop. The packet state
machine checks every header field, computes the length L, and either sends a legal meshlet to
a slice, writes a configuration register, or discards the packet. A slice is marked busy when
it is assigned and free again only once its ``st_done`` pulse has arrived and both of its return
buffers at the crossbar are empty. So a free flag that is still in flight cannot give one slice
two meshlets (second review S2), and a new meshlet's beats never queue behind an earlier one's
for a stopped port. Before it assigns a meshlet, the distributor also waits until every order
queue that the meshlet needs has room (second review S1). It raises ``bc_wake`` two cycles
before the first beat.

Spine
~~~~~

The spine retimes every signal between the distributor and the slices once in each direction.
Each slice's ``bc_valid``, ``bc_wake``, ``bc_credit`` and ``st_done`` have their own register.
The broadcast data and ``bc_last`` have two copies, one feeding slices 0 to 3 in the west half
and one feeding slices 4 to 7 in the east half (``NUM_SLICES`` / 2 to a half). A copy loads only
in a cycle in which the distributor sends a beat to one of its own slices.

The slices take the broadcast near their west ends (Muscovite-MVR integration notes, section
"Outline and slices"). A single copy at the spine centre is too far from the end slices and fails
setup into them (runs flat-timing-1 and cluster-synth-1). No single place serves both ends, so each
copy must stand between the west ends of its own slices, midway between the broadcast pins of its
two columns. The floorplan of the freeze outline puts them at x = 132.3 and 488.3 um (floorplan of
run cluster-clock-7), and no slice is then fed from more than about 130 um. The distributor's bus
runs from the west end to the east copy, a path inside the top with a whole period to cross about
490 um.

Since a copy serves four slices, a slice sees another slice's beat, or an older one, on
``bc_data`` and ``bc_last`` whenever its own ``bc_valid`` is low, and must ignore them then
(Muscovite-MVR interface, section "Slice interface"). Synthesis would merge two copies with the
same enable, and the separate enables keep them apart.

Crossbar
~~~~~~~~

Each slice channel returns into a buffer at the crossbar with four places, written directly
from the slice port. Ready high in cycle x lets the slice present a beat in x + 2, which sits in
a place from x + 3 and can leave then. The place that it frees shows in the ready register in
x + 4, so the loop is four cycles and four places keep one beat a cycle flowing. Ready is
granted while the beats held after this cycle's pop, plus the permits of the last three
cycles, are at most three. A three-beat skid would give only three quarters of the rate.

Each port has an order queue of eight entries holding the slice of every meshlet that uses the
port, in input order. The vertex channel reads it through its own pointer. An entry stays
until the port's triangle channel has retired its meshlet, and the triangle channel may serve
an entry only once the vertex channel has retired it (design review R3). The heads of both
channels are kept decoded in flops, so the 8-way grant and the select of each port start from
registers and close in one cycle (the requirements' fixed latencies). Each count of the queue
(entries, pending and retired) has its next value and flags formed from its register for every
case, so the late push, advance and retire signals only select among them. With the retired count
added and compared after them, setup failed at SS (sign-off run cluster-signoff-10 on run
cluster-route-7). The port registers have a two-entry skid, so ``vp*_ready`` only feeds flops.
The skid's spare register loads on every accepted beat, since it is read only while it holds a
beat, which keeps ``vp*_ready`` off its enable. That enable had failed setup at SS in the same run.
Synthesis keeps the output skids' spare registers ungated, as it does the registers whose enables
come from the ports, because they are port registers that the clock plan balances ungated with their
port groups.

Eight entries suffice for the rate. With the largest meshlets a queue fills only when every
slice holds a meshlet for its port, and the distributor stalls before it assigns a meshlet
whose queue is full. In the bench's order case (one-vertex meshlets with ``vp0_tri_ready``
held low) the queue reaches eight and the input stalls, with nothing lost (second review S1).

Latency
~~~~~~~

.. list-table:: SRAM read to view port, without contention
   :header-rows: 1

   * - edge
     - register loaded
   * - E0
     - the macro samples the read address
   * - E1
     - slice read register (4:1 bank select)
   * - E2
     - slice return FIFO
   * - E3
     - slice ``rv_*`` output register
   * - E4
     - crossbar return-buffer place, with its registered head tag
   * - E5
     - view-port register, after the grant and select from registers in one cycle

The beat is visible at ``vp<v>_vtx_*`` after E5, five cycles after the read, against the
limit of seven (the requirements' fixed latencies). The crossbar's assertions
``vertex_latency`` and ``triangle_latency`` check in every bench run that an uncontended beat at a
slice port reaches its view port two edges later with the same data. The triangle path has the
same depth.

Configuration, BIST and TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers sit beside the distributor, which applies a write before it takes
the next packet. The BIST controller steps March C- over all 40 macros at once, one operation a
cycle on a registered bus to all slices, waits eight cycles for the last compares to reach the
fail flags, and then raises done. The TAP's controller, instruction register and data
registers are cleared asynchronously by ``trst_n`` and stay out of the scan chains (section
"Test"). Start, busy, done and the error bits cross between ``tck`` and ``clk_geo`` through
two-flop synchronizers. The fail flags are static while the synchronized done is set and are
captured only then.

Reset
~~~~~

``rst_n`` is synchronized and then held for 16 more cycles, so the root gates, which open
only once the internal reset reaches their enable flops, still clock every register behind
them with reset asserted (second review S3). The synchronizer output, asserted
asynchronously, also forces ``in_ready`` and every ``vp*_valid`` low, so no transfer completes
at an edge that the fall of ``rst_n`` precedes by at least 968 ps (design review R5). Every
other register has a synchronous reset.

Size
----

.. list-table:: First synthesis of each level
   :header-rows: 1

   * - level
     - cells
     - without buffers and ties
     - flops
     - clock gates
     - cell area (um2)
   * - ``mvr_slice``
     - 22,412
     - 21,053
     - 5,242
     - 158
     - 3,139
   * - top's own logic
     - about 28,000
     - not counted
     - 8,795
     - 109
     - not counted
   * - cluster, eight slices
     - about 207,000
     -
     - 50,731
     -
     -

The slice is close to the requirements' estimate of 23,000 cells. Its input FIFO alone holds
2,056 flops, the remap tables 768 and the return FIFOs 785. The top is well above the
estimate of 16,000 cells. Its return buffers need four places for the four-cycle ready loop
(5,776 flops in all) and its port registers a two-entry skid (1,344 flops), and ASAP7's
allowed cells have no multiplexer and only inverted-output flops, which adds gates to every
buffer. Eight slices give the cluster about 207,000 cells, the nearest of the allowed six or
eight slices to the requirements' 200,000, so ``NUM_SLICES`` stays at 8. Six slices would
give about 163,000.

The second copy of the broadcast data (section "Spine") came after the first synthesis. Run
cluster-synth-1 gives its cost.

Floorplan
---------

Slice
~~~~~

The slice outline is frozen on the routed slice. The floorplan script derives two figures and
prints both. From the netlist, the scan-swapped cells (3,522 um2) and the five macros (5,979 um2)
over 52% utilization, less the share that taps take, give a core of 158.00 x 116.64 um. The
routed slice of run slice-route-2 holds 4,272 um2 of cells, taps, hold and repair buffers
included, which is 21% more than the netlist, because timing repair, the clock tree and hold
repair add their cells after the floorplan. Sized from the netlist, that slice came out at 55.6%.
The outline is therefore taken from the routed figure. 4,272 um2 of cells and the macros over
52% need a core of 19,714 um2, which in the plan's 155:116 aspect, with the height a multiple
of 2.16 um (the common pitch of rows and M4 tracks) and the width rounded up to the site, is
163.03 x 120.96 um. With a 2.16 um margin the slice is 167.35 x 125.28 um (20,966 um2, the
specification's die area goal). Utilization counts cells, taps and macros over the core, so the
placed slice reads 49.5% and the routed one about 52%.

The spine edge is north in the unmirrored slice. The SRAMs stand on the south edge, the
outer edge of the cluster. The four attribute banks form two facing pairs: in each pair the
west bank is mirrored (MY) so that the pin edges of the two banks face across a 10.82 um
channel, and the backs of the two pairs abut. The triangle store stands east of them, mirrored,
with its pins towards the logic. Every macro keeps a 2 um keep-out from the rows.

All 467 signal pins lie on the north edge on M5: the broadcast inputs (260 pins at 0.288 um)
at the west end, where the distributor is, ``clk_geo``, ``rst_n`` and the test and status pins
(32 pins) at the centre, and the returns (175 pins at 0.432 um) at the east end, towards the
crossbar. Signals route on M1 to M6.

Cluster
~~~~~~~

The cluster is a 2:1 rectangle with the slices in two rows of four facing the spine. Even
slices take the bottom row as drawn and odd ones the top row mirrored (MX), so every slice's
pins lie on the spine edge. Slice origins sit on a 1.728 um grid, the least common multiple of
the site width and the M1, M3, M5 and M7 pitches, so every slice pin lands on a track of the
top, and the channels between slices are 10.638 um, within the 12 um limit.

The spine is sized from its wires. Every net that reaches a slice runs east-west in the spine:
the broadcast once per half (section "Spine") and each slice's own signals once per slice,
1,810 wires at the crossbar's west edge, where every return has arrived and the east copy of the
broadcast still runs on to the eastern slices. West of the east copy the distributor's bus runs
beside a copy, 514 wires, where the returns of at most six slices have joined, so the count stays
below the crossbar's. M2, M4 and M6 give 64.2 tracks a micron, of which only 30% are counted on,
since the spine's own logic, the turns down to the slice pins and the supply vias take the rest.
That needs 93.9 um. The height is the larger of two slices plus that spine and half the row of
slices with one 1.728 um step at each end, rounded up to whole pairs of rows (0.54 um), and the
width is twice the height, which keeps it on the 0.054 um site grid. The top's logic lies in the
spine only: the distributor at the west end by the input pins, the crossbar at the east end by the
view-port pins, the BIST controller, TAP and configuration in the middle, and a copy of the
broadcast in each half.

At the slice's freeze outline of 167.35 x 125.28 um the same steps give slice origins 177.984 um
apart (channels of 10.638 um), a row of 701.30 um and a die of 705.24 x 352.62 um (248,682 um2)
with a spine of 102.06 um. That is within the goal of 248,756 um2. The freeze figure of 705.35 x
352.67 um is slightly larger because it halves the row's width with its margins and does not round
to the row and site grids. The outline stays within the goal as long as the spine needs no more
than 102.06 um, that is up to 1,966 spine wires.

The input stream enters on the west edge and the four view ports leave on the east edge.
``clk_geo`` enters at the middle of the west end, where the clock trunk starts, and the TAP and
the top's own scan pins take the rest of the west edge. ``rst_n`` enters the north edge in the
channel between the two middle slice columns, near the reset synchronizer at the middle of the
spine, since its forcing of ``in_ready`` and the view ports' valids must reach both ends within
518 ps at SS. Each slice's scan chains (chains 4s to 4s+3 of slice s) leave on the cluster edge nearer the slice's own scan
pins: slices 0 to 3 (chains 0 to 15) on the west edge and slices 4 to 7 (chains 16 to 31) on the
east edge. All on the west edge, slice 7's ``scan_out[0]`` crossed 540 um of the spine and
missed setup by 98.6 ps in the functional mode (run cluster-signoff-6). Pins on one layer stand at
least four tracks apart (0.192 um on M4), ``clk_geo`` included. The top routes
signals on M1 to M7. M8 and M9 carry power only.

No cell is placed within 0.5 um of the outermost M5 strap pair at either end of the spine
(3.24 um from the edge in the floorplan of commit d5558a2 on the present slice). There the
pairs' via stacks down to the rails stand next to the pins, and the input and hold buffers that
had filled those rows left the router a short on M3 at the west edge (run cluster-route-3). The
strip is left to the pins' wires, and the held stream and view-port registers start one site
further in.

Clocking
--------

``clk_geo`` runs from its pin on the west edge as a trunk of three repeaters to the spine
centre. There it splits into the slice tree, which clocks the eight slice pins, and the register
tree, which clocks the top's registers. Port budgets count from the mean clock arrival of
the top's registers, so insertion delay cancels, and the registers of ``in_*`` at the west end
and of ``vp*`` at the east end must lie within 47 ps (5% of the period) of that mean at every
corner and in every mode (design review R10). The same holds for the slice's port registers
against the slice's own mean. ``tck`` is a separate domain, asynchronous to ``clk_geo``, whose
crossings are described in section "Configuration, BIST and TAP".

Clock gates
~~~~~~~~~~~

Each slice and the crossbar has a root clock gate behind ``mvr_clock_gate``, whose enable comes
from a flop beside it on the ungated branch. Synthesis infers a further gate for every group of
four or more registers with a common enable (157 in each slice). A register whose enable an input
port drives through logic alone keeps its own enable, because a gate's enable is due ahead of the
gate's early clock, which the port's budget does not allow for. The root gates take ``test_mode``
as their test enable, so they are open in scan and BIST. The inferred gates take ``scan_en``, so
they are open in scan shift and follow their enables in BIST and scan capture, because the
registers behind them have lost their own enables.

The idle limit stops the clocks near the roots, so each root gate's enable must reach its gate
within one clock period. A slice gate is open from ``bc_wake`` until ``st_done``. The crossbar
gate is open while any meshlet is outstanding or any port register holds a beat.

.. list-table:: Registers of ``clk_geo`` in the top, by gate (synthesis of commit 4bd822f)
   :header-rows: 1

   * - group
     - registers
     - gate
   * - input skid and distributor registers with port enables, configuration, BIST
       controller, reset synchronizers, crossbar gate enable and ``push_valid``
     - 713
     - none
   * - broadcast, order entries, BIST address and result, configuration address
     - 622
     - 8 inferred gates on the ungated tree
   * - crossbar registers without a shared enable, the view-port registers among them
     - 1,732
     - crossbar root gate ``u_xbar.u_gate``
   * - crossbar return buffers and order queues
     - 5,088
     - 80 inferred gates behind the crossbar root gate

The TAP's 74 registers run on ``tck``, 46 of them behind two inferred gates.

Slice timing view
~~~~~~~~~~~~~~~~~

The top times each slice by the slice's Liberty view, so the view must hold what the slice's own
timing assumes at its pins. The model that ``write_timing_model`` gives is nominal, because it
sets the derates aside, and is timed from an ideal edge at each input. It also has one
clock-to-output delay for each output, the latest, which the top then uses for hold too. With
that model, flat timing fails paths that neither level sees, such as slice 7's ``scan_in[1]``
behind unrepeated spine wire (run flat-timing-1).

The view is therefore written with every data input at a 150 ps edge, and its setup and hold
values are replaced by derated ones. Setup is taken at that edge and an ideal clock edge, hold at
an ideal data edge and the 60 ps clock slew that the top may deliver at the slice's clock pin. The
clock edge moves the slice's capture latency, so hold taken at an ideal clock edge is too small at
FF (runs flat-timing-2 and slice-route-6). Each input pin also takes 150 ps as its transition
limit, so the top's own checks and repair hold the spine's wires to it.

The clock-to-output arcs still give the latest arrival. Across all outputs the earliest derated
arrival is 0.86 of the view's delay at SS and 0.89 at FF (slice of run slice-route-3), so the
top's constraints derate the slices' early delays to 0.85 in place of 0.95. Hold from the slice
returns into the crossbar is then judged at the top, and flat timing (``make flat-timing``)
checks it.

Tree
~~~~

The clock stage builds the tree to late arrivals at SS, that is, to sign-off's mean times the late
derate of 1.05.

Before the builder runs, the port registers within a quarter of the die's width of either end are
split by location into groups of at most 160, and a group is split again across any empty band
wider than 20 um, half the builder's leaf diameter. Each group gets a root buffer at its centre. The
west groups (the input skid and the stream registers, all ungated) hang on ``clk_geo``, and the east
groups (the view-port registers) below the crossbar root gate, so that they stay gated. A single
tree over all view-port registers spreads too far, since the builder reaches the inner ones through
a repeater (run cluster-clock-3). The view ports' order and ready registers stand about 45 um west
of the other view-port registers. In one group with them, they were clocked from small leaves that
the slew step left one stage short of the full ones, and the group spread 86 ps at SS (run
cluster-clock-9).

The builder then roots the tree at the spine centre, buffers the trunk from the west pin, gives each
port group a balanced tree below its root buffer, and drives every leaf of at most 20 sinks within
40 um with a BUFx12f alone, as in the slice. Given the BUFx8 as well, it builds long leaves whose
slew is far over the limit (run cluster-clock-3).

The builder balances the gated branches against the ungated ones with chains of delay buffers and
overshoots. The flow therefore takes stages out of each chain, or adds up to eight, until the
registers below it come out at the median of all registers on ``clk_geo``.

The slice pins get a tree of their own, symmetric over the 4 x 2 array: a root at the centre of the
pins, a buffer for each half of the spine, and a BUFx16f for each column that drives a BUFx16f
beside each of the two slice pins facing each other across the spine. One chain of BUFx12f stages
from the nearest trunk tap that is early enough sets their common arrival, the top's late mean less
1.05 times the slice's lead. The lead is the midpoint of the earliest and latest clock tree path in
the slice's view (run c3), so that both levels count from one edge. Where no trunk tap is early
enough, the chain is hung as early as the trunk allows and the slices stay late for the moment.

An inferred gate near the root samples its enable a whole tree's insertion ahead of the registers
that launch that enable (run cluster-clock-2). Every inferred gate whose enable has less than
100 ps of setup slack on the built tree, or that drives registers itself, is therefore copied onto
each leaf below it. The leaf's loads are split by location into groups of at most eight, each
behind an ICGx4 copy of the gate at the group's centre, the leaf's buffer drives the copies, and
the buffers above the leaves then run ungated. One copy in the place of a whole
leaf drives its far loads too slowly (run cluster-clock-3). The root gates keep their place, since
the idle limit needs them near the roots.

Every clock net whose loads then see more than 50 ps at SS takes the next stronger driver of its
kind, from ICGx1 up to ICGx5 and from BUFx2 up to BUFx24, for at most six rounds. A buffer whose
loads lie more than 60 um away, or a net still slow on the strongest buffer, has its loads split by
location into groups of at most eight (halves at least for far loads), each behind a BUFx12f at the
group's centre or, for a far group, halfway to it. A net whose only load lies within 60 um is not
split: its wire stays on the driver's net whatever the split, and each round had put one more buffer
beside the load, nine in series behind the crossbar's root gate (run cluster-route-6). A gate copy
still slow on ICGx5 becomes two copies side by side. The builder's dummy loads that legalization
left more than 20 um from their driver are removed. Sign-off's limit is 60 ps at TT, and slews that
the wire sets are nearly the same at TT as at SS, so 50 ps at SS leaves 10 ps for extraction (run
cluster-clock-8). This step runs again once the port groups and the enable flop below have their
chains.

The gate copies and the stronger drivers move the branches under the builder's delay chains, so the
chains are trimmed to the median a second time. Without it, the gated leaves stand far ahead of the
ungated register tree and hold fails on the scan paths between them (run cluster-clock-6).

The gate copies and the slew step raise the registers' mean, by about 77 ps at SS in run
cluster-clock-9, so the slice chain is set again at this point. Only if it is down to one stage and
the slices are still more than 10 ps late is the whole register tree delayed, by BUFx4f stages at the
end of the trunk, with the slice chain left ahead of them. Delayed before the gates moved, for a
shortfall of 19.1 ps, two such stages stayed on every register although the mean then rose past the
shortfall (run cluster-clock-9). On the same placement, without them, no stage was needed and the
registers' mean late arrival at SS came out 94 ps earlier (run cluster-clock-10).

Each port group's root buffer is then hung on the latest free tap of its own branch, the ungated
tree or the tree below the crossbar gate, through a chain of BUFx4f delay stages (about 20 ps each
at SS). A chain whose stages would stand more than 60 um apart takes BUFx12f stages, and keeps them
through later changes, so that its delay grows with its stage count. Four BUFx4f stages 91 um apart
were over the slew limit, and the slew step split each of their nets, which left group west_1
42 to 47 ps late (run cluster-clock-9). The chain gains or loses stages until the group's mean lies within 5 ps of the mean of all
registers at SS, and the targets are taken once more after every chain is set. Each chain then
takes the stage count that makes the larger of its group's errors at SS and FF least, in
sign-off's own measure of the mean. Set at SS alone, the west groups come out early at FF (run
cluster-clock-3), because their path from the west pin is nearly all cells, which speed up more
from SS to FF than the wires in the mean's paths. Since each group's tree is the builder's own,
it scales over the corners as the rest of the tree does.

The crossbar gate's enable flop (``u_xbar.gate_enable``) is hung on a chain of its own to the mean.
Left to the builder, it is clustered with distant registers and clocked late, which breaks hold on
its scan input (run cluster-clock-2). On the gate's own clock net it stands far ahead of the mean
and misses setup (run cluster-clock-3). The slew step then runs again, and the port groups are balanced
at SS and FF once more, since that step can move them. Last, the slice chain is set again, since the
port groups' stages load the trunk under it, until the slice pins lie within 10 ps of their target.

Once the tree is legalized, the clock drivers that stand within 3 um of a BUFx16f or larger one are
set apart on a grid around their centre, 5.4 um in x and 1.08 um in y, so that each draws its current
from a rail segment of its own, and the legalizer runs again around them. The builder roots the four
gated nets of a gate group at one point, and four BUFx24 roots stacked in one column read 11.97 mV of
VDD drop on their two rails, against about 4 mV on the next rail (run cluster-signoff-8). The slew step
runs once more after the move, and the test control tree buffers are held clear of the M5 straps in
the same way.

The move and that slew step raised the registers' mean by 32 ps at SS, and left 12 of the 13 port
groups more than 5 ps off the mean, the slices 12.6 ps early and the enable flop 45 ps early at FF
(run cluster-route-8). The tree is therefore balanced once more after them. First, where most
registers of one of the builder's trees stand behind a split of the slew step, its other leaves are
split too, since a leaf left out is a stage early. ``bc_west_last`` stood at -73.9 ps from the mean
for that reason, on one of four such leaves of the ``bc_west`` registers' gate. The builder's chains
are then trimmed to the median a third time. After that, in at most three rounds:

- port registers off the groups (behind inferred gates, such as the crossbar's vertex registers on
  gate copies) that stand more than a stage early are moved behind delay stages of their own on
  their leaf,
- each port group and the enable flop take the stage count that makes the larger of their errors at
  SS and FF least, and the slice chain is set again,
- the slew step and legalization run, and the stage prints each group's error at SS and FF, the
  port registers' range at both corners and the slice pins against their target.

The rounds end when every figure lies within its window or a round changes no chain. A port register
more than 46.9 ps from the mean at SS or FF stops the stage once the tree's database is written,
because repair cannot move it. A group, the enable flop or the slices outside their windows go on,
since a chain stage (about 27 ps at SS for a group, 32 ps for the slices) is coarser than those
windows and than the gap between a group's errors at SS and FF.

After each legalization the flow counts the clock drivers of BUFx12f and up that share a rail with a
BUFx16f or larger clock driver whose centre is less than 3 um away in x, in the same row or the next.
The spread grid's rows stand four apart, so its own pitch is not counted. Such a driver that is not
held moves to the nearest free site clear of those rails. The spread drivers and the test control
buffers leave the clock stage FIRM and stay so through both legalizations of the routing stage, which
counts them again at its end and then returns them to PLACED, since the ECO stage locks every cell
that it does not change.

The clock stage times each step on placement estimates with the clock wires taken as M5, and the
routing stage keeps the clock nets on the same estimates, because these follow sign-off's
extracted clock arrivals closely and a global route does not (runs cluster-clock-5 and
cluster-groute-8). The routing stage repairs once on placement estimates, routes globally, and
repairs again with the data nets on global-route parasitics, since the router lays about half the
spine's long wires on M2 and M3, where they are slower than the estimate. A second global route
then gives the guides of detailed routing.

.. list-table:: Branches of ``clk_geo``
   :header-rows: 1

   * - branch
     - built to
   * - slice pins
     - the top's late mean less 1.05 times the slice's lead, within 10 ps at SS
   * - ungated and gated register branches, gate copies included
     - the median of all registers, by trimming the builder's delay chains
   * - west port groups, on ``clk_geo``
     - the mean within 5 ps at SS, then the least larger error at SS and FF
   * - view-port groups, below the crossbar root gate
     - as the west groups
   * - crossbar gate's enable flop
     - the mean within 5 ps at SS, then the least larger error at SS and FF after the spread
   * - port registers off the groups
     - their leaf, with delay stages of their own where they stand more than a stage early

Runs cluster-clock-7 and cluster-clock-8 give each branch's arrivals and the clock slew on the
built tree.

After the ECO stage, the trim stage times the routed top on its extraction at SS, TT and FF and swaps
cells between threshold flavours, which share outline, pins and wiring, so nothing is placed or routed
again. The routed port groups do not keep the clock stage's balance: port_group_west_2, whose chain is
twelve BUFx4f stages, stood +80 to +85 ps from the mean at SS and +7 to +12 ps at FF on run
cluster-route-9, where the clock stage had read it within 34 ps. A group that stands more than 43 ps
late at SS has its chain stages swapped to SLVT from the root down, about 11 ps at SS and 4 ps at FF
each, until it stands inside, unless a register would then stand more than 43 ps early at a corner. A
late port register off the groups has the leaf drivers above it swapped while they clock few other
registers. The stage then swaps to SLVT the cells and registers of each path that misses setup by less
than 5 ps, where every hold path through the cell keeps 10 ps, and to RVT those of each hold path that
misses, where every setup path keeps 20 ps; a swap that breaks either guard is taken back. XOR2, XNOR2
and HA cells are left alone, since the FF corner's RVT Liberty gives them arcs that the SS Liberty
lacks. After its swaps the stage's own session can read a worst slack far below its path reports, so
the finish stage's new session gives the stage's result.

The timing ECO stage then mends what the trim stage leaves, on the trim stage's extraction at SS, TT
and FF, with every unchanged cell held in place. The buffers on each setup path whose slack at SS is
below 5 ps take the SLVT size, their own or larger, that gives the endpoint the most slack while every
hold path through them keeps 10 ps. A port register that stands more than 43 ps early at SS gets RVT
BUFx2 stages on its clock pin, as many as leave it nearest the mean at its worst corner. The view
ports' ready paths must be slow at FF and fast at SS, and they end at SDFHx1 registers whose RVT setup
time at SS is 41 ps. Each RVT register whose D has less than 20 ps of setup at SS, or misses hold at
FF, takes its SLVT twin, which keeps the outline, pins and wires, where its D gains setup, its hold at
SS and TT stays at 5 ps or where it was, a hold miss at FF loses less than half the setup gained, and
the paths that it starts keep their hold or have the setup room for the hold buffers that restore it.
For each endpoint whose hold slack at FF is below 5 ps, the RVT cells on its worst FF path (not
registers, XOR2, XNOR2 or HA) take their SLVT twins, which give more delay at FF for their delay at
SS, with SLVT BUFx2 buffers on the path after the last of them until hold at SS and TT through them
is back where it was or at 5 ps, and on towards 5 ps of hold at FF while setup at SS has room for
another buffer above its 8 ps guard; the whole
change is taken back unless hold at FF through them gains 1 ps and setup keeps its guard. Each
endpoint whose hold slack is still below 5 ps at a corner then gets SLVT BUFx4f buffers on the input
pin of its hold path with the most setup room, as long as every setup path through the pin keeps 8
ps, and, after a second pass of swaps, in a second round, 12 ps. The new and resized cells are
legalized alone. Their nets, and the signal nets of the cells beside them in their rows, lose their
wires and are routed again, while swapped cells keep theirs; a pin that the router then finds without
an access point has its net unwired too, and the route runs again.

The path ECO stage then mends what the timing ECO stage leaves, planned on its own extraction of the
routed top at SS, TT and FF, since the timing ECO stage plans on the trim stage's parasitics with its
changed nets unwired, and setup at SS read 14.6 ps worse at its finish than in its own session on run
cluster-route-9. The targets are 3 ps of setup and of hold at every corner in the stage's session;
sign-off read setup 2.1 ps and hold 0.4 ps better than that session's extraction of the same layout.
For each endpoint that misses hold at FF and whose hold path has no input with the setup room for the
SLVT BUFx4f buffers that it needs (14.5 ps at SS each), the RVT cells on that path (not registers,
clock gates, XOR2, XNOR2 or HA) take their SLVT twins, less those through which another endpoint then
loses hold at a corner below where it was or 3 ps; the swap is kept where the buffers then needed have
room. Along the worst path of each endpoint that misses setup at SS, each cell that is not SLVT, its
register too, takes its SLVT twin where the endpoint gains 0.5 ps and every other endpoint whose hold
paths run through the cell, or start at the register, keeps its hold, or 3 ps; the endpoint's own hold
keeps its floor too, or stays met while the worse of its setup and its hold grows. These swaps keep
their wires, so everything after them is planned on exact timing, and the cells are laid or taken out
only once all is planned. Hold buffers (BUFx2 to BUFx4f, one load on each side) on a setup miss's
worst path are taken out, the slowest first, while the hold at every corner through each one taken
out, less the delay of all taken out on that path, stays at 3 ps. A register that still misses setup
gets RVT BUFx2 stages on its clock pin (28.5, 19.2 and 13.3 ps at SS, TT and FF each) where the hold at
its D and the setup of the paths that it starts keep 3 ps and a port register stays within 43 ps of
the mean at every corner. Each endpoint whose hold is then below 3 ps at a corner gets as many SLVT
BUFx4f as its worst corner needs on the input pin of its hold path with the most setup room. New cells
are legalized alone; their nets, those that took a removed buffer's loads, the signal nets of the cells
beside the new ones, and those of the pins that the timing ECO stage's router found without an access
point lose their wires and are routed again as in the timing ECO stage. The stage runs in two passes,
the second planned on the first one's routed database and its own extraction, since a hold buffer
laid on one branch can leave the endpoint's other branch worst: on run cluster-route-9 the first pass
met the branch of ``vp3_tri_last`` that it planned on and left the other 2.0 ps short at FF. The
finish stage reads the second pass's database.

Power grid
----------

Bumps stand on a 50 um grid over the cluster, in columns that alternate VDD and VSS. M9 runs
under each bump column as a bundle of 2.0 um straps at 3 um pitch over 44 um, 14 um wider than
the 16 um pad on either side, so that five straps lie under each pad and M8 spreads the current
over at most 28 um to the midpoint between two columns of one net. M8 runs across the whole
cluster as 0.48 um straps at 1.2 um pitch. The slices bring their grid up to M7 straps (0.544 um
at 5.4 um pitch), which the top joins from M8.

The spine's cells hang on M1 rails 0.018 um wide, about 70 ohm/um, so most of the spine's own
drop lies on the rails between a cell and the next M5 strap. M5 picks the rails up every 5.4 um
(0.312 um straps, centred on the die so that the outer ones stand within 4.2 um of the spine's
ends, where the stream registers and the view-port buffers sit). M6 carries a pair every 10.8 um,
which takes about 6% of its tracks and cuts none of the buses, and M7 stands over every M5 strap,
so the current goes straight down from M8. M4 is left free for the buses. Sign-off feeds each
rail at the bumps, at the centre of every M9 strap under a pad (signoff/mvr_cluster.bumps.toml).
Fed so, the routed database of cluster-route-2 with this grid dropped 8.4 mV on VDD and 7.6 mV
on VSS at the sign-off peak of 335.2 mW, against 35.3 mV with the earlier grid of M5 and M7
straps every 10.8 um.

The columns alternate from the west, so each end of the spine lies about 55 um from the nearest
bundle of one net, VSS in the west and VDD in the east, and the clock root buffers and port
registers that crowd the ends pulled that net's current along M8 and along the rails (2.32% on VDD
and 2.21% on VSS at the two ends in run cluster-signoff-6). In the outer 43 um of each end a second
M5 and M7 pair stands midway between the spine's pairs, and the outermost bundle of each end gives
up its two edge-side straps to two straps of the other net. These two straps have no bump of their
own and tie the end's M8 straps together over the die's height. On the placed cluster with the
builder's clock tree this halved the drop at the ends in a scratch solve and left the rest of the
die as it was (run cluster-grid-1). On the routed cluster the ends no longer hold the worst drop
(run cluster-signoff-7).

The doubled straps crowd the end zones' M2 to M4 with via stacks every 2.7 um, and the router left
its last markers on M3 beside them where cells stood under a strap (run cluster-route-5). In the end
zones no cell stands under an M5 strap: each strap has a placement blockage that reaches 0.1 um
beyond each side, rounded out to the site grid (0.108 to 0.154 um), so a pair's two blockages take
0.97 um of every 2.7 um, and a tap that fell under one stands beside it. The rows within 2.7 um of
the die edge hold no cells. Run cluster-route-6 also took the outermost pair's stacks down to the
rails away, since no cell stands under it, but the first cells inside the strip then drew from the
next pair alone, and the west end's drop on VDD rose from 0.57% to 1.67% at a port group's root
buffer (design review E1), so the stacks stay. The test control trees' buffers, which stand at the
centres of their loads, move off the straps for the same reason. The routing stage's fill opens the
end zones' keep-outs first, so that the rows under the straps are filled and their n-wells reach a
tap (design review L2).

Four of the five markers that detailed routing left in runs cluster-route-7 and cluster-route-8
were M3 shorts between a strap's via stack and a scan enable net, at scan flops whose SE pin lay
under the strap. The stack's M3 ends 0.012 um inside the strap and 0.014 um short of the M3 of a
via on the pin's M2, which needs a corner spacing of 0.020 um, so the ECO stage keeps every scan
flop's SE pin 0.008 um clear of the M5 straps. It flips a flop where that clears the pin and
otherwise holds it on the nearest site where the pin is clear, a free one or, in dense register
columns, one from which legalization moves other cells aside.

The IR limit of 3% per rail at 1.25 times peak power is shared between the levels, since
their drops add: 1.0% for the slice and 2.0% for the top, which are 0.8% and 1.6% at the
measured peak. Peak power is built as the requirements define it: the slice's power is taken
over a window of the sustained run in which that slice is expanding, and the top counts all
eight copies at that power (design review R7). SRAM power for IR is 3.5 mW for each 256x128
and 1.2 mW for each 128x64 macro.

Inside the slice, a cell's current runs along its M1 and M2 rails to the nearest M5 strap, up
the via stack (V2 to V4), along M5 to an M6 strap and along M6 to an M7 strap. An SRAM's current
leaves its M4 supply stripes through V4 into the macro grid's M5 straps and then takes the same
path. The M7 straps are the slice's supply pins, and sign-off feeds them over their whole length,
so M7 adds no drop of its own and every M7 strap acts as a feed line. The slice's share is 0.8%
of 0.70 V, 5.6 mV per rail at the peak of 38.3 mW, of which 30.2 mW is in the five macros. Each
path is planned to 4.2 mV and keep the rest as margin for the routed database. The triangle
store's 128x64 macro is the hardest load, since it draws 4.2 mW on a quarter of a bank's area.

The split below is each layer's share of the worst node's drop, found by raising that layer's
resistance by 10% and scaling the change by ten (the shares then add up to the drop). It was
run with OpenROAD's analyze_power_grid at sign-off's layer resistances and sign-off's instance
power of run slice-signoff-7, on the routed database of run slice-route-4, once with its own
grid and once with the grid rebuilt as below (run slice-grid-1). With no resistance raised it
reads the same drop as sign-off. Note that sign-off draws an
SRAM's whole current from the middle of its supply stripes, so the M4 share of a macro is the
run along the stripes from their middle to the nearest strap.

.. list-table:: Drop of the worst nodes by layer, mV
   :header-rows: 1

   * - component
     - budget
     - old grid, triangle store (VSS)
     - old grid, worst cell (VDD)
     - new grid, triangle store (VDD)
     - new grid, worst cell (VSS)
   * - M1 and M2 rails
     - 1.2 (cell)
     - none
     - 3.19
     - none
     - 0.84
   * - V2 and V3 of the stack
     - 0.5 (cell)
     - none
     - 1.07
     - none
     - 0.14
   * - SRAM's M4 supply stripes
     - 0.8 (SRAM)
     - 2.42
     - none
     - 0.79
     - none
   * - V4, SRAM stripes or stack
     - 0.6 (SRAM), 0.3 (cell)
     - 1.25
     - 0.45
     - 0.34
     - 0.06
   * - M5
     - 1.0
     - 2.38
     - 1.46
     - 0.37
     - 0.44
   * - V5
     - 0.4 (SRAM), 0.3 (cell)
     - 1.11
     - 0.06
     - 0.23
     - 0.03
   * - M6
     - 1.0 (SRAM), 0.7 (cell)
     - 3.65
     - 0.20
     - 0.55
     - 0.08
   * - V6
     - 0.4 (SRAM), 0.2 (cell)
     - 0.51
     - 0.06
     - 0.14
     - 0.02
   * - M7
     - 0
     - 0
     - 0
     - 0
     - 0
   * - sum of the shares (drop read)
     - 4.2
     - 11.32 (11.49)
     - 6.49 (6.46)
     - 2.42 (2.47)
     - 1.61 (1.66)

Each component over its share was strengthened as follows.

* The SRAM's M4 stripes and their V4 cuts took 3.7 mV. The macro grid's M5 straps now stand every
  2.7 um, and their offset puts a VSS and a VDD strap either side of the middle of every macro.
* M5 took 4.0 mV at a register by the north edge on VSS, where the last M6 strap stood 7 um
  away, and M6 took 3.7 mV at the triangle store, whose middle lay 4.9 um from the nearest VSS
  strap on M7. M6 and M7 straps now stand every 5.4 um, so no point is more than 2.7 um from either.
* The rails took 3.2 mV at a clock buffer in the channel between the second pair of banks. The
  core's M5 straps now stand every 2.7 um, at an offset that keeps every channel strap clear of
  the macros' keep-out.

.. list-table:: Slice grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - connection
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - V1 along the rails
   * - M5
     - 0.12, pairs 0.072 apart
     - 2.7 (was 5.4)
     - V2 to V4 stack at every rail
   * - M5 over each SRAM
     - 0.12, pairs 0.072 apart
     - 2.7 (was 5.4)
     - V4 at every M4 supply stripe
   * - M6
     - 0.288, pairs 0.096 apart
     - 5.4 (was 10.8)
     - V5 at every M5 strap
   * - M7 (supply pins)
     - 0.544, pairs 0.256 apart
     - 5.4 (was 10.8)
     - V6 arrays at 0.078 um cut pitch

Sign-off's drop check reads 0.35% on each rail with this grid (run slice-grid-1), against
1.17% (VDD) and 1.64% (VSS) with the old one. The straps take about 14% of the M5 and M6 tracks,
where global routing of the slice fills about 8%. At global route the slice does not overflow,
and after repair its setup is within 1 ps of the old grid's on the same placement (runs
slice-groute-1 and slice-groute-2).

The grid plan below is read from the final databases of both levels. Offsets are measured from the
core's lower or left edge to the centre of the first strap, and spacing is the gap between the
facing edges of a VDD strap and the nearest VSS strap.

.. include:: grid_plan.rst

Test
----

Every flop that has no asynchronous reset is a scan flop, swapped in at the floorplan (ASAP7's
scan flops have only an inverted output, so the chains invert). Each slice has four chains,
stitched by location after global placement, of 1,310 to 1,311 flops, running down and back up a
stripe so both ends sit by the north-edge ports. The top has six chains of 1,401 to 1,402 flops,
the second copy of the broadcast included (run cluster-route-5). The TAP's flops and every
synchronizer stay out of the chains. IEEE 1149.1 needs ``trst_n`` to clear the TAP
asynchronously, also with ``tck`` stopped, and ASAP7's scan flops have no asynchronous reset.
The TAP also runs on ``tck``, not on the scan clock.

Memory BIST runs in mode ``bist`` (``test_mode`` at 1), as the Muscovite-MVR interface gives it
in section "Memory BIST".

Verification
------------

The reference model (``model/mvr_model_pkg.sv``) reads an input packet stream and gives each
view port's expected vertex and triangle beats and the expected error status. The
self-checking testbench (``tb/mvr_cluster_tb.sv``) checks every port against it, with the
valid/ready rules, the order rule between the channels of a port, and a watchdog. A run's
``test`` names one test or a comma-separated list, each started from its own power-up, since
sign-off takes at most twelve runs. For a meshlet held in a slice through a BIST run, only the
counts, slots, last flags and order are compared.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - sustained unculled four-view meshlets of random data; prints ``meshlet_cycles``, the
       input occupancy, the window in which slice 0 expands, and an idle window
   * - ``test=random``
     - random shapes, every position of the VD slot, random readies
   * - ``test=cull``
     - one, two and all views fully culled, mixed with unculled meshlets (R3)
   * - ``test=triangles``
     - few vertices with 126 triangles (R9)
   * - ``test=backpressure,port_stall``
     - each view port's readies held or toggled alone; then port 1's readies low from reset
       while port 0 must deliver 25 meshlets, of which only the first uses port 1
   * - ``test=malformed``
     - illegal headers, early and late ``in_last``, bad indices, ERROR_STATUS
   * - ``test=config``
     - SLICE_EN writes including 0x00 and bits at or above ``NUM_SLICES``, ERR_CLEAR (R4)
   * - ``test=reset``
     - ``rst_n`` alone in mid-traffic at several phases, first access after reset (R5)
   * - ``test=tap_reset``
     - ``trst_n`` alone with ``tck`` stopped and in mid-traffic, IDCODE right after (R6), and
       the length of every data register under its instruction, by a pattern shifted through it
   * - ``test=bist,bist_held``
     - memory BIST through the TAP on all 40 macros; then BIST runs over meshlets held in the
       slices (started at a port's first triangle, with a port stopped, late behind a long
       meshlet, in mid-packet), whose triangle counts and last flags must stay right
   * - ``test=bist_fault``
     - one macro faulted in a random slice and position, which BIST must report alone; a second
       after ``rst_n``, which clears the result and starts nothing; then all 40 macros faulted at
       once, and a clean run that clears every flag
   * - ``test=order``
     - traffic in the first cycle after reset, the latency of a one-vertex meshlet, the order
       queue filled on each port with triangles held (S1), and a long meshlet right behind a
       three-beat one that took the last free slice, which must wait for that slice (S2)

Sign-off's mutants of the cluster leave three survivors, each read against the RTL and simulated
with the mutant against the original in every run (run cluster-signoff-6):

.. list-table:: Surviving mutants of the cluster
   :header-rows: 1

   * - mutant
     - why no port sees it
   * - ``u_slice_ctrl`` enters emit one cycle after ``meshlet_start`` without waiting for
       ``loaded`` (``rtl/mvr_slice_ctrl.sv``, line 66)
     - Load and emit look the same from outside, and ``done`` needs ``finished``, which rises
       at least two cycles after ``loaded``. The state differed in 59,392 cycles of the twelve
       runs, ``busy`` and ``done`` never.
   * - the triangle word's ``rt_view``, ``rt_last`` and ``rt_empty`` load on every cycle, not
       only on a pop (``rtl/mvr_assemble.sv``, line 289)
     - They follow the FIFO head while ``rt_valid`` is low and are right in every valid cycle,
       and the crossbar reads them only with ``rt_valid``.
   * - slice 3's root gate enable held at 1 (``rtl/mvr_clock_gate.sv``, line 9)
     - Only clock activity changes: the gated registers are reset or read only with a valid.
       A bench probe on the gate's output caught it, but sign-off's design check forbids a bench
       that reaches inside the design. The idle ratio (``make idle-ratio``) measures what the
       gate saves; it has not been run on this mutant.

The first two are equivalent at the cluster's ports by this reading, not by a proof: sign-off's
prover gave up on them at this size.
