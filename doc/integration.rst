Muscovite-MVR integration notes
===============================

``mvr_cluster`` is one replicator of a geometry cluster, delivered as a hard block with eight
copies of the hardened slice ``mvr_slice`` inside it. It takes the mesh-shader stream on its west
edge and drives the four per-view setup queues from its east edge. Its ports and their behaviour
are specified in the interface document (Muscovite-MVR interface), and its floorplan, clocking and
power grid in the specification (Muscovite-MVR specification).

The cluster's sign-off of record is run cluster-route-9 (commit a5930a7, with the ECO stage of
commit 1d5ac53, the trim stage of commit 28df097, the timing ECO stage of commit d9a969e and the path
ECO stage of commit 765c3c6), built by ``make`` on the slice of run slice-route-8, and its whole
sign-off run cluster-signoff-17 ends SIGNOFF PASS with 29 checks. Flat timing, the IR maps through
both levels, the netlist simulations and the idle ratio were taken on the same layout (runs
flat-timing-9 and project-checks-5). Those layouts were built on another machine than the present
one, where the same slice inputs give another slice layout. The slice as the present flow builds it
is run slice-route-12 (commit b571e6d, sign-off run slice-signoff-17, SIGNOFF PASS with 28 checks),
made by a ``make signoff`` run from a clean checkout of that commit, and the cluster of that run
(cluster-route-11) is not yet built to its end, so no one ``make signoff`` run gives the figures of
both levels. Figures from older runs are marked with their run.

Outline and slices
------------------

The cluster is a 2:1 rectangle of 705.24 x 352.62 um (248,682 um2), its freeze outline as the
cluster floorplan derives it from the slice's outline (floorplan of run cluster-groute-4, commit
25ebcd9). It is delivered in R0 with its origin at the lower left corner, and its core equals its
die. The input stream enters on the west edge and the view ports leave on the east edge. No pins
lie on the north or south edge.

The slice is 167.35 x 125.28 um (run slice-route-6, commit de4ead6). Even slices form the south
row as drawn, and odd slices the north row mirrored about the x axis (MX), so every slice has its
pin edge and its logic on the spine and its SRAMs along the cluster's outer edge. The spine between
the rows runs from y = 125.28 to 227.34 um (102.06 um) and holds all of the top's logic. The
channels between slices are 10.638 um wide and hold no rows.

.. list-table:: Slice placement (lower left corner of the placed slice)
   :header-rows: 1

   * - slices
     - x (um)
     - y (um)
     - orientation
   * - 0, 2, 4, 6
     - 1.728, 179.712, 357.696, 535.680
     - 0
     - R0
   * - 1, 3, 5, 7
     - 1.728, 179.712, 357.696, 535.680
     - 227.340
     - MX

The top routes signals on M1 to M7 and the slices on M1 to M6. M8 and M9 carry the supply grid
over the whole cluster, so no GPU signal routing over the cluster is planned.

Pins
----

Every signal pin but ``rst_n`` stands on the spine's two ends, between y = 127.28 and 225.34 um.
The input stream, ``clk_geo``, the TAP, ``scan_en``, ``test_mode``, the scan chains of slices
0 to 3 (chains 0 to 15) and the top's own chains (32 to 37) enter the west edge. The view ports
and the scan chains of slices 4 to 7 (chains 16 to 31) stand on the east edge, the edge nearer
those slices. ``clk_geo`` sits at the middle of the west edge. ``rst_n`` enters the north edge
on M5 at x = 352.236 um, in the channel between the two middle slice columns, about 130 um from
the reset synchronizer, so that its path to ``in_ready`` and the view ports' valids is about
480 um long in either direction. The floorplan fixes the edge of each group
and leaves the order within an edge to the pin placer, which keeps four tracks between pins on one
layer. Pins therefore stand 0.192 um apart on M4 (shape 0.084 x 0.024 um) and 0.256 um apart on M6
(shape 0.069 x 0.032 um), with wider gaps only where a pin would come within 0.2 um of a supply
strap's end.

The placer orders pins by the netlist's wire length, so a new synthesis can move them, and it
orders the bits of a bus by the text of their names, not by bit number (``in_data[0]``, ``[100]``
to ``[109]``, ``[10]``, ``[110]``). The GPU top's wiring to these pins must cross over
accordingly. The tables below are written by ``make pin-map`` from the named run's final database, which
had ``rst_n`` on the west edge still.
The LEF that ``make handoff`` writes from the same database is the reference for coordinates.

