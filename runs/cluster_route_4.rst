Run cluster-route-4: the cluster routed on the signed-off slice
=================================================================

Detailed routing of run cluster-groute-7 (commit d9f3967), the first cluster at the freeze outline
with the signed-off slice of run slice-route-5, the clock tree of run cluster-clock-7 and the fixes
made since cluster-route-3: one tie cell per constant, the V1.S.3 caps on the spine's rail vias,
the west-edge blockages and pin spacing, and the broadcast copy for each half.

Routing
-------

The router ended with no markers after its eighth iteration. It took 2 h 33 min at eight threads
(9,363 s for the stage, 23.6 GB peak), against 56 min for cluster-route-3 on the third machine.

.. list-table:: Markers after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - cluster-route-3
     - 17,991
     - 3,313
     - 2,780
     - 185
     - 18
     - 11
     - 11
     - 11
     - 2
   * - cluster-route-4
     - 22,967
     - 4,573
     - 3,631
     - 266
     - 43
     - 21
     - 14
     - 14
     - 0

The first two iterations took 33 and 48 minutes, since the layout holds 4,324 hold buffers
from the routing stage and a larger spine than cluster-route-3.

Sign-off on the routed layout
-----------------------------

The ECO stage lays every wire again, which on this layout takes about as long as routing did. So
the whole sign-off run was made on the routed database itself, before the ECO: the finish stage
and the GDS merge were run by hand on a copy of ``route.odb`` in place of ``eco.odb``, with the
same commands as the Makefile's recipe. The ECO stage (``make cluster-eco``) was started beside it.

The finish stage's own extraction read:

.. list-table:: Finish stage on cluster-route-4, extracted (ps)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - SS
     - -95.8
     - -4,920.9
     - -25.3
     - -310.3
   * - FF
     - met
     - 0
     - -28.3
     - -3,186.9

The worst setup path is slice 7's ``scan_out[0]`` to the port ``scan_out[28]``, timed in func
against the scan ports' nominal budget: from x = 535.7 um or more to the west edge, over six buffers, which placement
estimates at the routing stage read as met (-4.0 ps at SS over the whole design). The view ports'
data registers behind ``u_xbar.g_port[*].u_order.vertex_slice`` follow at -54.7 ps.

Run cluster-signoff-6 (``signoff run -j 10 --record signoff/mvr_cluster.toml``, 85 min beside the
ECO stage) read this layout in every mode and corner. It ended SIGNOFF FAIL with 22 checks passing,
and four of its failures are good news: lvs, drc and routing failed only on their pending rows,
under which nothing failed any more. So the fixes since cluster-route-3 hold on a routed cluster:

