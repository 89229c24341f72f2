Clock insertion delay of the cluster and the slew step's split chain
=====================================================================

Run cluster-clock-9 read the clock latency of run cluster-route-6's global-routed database at SS
on placement estimates, part by part, and then ran the clock and global-routing stages again on
the same placement (``place.odb`` of run cluster-route-6) with one change to the slew step (commit
edeb05e), each by hand on 8 threads into a folder of its own.

Latency by part
---------------

.. list-table:: Late clock latency at SS in run cluster-route-6 (ps)
   :header-rows: 1

   * - part
     - median register
     - crossbar port groups
     - west port groups
     - slice pins
   * - pin to trunk
     - 103
     - 103 to 128
     - 103 to 138
     - 103
   * - three register delay stages
     - 110
     - 110
     - 103 to 110
     - none
   * - builder's tree and leaves
     - 517
     - 287 to 358
     - 0 to 281
     - none
   * - gates
     - 96
     - 58
     - none
     - none
   * - split chain behind the crossbar's root gate
     - 222
     - 222
     - none
     - none
   * - builder's delay chains
     - 214
     - 28 to 145
     - 134 to 520
     - none
   * - port group chains and trees
     - none
     - 317 to 448
     - 333 to 494
     - none
   * - slice chain and slice tree
     - none
     - none
     - none
     - 375 and 330
   * - total
     - 1,176
     - 1,156 to 1,175
     - 1,039 to 1,076
     - 757 to 760

The split chain is nine BUFx12f in series behind ``u_xbar.u_gate.u_icg``. The crossbar's root gate
is an ICGx5, the strongest, and its net's only load lay within 60 um, so the slew step split the
net in each of its rounds and put each new buffer beside that load, where the wire stays on the
gate's net and its slew stays at 51.2 ps. The step's second call, after the port groups had their
chains, added stages in every round, so the mean moved from 1,090.2 to 1,206.9 ps late, the slice
chain grew from 7 to 15 stages to follow it, and the west port groups stood 79 to 117 ps early.

On the five worst paths (``vp*_vtx_ready`` and ``vp2_tri_ready`` into the view ports' skids) the
clock loss is 150 to 198 ps, of which about 100 ps is the derate on the clock path that the budget's
reference and the capture register share, about 60 ps the derate below their split point, and up
to 39 ps the capture register's own offset from the mean. Each 100 ps of shared latency costs the
port paths about 10 ps.

Fix and result
--------------

A net whose only load lies within 60 um is no longer split. The clock and global-routing stages
on the same placement then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run cluster-route-6
     - run cluster-clock-9
   * - registers' mean late arrival at SS
     - 1,206.9 ps
     - 1,049.7 ps
   * - port registers from the mean at SS, clock stage
     - -122.4 to +109.3 ps
     - -85.3 to +78.4 ps
   * - setup at SS after the clock stage's repair
     - -78.1 ps (TNS -45,789)
     - -61.8 ps (TNS -13,121)
   * - hold buffers after the clock stage
     - 4,703
     - 3,545
   * - setup at SS on the final global route
     - -140.0 ps (TNS -132,717)
     - -88.4 ps (TNS -36,348)
   * - hold at FF on the final global route
     - -27.4 ps
     - -21.0 ps
   * - stage times
     - 2,430 s and 2,633 s
     - 2,386 s and 1,680 s

The worst paths are still the view ports' input paths (``vp3_vtx_ready`` into
``u_xbar.g_port[3].u_order.retired[3]``, -61.8 ps after the clock stage). Not yet done: taking out
the three register delay stages that the slices no longer need (about 105 ps off every register
and slice pin), retargeting the port groups after the second slew step, and splitting the crossbar
port group whose registers spread 80 ps; each would take part of the derate loss back.

Routed
------

The same folder was then routed in detail with the routing stage as committed at 24ca5f1 (14
threads, 4,036 s on a machine shared with sign-off and CI runs) and finished by hand before any ECO
stage. The router left 2 markers, both M3 spacing between VSS and the nets of two ``scan_en`` tree
buffers (``scan_en_tree_0_547`` and ``_551``) at x = 519.9 um. The buffers themselves stand clear
of the straps at 518.6 and 518.8 um; the markers are at the scan enable pins of two triangle
registers (SDFHx1 at x = 519.64 um) under the VSS strap at 519.86 to 520.18 um, outside the end
zones, where cells may stand under straps. Separately, 33 of the 1,092 tree buffers overlap a strap
or come within 0.1 um of one already in the clock stage's database after its own legalization
(``cts_tree.odb``), so the move does not hold (design review E5). Extraction then read setup at SS -93.7 ps (TNS -14,150 ps, against
-35,458 ps in run cluster-route-6) and hold -12.6 ps at SS and -41.1 ps at FF (TNS -16,271 ps,
against -40,834 ps). No sign-off run was made on this database.