.. include:: pin_map.rst

Bits 6, 7, 14, 15 and 22 to 31 of every ``vp*_tri_data`` are constant 0 (Muscovite-MVR interface, section "View ports").

Supply
------

The cluster takes VDD and VSS from bumps on a 50 um grid of 14 columns and 7 rows, centred on the
outline, with the first bump at (27.62, 26.31) um. Columns alternate from the west, VDD at
x = 27.62 + 100k um and VSS at x = 77.62 + 100k um (k = 0 to 6), and rows stand at
y = 26.31 + 50j um (j = 0 to 6), so each rail has 49 bumps. Each pad is 16 um. The GPU's flip-chip
map must put its bumps on these points, because the cluster's M9 straps stand only under them.

The M9 bundles under the bump columns, the M8 straps across the cluster and the rest of the grid
are given in the specification, section "Power grid". Sign-off's drop analysis feeds each rail at
the centre of the M9 straps under each of its bumps, 245 points a rail, listed in
``signoff/mvr_cluster.bumps.toml``. The Liberty views of both levels give VDD and VSS as supply
pins (``pg_pin``) at each corner's voltage, and every signal pin names them as its supplies.

.. list-table:: Supply current at peak
   :header-rows: 1

   * - figure
     - value
     - source
   * - current per rail at 0.70 V
     - 487 mA
     - the peak power of section "Power" over the supply voltage of the drop analysis
   * - mean current per bump at peak
     - 9.9 mA
     - current per rail over its 49 bumps
   * - mean current per bump at 1.25 times peak
     - 12.4 mA
     - the load of the IR limit

The per-bump figure is a mean. A bump over the spine carries more than one at the outline's edge,
and the drop analysis does not report the current of each bump.

The cluster's own static drop at peak is an open item (section "Open items"). The drop of both
levels together at 1.25 times peak, against the specification's 3% per rail, is given in the record
of run project-checks-1 (``make ir-maps`` on the voltage files of slice-signoff-10 and
cluster-signoff-7).

Power
-----

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - SRAMs
     - total
     - run, corner
   * - peak: all eight slices expanding unculled four-view meshlets
     - see total
     - see total
     - 349 mW
     - cluster-signoff-17 on cluster-route-9, the drop analysis's total
   * - sustained: the workload's load window (5,829 to 9,670 ns)
     - 72.63 mW
     - 89.52 mW
     - 162.15 mW
     - ``make idle-ratio`` on cluster-route-9 (project-checks-5), SS
   * - idle: clock running, no meshlets
     - 8.68 mW
     - 5.16 mW
     - 13.84 mW
     - ``make idle-ratio`` on cluster-route-9 (project-checks-5), SS

For the peak, each slice copy counts at the power of its own run over a window in which it expands,
so all eight count as expanding at once, and the top's logic is taken over the workload's load
window (specification, section "Power grid"). The sustained figure is the mean over that window, in which
not every slice expands at once. The idle ratio is taken over standard cells alone, against the
specification's 15%: 11.95% on run cluster-route-9 (project-checks-5). Every SRAM figure rests on the macros'
typical-only abstract model and the specification's estimates of SRAM power, so it is an
estimate. The slice's own power is
in the record of run slice-route-6.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty, setup / hold
     - notes
   * - ``clk_geo``
     - ``clk_geo``
     - 938 ps (1,066 MHz), 10 ns in scan shift
     - 30 / 8 ps
     - ratio-locked to the memory fabric
   * - ``tck``
     - ``tck``
     - 20 ns (50 MHz) or longer
     - 30 / 8 ps
     - asynchronous to ``clk_geo``

Timing runs with 5% on-chip variation (derates 0.95 and 1.05). The cluster's port budgets count
from the mean clock arrival of the top's own registers, not the slices', so the insertion delay
cancels. Sign-off realises that mean as a reference register, the top's register whose clock
arrives nearest it, and counts setup from that register's late arrival and hold from its early one.
The hand-off SDC names the same register. The port registers of ``in_*`` at the west end and of
``vp*`` at the east end must lie within 47 ps of the mean at every corner and in every mode. The
GPU top must therefore clock the mesh-shader buffer's and the setup queues' registers at the
reference register's arrival below, or the difference comes out of the budgets in section "Port
budgets".

