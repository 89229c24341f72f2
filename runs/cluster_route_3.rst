Cluster to GDS, third pass
==========================

Run cluster-route-3: the flow of commit e0db213 from synthesis to GDS through the make rules
(``make cluster-final``), on the routed slice's views of commit 18537b5. It differs from
cluster-route-2 in the power grid, the pin placement and the routing settings. The clock tree and
synthesis are those of cluster-route-2, apart from the slice tree's column buffers.

Power grid
----------

cluster-signoff-2 fed each rail over all of its M9 straps and still read 4.79% (VDD) and 4.91%
(VSS) against the top's 1.6%, at the east edge of the spine. The drop lay in the spine's own
grid. The spine's cells hang on 0.018 um M1 rails, about 70 ohm/um, and the last M5 strap stood
at x = 675.6 um, so the view ports' output buffers at the east edge hung 9 um out on the rails.
All 41.7 mA of the spine passed through 252 M6-M7 via arrays. The grid was rebuilt and each
variant solved on the routed database of cluster-route-2, fed at the bump points as sign-off
now is:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (mV)
     - VSS worst (mV)
   * - cluster-route-2's grid, fed over every M9 strap
     - 33.6
     - not solved
   * - cluster-route-2's grid, fed at the bumps
     - 35.3
     - 35.3
   * - M5 straps within 2 um of both spine ends
     - 20.3
     - not solved
   * - and M5 every 5.4 um
     - 13.1
     - not solved
   * - and M7 every 5.4 um, M9 straps 2.0 um at 3 um pitch
     - 9.1
     - 7.6
   * - and M6 every 10.8 um, M5 0.312 um wide (this run's grid)
     - 8.4
     - 7.6

The limit is 11.2 mV. The last grid takes 12% of the spine's M3 and M5 tracks, 6% of M6 and 12%
of M7, and doubles the rail via stacks to 45,300, with pads a third narrower than those of the
0.504 um straps. Global routing on it had no overflow (M2 29.8%, M5 9.4%).

Pins and routing
----------------

View port pins had been placed on the grid's M6 strap ends at the east edge (shorts in
cluster-signoff-2), and the west end's 346 pins stood within 19 um of the edge's middle, where
detailed routing left 835 markers. Pins now keep 0.2 um clear of every strap end and stand four
tracks apart, which spreads them over the whole 96 um of each end. Detailed routing runs on to its
eighth iteration.

A trial run on the earlier grid with these pins (trial-3a, a working tree between commits
b98719a and e0db213) showed the router converge: 18,905 markers after the first pass, then
2,511, 1,846, 158, 41, 32, 32 and 14, in 63 minutes at eight threads.

What was tried and taken back
-----------------------------

Synthesis keeps mux enables for registers whose enable an input port drives (the crossbar
section of the specification). The selection of those registers took the cone of the last port
pattern alone, ``vp*_tri_ready``, so only 156 registers kept mux enables, and ``in_valid``,
``in_last`` and ``vp*_vtx_ready`` still drove clock gate enables (the setup misses at ``ENA`` in
cluster-signoff-2). With the selection fixed (commit 442e75e), 1,730 registers kept mux enables
and the tree no longer balanced: 1,783 registers counted as port registers, the input skid's
registers stood 170 ps early on ungated leaves and the crossbar's 87 ps late behind its root
gate, and global routing read SS -155.9 ps with TNS -53,927 ps before repair (cluster-route-2:
-151.8 ps, -12,571 ps). Splitting the builder's spread nets, moving their drivers, and moving
late registers or clock gates up their branches each left hold at FF at -91 to -132 ps at the
tree stage. These changes were taken back for this run (commit e0db213). The selection fault
stays open, and the tree must be reworked with it.

Results
-------

Stage by stage (``make cluster-final NUM_CORES=14``), slack at SS and hold at SS and FF in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - notes
   * - clock tree, estimated wires
     - -97.2
     - -1,911
     - met at SS, -2.3 at FF
     - about 7 minutes
   * - global route, before repair
     - -155.6
     - -11,215
     -
     - no overflow, M2 29.8%
   * - global route, after repair
     - -107.4
     - -5,500
     - -20.3 at SS, -6.5 at FF
     - 3,310 hold buffers
   * - detailed route and fill
     -
     -
     -
     - 17,991, 3,313, 2,780, 185, 18, 11, 11 and 2 markers, 3,362 s
   * - finish, extracted
     - -58.5
     - -969
     - -24.9 at SS, -25.5 at FF
     - 65,815 um2 of standard cells

The worst setup paths end at clock gate enables behind ``vp*_vtx_ready`` and ``head_valid``, and
at the ``vp3_tri_*`` port registers: with the pins spread over the whole edge, port paths came out
about 14 ps longer than in cluster-route-2 (-44.8 ps there). Global-route parasitics read hold at
FF 19 ps better than extraction did, so repair at global route left those misses in place.

