Cluster on the signed-off slice, to global routing
==================================================

Run cluster-groute-4 ran ``make cluster-groute`` on commit 25ebcd9 with the views of run
slice-route-5 (the slice at its freeze outline). It is the first cluster run with the port-enable
selection, one tie cell per constant, the broadcast copy for each half, the V1.S.3 caps, the
west-edge fixes and the clock stage of run cluster-clock-3. Detailed routing was not started.

Floorplan and placement
-----------------------

.. code-block:: text

   Floorplan: 1810 spine wires over 64.2 tracks/um at 30% usable need 93.9 um of spine
   Floorplan: die 705.24 x 352.62 um, spine 102.06 um high from y = 125.28
   Floorplan: west broadcast copy at x = 132.30 um, pins from 6.59 to 258.01 um
   Floorplan: east broadcast copy at x = 488.27 um, pins from 362.56 to 613.98 um

The die is 248,682 um2, within the goal of 248,756 um2. The bump feed points moved with the
outline and were written again into the sign-off configuration. Synthesis gave 31,664 cells and
8,492 flops (257 more for the second broadcast copy) with 92 clock gates. Placement passed its
checks once the edge keep-outs left the row-end caps free (commit 3553474).

Clock stage and global routing
------------------------------

.. list-table:: Slack from the flow's reports (ps)
   :header-rows: 1

   * - point
     - setup WNS at SS
     - setup TNS at SS
     - hold WNS SS / TT / FF
   * - clock stage, before repair
     - -499.8
     - -214,102
     - -205.8 / not read / -128.0
   * - clock stage, after repair (4,490 hold buffers)
     - -51.6
     - -19,186
     - met / not read / met
   * - global route, before repair
     - -306.2
     - -121,183
     - -185.8 / -161.0 / -169.7
   * - global route, after setup repair
     - -174.2
     - -18,162
     - hold repair from -139.2 at SS on 11,120 endpoints

Global routing had no overflow (M2 at 28.9%, 15.3% over all layers). The port groups at the
clock stage lay from -11.8 to +13.7 ps of the mean at SS, but single port registers reached
-73.5 and +68.0 ps (crossbar skid registers behind inferred gates).

The main finding is that the clock stage's balance does not survive global routing. Hold was met
everywhere after the stage's repair on placement parasitics, yet read -186 to -161 ps on 11,120
endpoints once the clock nets had global-route parasitics. The clock stage estimates clock wires
as M5, and its own judging session used the same estimate, so the branches that the stage builds
to a common arrival (the port groups' delay chains, the gates copied to their leaves) are timed on
wires that global routing lays differently. The next round must judge the tree on global-route
parasitics, or build the chains after global routing of the clock nets. The worst setup paths
after repair end at the enables of gates copied to their leaves (``_53031__leaf_1/ENA``) and at
slice 6's ``scan_in[1]``, which the slice's new 150 ps transition limit now exposes at the top.

Hold repair at global routing had printed no iteration after 30 minutes and was stopped, so no
global-route database was written. Not run: detailed routing, the ECO stage, sign-off, flat timing
on this cluster. Run cluster-clock-4 (commit 363d467) changed the clock stage after this run.