.. list-table:: Insertion delay from the clock pin (ps)
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
     - run
   * - ``mvr_slice``, min to max clock tree path
     - 320.6 to 469.8
     - 230.8 to 345.4
     - 179.1 to 278.8
     - slice-route-6, the views of commit de4ead6
   * - ``mvr_cluster``, mean arrival of the top's registers
     - 1,131.2
     - 845.0
     - 681.3
     - flat-timing-9 on cluster-route-9 (SS and FF), extracted, as cluster-signoff-17 reads it; TT
       from a timing session on the layout of cluster-signoff-14
   * - ``mvr_cluster``, reference register, early to late
     - 1,049.9 to 1,212.4
     - not recorded
     - 632.8 to 729.9
     - flat-timing-9 on cluster-route-9, as above

The slice figures are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its Liberty
views, rise and fall. The cluster's mean is sign-off's own measure, the midpoint of early and late
arrival. The reference register is the one that sign-off picks nearest that mean for the port
budgets; its early and late arrivals differ by the 5% derates alone.

The cluster's Liberty views take hold checks at a 60 ps edge at ``clk_geo`` and ``tck``, the clock
pin slew limit, and setup checks and clock-to-output arcs at an ideal edge, as the slice's views do.
From an ideal to a 60 ps edge, the ``clk_geo`` capture registers and outputs move 4.8 ps later at
SS and the registers 2.3 ps at FF (run handoff-dry-2), so the GPU top must keep the edge at these
pins within 60 ps or add the difference to the hold of the cluster's inputs.

Resets
------

``rst_n`` resets the ``clk_geo`` domain and ``trst_n`` the TAP, each alone. What each one clears,
and what the ports do during and after it, are given in the Muscovite-MVR interface, section
"Clocks and resets". ``clk_geo`` must keep running through the release of ``rst_n``. ``trst_n``
should be released with ``tck`` stopped or TMS high, so that the controller stays in
Test-Logic-Reset over the release.

At power-up the ``clk_geo`` domain needs ``rst_n``, and the TAP needs ``trst_n`` or its reset by
TMS. Functional operation needs ``test_mode`` and ``scan_en`` at 0.

The GPU top must drop ``rst_n`` at least 968 ps before the first ``clk_geo`` edge at which no
transfer may complete, counting the edge at the reference register as the port budgets do. The
cluster's SDC bounds the path from ``rst_n`` through the synchronizer's clear to ``in_ready`` and
every ``vp*_valid`` to 938 ps less each port's output delay. A ``vp*_valid`` is therefore low at
its pin 518 ps after the fall, and the setup queue's 420 ps of output delay and 30 ps of
uncertainty bring the figure to 968 ps. At synthesis this path takes 285 ps at SS, and in sign-off
run cluster-signoff-17 on run cluster-route-9 491.6 ps to ``vp2_vtx_valid``, the worst port, at SS
in func and bist, 26.4 ps within the bound. In shift mode it is not timed, since the bound can't count the tester's 2,500 ps
output delay.

In the Liberty views each reset has a recovery check on its release against its own clock
(``rst_n`` against ``clk_geo``, ``trst_n`` against both edges of ``tck``) and no removal check,
since the cluster's SDC sets the hold of both aside.

Port budgets
------------

Delays are outside the cluster and count from the clock arrival at the reference register of their
clock (section "Clocks"), as written in the cluster's SDC for each mode. Every input is driven by a
``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func and bist, max / min (ps)
     - shift, max / min (ps)
     - output load
   * - ``in_valid``, ``in_data``, ``in_last``
     - ``clk_geo``
     - 375 / 0
     - 2,500 / 0
     -
   * - ``in_ready``
     - ``clk_geo``
     - 375 / 0
     - 2,500 / 0
     - 4 fF
   * - ``vp*_vtx_ready``, ``vp*_tri_ready``
     - ``clk_geo``
     - 420 / 0
     - 2,500 / 0
     -
   * - ``vp*_vtx_valid``, ``_data``, ``_slot``, ``_last``, ``vp*_tri_valid``, ``_data``, ``_last``
     - ``clk_geo``
     - 420 / 0
     - 2,500 / 0
     - 10 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk_geo``
     - 94 / 0
     - 2,500 / 0 (``scan_in``); ``scan_en`` and ``test_mode`` held at 1
     -
   * - ``scan_out``
     - ``clk_geo``
     - 94 / 0
     - 2,500 / 0
     - 4 fF
   * - ``tms``, ``tdi``
     - ``tck``
     - 5,000 / 0
     - 5,000 / 0
     -
   * - ``tdo``
     - ``tck``
     - 5,000 / 0
     - 5,000 / 0
     - 4 fF
   * - ``rst_n``
     - none
     - falls at least 968 ps before the first edge at which no transfer may complete, at most
       938 ps from the pin to the clear pins, no hold check
     - at most 938 ps from the pin to the clear pins, no hold check
   * - ``trst_n``
     - none
     - at most 938 ps from the pin to the clear pins, no hold check
     - as in func
     -