The project's own checks on this run's final netlists: ``make scan-sim`` passes (4 slice chains,
38 cluster chains), ``make bist-sim`` passes, and ``make flat-timing`` fails: func setup -129.6
ps at SS on 133 endpoints, the worst inside slice 7's copy at a ``beat_data[213]`` register's
scan input (the top's worst -59.8 ps), func hold -29.0 ps at SS (625 endpoints) and -25.5 ps at FF
(941, ``u_distributor.record_size[1]`` at its scan input), bist setup -57.8 ps at SS and hold
-25.5 ps at FF; shift met; 3 drivers without parasitics. ``make ir-maps`` and ``make idle-ratio``
ran on the second rebuild below.

The whole sign-off run on this layout (cluster-signoff-3, ``signoff run -j 10 --record``) was cut
off when its machine stopped, after lock, size, structure, design, bench, equiv, coverage,
gatesim, placement, rtl, mutants, crossings, power and grid had passed, and lvs (9 shorts
between VSS and one-pin nets of ``rt_data`` bits) and drc had reported open; its report was lost
with the machine. The remaining checks (routing, ir, slack, clocks, electrical, macros, corners,
parasitics, sdc, levels, goals) did not report. The run is to be repeated on a rebuild from the
same commit.

The run was repeated from an empty build on a new machine (same commit, ``make cluster-final
NUM_CORES=14``, on the slice of run slice-route-3). Detailed routing again read 17,991 markers
after its first pass and ended at the same 2, and the finish stage read the same slack to the tenth of a
picosecond (SS setup -58.5 ps, TNS -968.9; hold -24.9 ps at SS, -25.5 ps at FF). The stages
took about 2.4 times as long there: placement 362 s, clock tree 946 s, global route 1,448 s,
detailed route 8,350 s, finish and GDS 331 s.

A second rebuild from an empty build, on a third machine (same commit, ``make cluster-final
NUM_CORES=14``), read the same figures again: the slice's whole sign-off run (slice-signoff-5,
``signoff run -j 3 --record``, 22 min) ended SIGNOFF OPEN with the same 24 passes and the same
figures in runs/signoff.csv, and the cluster's detailed routing read 17,991, 3,313, 2,780, 185,
18, 11, 11, 11 and 2 markers, with the same extracted slack. Stage times there: synthesis 24 s,
floorplan 80 s, placement 147 s, clock tree 445 s, global route 656 s, detailed route 3,357 s,
finish and GDS 145 s; the slice took 28 min to route and 27 min for its ECO.

Sign-off on cluster-route-3
---------------------------

Run cluster-signoff-4 (``signoff run -j 14 --record signoff/mvr_cluster.toml`` on the second
rebuild, 66 min) ended SIGNOFF FAIL with 21 checks passing: lock, size, design, structure, equiv,
bench, coverage, gatesim, rtl, mutants, grid, placement, macros, crossings, power (335.3 mW),
parasitics, corners, constrained, exceptions, sdc and goals. Its one failure was the ir check's
own bar on the pending list: the cluster's static drop now passes (VDD 1.22%, 8.5 mV at a clock
buffer at (669.1, 180.1) um; VSS 1.08% at slice 1's pins; limit 1.6%), so the row from
cluster-signoff-2 had to go. Open on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup SS -58.5 ps on 53 endpoints in func (TNS -1,129 ps) and -57.8 ps on 40 in bist, worst
       from ``u_distributor.head_valid`` into the clock gate enable ``_43070_/ENA``; hold -24.9 ps
       at SS, -24.1 at TT and -25.5 at FF in every mode, on 4, 6 and 12 endpoints
   * - clocks
     - port registers 53.4 ps from their mean at SS (11 of 1,253), 49.6 at TT, 70.1 at FF against
       46.9; clock pin slew 130.6 ps at TT on 69 pins against 60
   * - electrical
     - 2 data pins over 320 ps at SS (325.1 and 320.6 ps)
   * - routing
     - 1 short, VSS to ``net32751`` on M3 at (2.17, 184.14) um, one of the router's 2 leftover markers
   * - lvs
     - 9 shorts: the router's short above, and 8 that join each slice's constant outputs
   * - drc
     - V1.S.3 at 171 places over the spine, in the 483 of 2,415 windows that the deck ran on
   * - levels
     - the slice's own run is OPEN

Causes read on the final database:

- The hold misses are scan paths such as ``u_distributor.vertex_beats_left[3]`` into
  ``u_distributor.record_size[1]`` SI: the capture register hangs behind the clock gate
  ``_43069_`` and its clock arrives 101 ps after the launch register's at FF. Global-route repair
  had left hold at -20.3 ps at SS and -6.5 ps at FF; extraction read it 19 ps worse at FF.
- The 8 lvs shorts between ``rt_data`` nets: in the slice, ``rt_data`` bits 6, 7, 14, 15 and 22
  to 31 are constant, and synthesis maps every constant onto one tie cell (``hilomap
  -singleton``), so inside the slice's layout those 14 pins are one net; the top's netlist gives
  each of them a one-pin net of its own. The fix is a tie cell for each constant output, which
  changes the slice.

Run cluster-signoff-5 (the same build and ``signoff run -j 10 --record``, 66 min, at commit
9f4eeb0, whose pending list drops the ir row and gives every other cluster row cluster-signoff-4's
figures) ended SIGNOFF OPEN with 22 checks passing, ir now among them; open: routing, drc, lvs,
slack, clocks, electrical and levels, each on its row. Every figure that it recorded equals
cluster-signoff-4's, so runs/signoff.csv did not change.

The project's own measures on the second rebuild's final databases: ``make ir-maps`` reads the
cluster's own drop at 1.25 times the 335.3 mW peak, fed at the 245 bump points, at VDD 1.81% and
VSS 1.84% against its 2.0% share (pass); the slice reads 3.20% and 3.09% against its 1.0% share,
so the totals are 5.01% and 4.93% against 3% (fail, on the pending list). ``make idle-ratio``
reads 8.58% (5.32 of 62.04 mW of standard cells at SS), against the limit of 15% (pass).