.. list-table:: Run cluster-signoff-6 against cluster-signoff-4
   :header-rows: 1

   * - check
     - cluster-signoff-4 (cluster-route-3)
     - cluster-signoff-6 (cluster-route-4)
   * - lvs
     - 9 shorts (8 at the slices' shared tie net, 1 router short)
     - every item passes
   * - drc
     - V1.S.3 at 171 places over the spine
     - every rule passes in the 512 windows drawn
   * - routing
     - 2 router markers, 1 short
     - every item passes
   * - setup at SS, func
     - -58.5 ps, 53 endpoints
     - -54.7 ps, 340 endpoints; -98.6 ps at the port ``scan_out[28]``
   * - hold at SS / TT / FF
     - -24.9 / -24.1 / -25.5 ps
     - -26.4 / -24.1 / -28.3 ps (462 endpoints at FF)
   * - port registers from the mean, SS / TT / FF
     - 53.4 / 49.6 / 70.1 ps
     - 54.9 / 55.4 / 81.8 ps (8, 76 and 260 of 1,780 beyond 46.9)
   * - clock pin slew at TT
     - 130.6 ps, 69 pins
     - 92.1 ps, 184 of 8,492 pins
   * - data pin slew at SS
     - 325.1 ps, 2 pins
     - 391.5 ps, 47 pins (the gate copies' SE pins)
   * - static drop at peak, VDD / VSS
     - 1.22% / 1.08%
     - 2.32% / 2.21% against 1.6%

New failures
------------

- ir: both rails' worst drop lies at a spine end, at a port group's clock root buffer
  (``clkbuf_0_port_group_east_crossbar_7`` at x = 701.9 um on VDD, ``clkbuf_0_port_group_west_0``
  at x = 4.7 um on VSS). Design review C3 named the ends, where the top's M5 straps stop short;
  the map has not yet been read for the cause.
- electrical: the leaf gate copies' test enables hang on ``scan_en`` as the clock stage leaves
  them, 391.5 ps at SS. The routing stage's repair does not buffer the test controls, which the
  flow bounds.
- clocks: the clock stage's 133 nets over its limit (run cluster-clock-7) read 92.1 ps at TT here.
  Run cluster-clock-8 (``runs/cluster_clock_8.rst``) fixes them at the clock stage on placement
  estimates and has not been routed. The west port groups stand early at FF as cluster-clock-7
  showed.
- slack: the scan outputs cross the spine from the east slices to the west edge, about 540 um,
  where the placement estimate that the routing stage repairs on reads 90 ps less than extraction.
  The ECO stage repairs setup on extraction; on its own timing it reached -86.9 ps at SS with hold
  met (``reports/eco_repair.rpt``), and its detailed routing was still running when this record was
  written.

The project's own simulations on this layout's netlists: ``make scan-sim`` shifted all 38 cluster
chains (up to 1,402 flops) and the slice's 4; ``make bist-sim bist-sim-fault`` passed, clean and with
macro 2 of slice 3 faulted. They first stopped in Verilator's elaboration, since the gate models
had no ICGx3 to ICGx5, which the clock stage now places. The idle ratio was not run on this layout.

Flat timing
-----------

Run flat-timing-2 (``make flat-timing``, 31 min at two threads) timed the final netlists of
slice-route-5 and of this layout flat, each slice copy with its own parasitics:

.. list-table:: Run flat-timing-2 against the levels alone (ps)
   :header-rows: 1

   * - figure
     - flat
     - top alone
     - inside the slice copies
   * - setup at SS, func and bist
     - -90.8 (``scan_out[28]``)
     - -95.8
     - -41.2 on 2 endpoints of copy 6
   * - hold at SS, every mode
     - -16.1
     - -25.3
     - +31.2
   * - hold at FF, every mode
     - -35.0 (``u_xbar.g_port[1].u_vertex_out.spare_valid``)
     - -28.3
     - -5.7, copy 6, ``bc_wake[6]`` into ``u_ctrl.wake_sampled``
   * - setup at FF
     - +139.1
     - met
     - +257.8

The broadcast copy for each half (design review L1) works: setup into every slice copy through its
broadcast pins reads +159.1 to +238.4 ps at SS, where the single copy of flat-timing-1 read down to
-66.4 ps. Two flat-only misses remain inside slice copy 6: setup -41.2 ps at SS, whose paths have not
been read yet, and hold -5.7 ps at FF on the wake input, the margin that the slice's +3.6 ps of hold
at FF does not leave for the boundary.

Static drop through both levels
-------------------------------

``make ir-maps`` on the voltage files of slice-signoff-9 and cluster-signoff-6, at 1.25 times peak:

.. list-table::
   :header-rows: 1

   * - rail
     - slice worst
     - cluster at the slice copy's pins
     - total
     - with the cluster's worst instead
   * - VDD
     - 0.44%
     - 1.16% (slice copy 7)
     - 1.60%
     - 3.34% (``clkbuf_0_port_group_east_crossbar_7``, x = 701.95 um)
   * - VSS
     - 0.44%
     - 1.16% (slice copy 0)
     - 1.59%
     - 3.20% (``clkbuf_0_port_group_west_0``, x = 4.70 um)

.. image:: mvr_cluster_ir_vdd.png

The cluster's map shows one hot spot at each end of the spine, around the port groups' clock root
buffers, with the drop fanning out from the edge; the body of the spine and the slice copies' pins
stay near 1%. The sign-off ir check, judged on the cluster's worst drop at peak, fails (2.32% and
2.21% against 1.6%).