The scan and test inputs get a nominal tenth of the period in the functional modes only so that
their paths stay timed, since the tester drives them in shift alone. The minimum of 0 ps means
that the GPU top's own hold margin must cover its wire to the pin. Every port is registered at the
boundary, except that ``rst_n`` and ``test_mode`` force ``in_ready`` low, and ``rst_n`` every
``vp*_valid``, through gates in the same cycle. No ready path is combinational.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - path
     - latency
     - limit
   * - 8-way grant and select of a view port at the crossbar
     - one cycle, from registered heads
     - one cycle
   * - SRAM read (the macro samples the address) to the beat at ``vp<v>_vtx_*`` or ``vp<v>_tri_*``,
       without contention
     - 5 cycles
     - 7 cycles

The specification derives both in section "Latency", and the crossbar's assertions check them in
every bench run. The setup queues' credit loop can count on both figures.

Test
----

Scan runs in mode ``shift`` with ``test_mode`` and ``scan_en`` at 1 and ``clk_geo`` at 100 MHz.
There are 38 chains. ASAP7's scan flops have only an inverted output, so a chain inverts its data
when its length is odd. The TAP's flops and every synchronizer are outside the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops a chain
     - run
   * - 4 in each slice s (s = 0 to 7)
     - ``scan_in[4s]`` to ``scan_in[4s+3]``, ``scan_out`` alike
     - 1,310 to 1,311
     - slice-route-6
   * - 6 in the top
     - ``scan_in[32]`` to ``scan_in[37]``, ``scan_out`` alike
     - 1,401 to 1,402
     - cluster-route-7

A full load takes as many shift cycles as the longest chain, 1,402 cycles or 14.02 us at 10 ns.
``make scan-sim`` shifted every chain of the final netlists of cluster-route-9 and slice-route-8
(run project-checks-5).

The TAP's instructions and data registers are given in the Muscovite-MVR interface, section
"Test access port", and the rules of a BIST run in its section "Memory BIST". There is no
boundary-scan register. A memory BIST run of all 40 macros goes as follows:

1. Let the cluster drain, then set ``test_mode`` to 1 with ``scan_en`` at 0. The BIST overwrites
   the macros.
2. Load MBIST_CTRL and write the start bit 0, then 1.
3. Load MBIST_STATUS and read it until done is 1 and busy 0. Any fail bit set names its macro.
4. Set ``test_mode`` to 0 to resume functional traffic. ``rst_n`` clears done and the fail bits.

A run is 2,560 operations, one a cycle, and 10 more cycles to clear the flags, let the last
compares settle and raise done. Done rises 2,570 ``clk_geo`` cycles after busy (2.41 us at
938 ps) and 2,573 after the start bit reaches the controller, as counted from the BIST
controller's RTL and read in an RTL simulation of the BIST bench of commit 6fe818c with a probe on
the controller's busy and done. That simulation saw 123 ``tck`` cycles from the start bit's
Update-DR to the synchronized done in the TAP. ``make bist-sim`` passed on the final netlists of
cluster-route-9 and slice-route-8, clean and with one macro faulted (run project-checks-5).

Open items
----------

``signoff/pending`` lists no open item. Sign-off run cluster-signoff-17 on run cluster-route-9
(commits a5930a7, 1d5ac53, 28df097, d9a969e and 765c3c6) ends SIGNOFF PASS, and flat timing (run
flat-timing-9) and the IR maps (run project-checks-5) pass on the final netlists and voltage files of
slice-route-8 and of that layout. The smallest margins are hold at FF, +2.0 ps at ``vp2_tri_data[5]``
from ``vp2_tri_ready``, and setup at SS, +3.4 ps at ``vp1_vtx_data[46]`` from ``vp1_vtx_ready``.

One open item stands outside that list: the cluster has not been built to its end on the slice
that the present flow builds (run slice-route-12), whose hold at FF is +10.0 ps at
``u_attr_store.u_shared1.u_macro/wd_in[0]``. Until a ``make signoff`` run from a clean checkout has
built and signed off both levels at one commit, the figures of these notes are those of the runs
that they name.
