Cluster to GDS, second pass
===========================

Run cluster-route-2: the flow of commit 1fe14e7 from synthesis to GDS through the make rules
(``make cluster-cts``, then ``make cluster-final``), on the routed slice's views of commit
18537b5. It differs from cluster-route-1 in one fault mended at the tree stage: a late port
register behind a clock gate stays on its gate.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - hold WNS (ps)
     - cluster-route-1
   * - tree, after repair
     - -22.1 / -259
     - met at SS and FF (2,464 hold buffers)
     - -42.7 / -1,073
   * - global route, before repair
     - -151.8 / -12,571
     - SS -8.7, FF -30.9 / -20,093
     - -141.7, SS hold -61.7
   * - global route, after repair
     - -98.5 / -4,445
     - SS met, FF -12.0 / -894 (3,744 hold buffers)
     - -111.3, FF -2.2
   * - extracted, after detailed routing
     - -44.8 / -317
     - SS met, FF -22.1 / -159
     - -100.8, SS -134.7, FF -77.1

The slices stood 1 ps from their target at the tree stage (mean 556.0 ps against 555.0 ps). The
extracted hold figures show that the slices no longer sit late against the top's registers:
cluster-route-1's top-to-slice hold misses (to -134.7 ps) came with its faulty tree.

Detailed routing left 3,258 markers after one repair iteration (18,483 after the first pass),
again in the spine's middle rows (2,229 between y = 160 and 190 um), over the crossbar (1,911
between x = 450 and 600 um) and at the west end (835 below x = 50 um, where the input skid's
registers are held): M2 end-of-line keep-out 921, M3 spacing 762. Global routing had no
overflow.

Sign-off on cluster-route-2
---------------------------

``signoff run --only gatesim,equiv,rtl,structure,crossings`` on the final database: the
gate-level bench passes all twelve tests on the synthesized and on the final netlist,
equivalence with the synthesized netlist and with the RTL passes, the structure check passes
with the view ports' constant bits listed, and every crossing matches its entry. These checks
failed only on the pending rows that cluster-route-1 had needed, which are now removed.

The whole run on cluster-route-2 (``signoff run -j 12 --record signoff/mvr_cluster.toml``, named
cluster-signoff-2) ended SIGNOFF FAIL with 21 checks passing: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power (335.2 mW
on the workload at TT, each slice copy counted with the 38.26 mW of its own run), corners,
parasitics, sdc, constrained, exceptions and goals. Open on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup SS -44.8 ps on 22 endpoints (``bc_data`` into slices 0 and 1), hold FF -22.1 ps on
       28 endpoints, TT -3.3 ps on one
   * - clocks
     - port registers 47.9 ps from their mean at SS, 93.3 ps at FF (3 registers on a 35-stage
       delay chain); clock pin slew 136 ps at TT on 40 pins
   * - ir
     - VDD 4.79%, VSS 4.91% at the spine's east edge, against 1.6%
   * - drc
     - the router's leftover markers (M4.S.2 84, V4 52, V1.S.3 27 and others), V7.AUX.1 at 4 grid
       vias near (340, 122) um
   * - lvs
     - 171 shorts
   * - electrical
     - 21 data pins over 320 ps at SS (346 ps worst)
   * - levels
     - the slice's own run is SIGNOFF OPEN

Routing failed outright: its 221 shorts were an item that the pending list did not name. Some
of those shorts are view port pins that the pin placer set on the grid's M6 strap ends at the
east edge. The rest, and the 2,942 rule markers, lie where detailed routing stopped.

The project's own checks on the final netlists of this run: scan shift through all 38 cluster
chains passes, memory BIST through the TAP passes on all 40 macros; flat timing reads func SS
setup -97.5 ps (inside slice 1's copy, ``beat_data[0]``; the top -15.8 ps), func hold -0.9 ps at
SS and -26.3 ps at FF (635 endpoints, ``triangle_queue_valid``), bist setup -6.6 ps at SS and
hold -22.1 ps at FF, shift met at both corners, and 3 drivers without parasitics.
