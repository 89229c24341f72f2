Cluster clock tree with port-register groups
============================================

Run cluster-clock-3: the flow of commit 276c787 on the synthesis of commit c8c6062, through
floorplan, placement and the clock stage, on the routed slice's views of run slice-route-4
(the outline of 162.27 x 120.96 um). The cluster stages ran by the Makefile's recipe commands on
four threads. Figures at SS, TT and FF come from a separate OpenSTA session on the saved
``cts.odb`` with placement parasitics, which reads the port registers and the mean arrival as
sign-off does. Global routing was not run.

Placement first stopped in ``check_placement`` on main's floorplan:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (712).
    PHY_EDGE_ROW_456_Left_356
   [ERROR DPL-0033] detailed placement checks failed.

The edge keep-outs of commit d5558a2 covered the row-end caps on both edges, so every cap read
as out of its row. The keep-outs now begin inside the caps (commit 3553474).

Port registers
--------------

In run cluster-clock-2 the late port registers were hung through chains on taps of the register
tree, one chain per leaf. Many chains landed on one tap, chain ends drove up to 323 clock pins,
and the registers spread from -65 to +97 ps around the mean at SS. The port registers within a
quarter of the die's width of either end are now split by location into groups of at most 160
before the tree is built, each behind a root buffer of its own, and the builder gives each group
its own tree. On this netlist they are 517 ungated registers at the west end (4 groups) and
1,252 view-port registers behind the crossbar root gate (8 groups), which stay below that gate.
Each group's root is then hung on the latest free tap of its own branch through a chain that is
set to the mean at SS:

.. code-block:: text

   Clock: port group west_3 +13.6 ps from the mean late arrival 922.0 ps at SS
   Clock: port group east_crossbar_1 -16.1 ps from the mean late arrival 922.0 ps at SS

Two attempts failed on the way. One tree over all view-port registers (165 by 100 um) spread
115 ps at SS, since the builder reached the inner ones through a repeater. With eight chains from
the gate's own output, rebuilding one chain moved the others by up to 60 ps, and a west group
ended 99 ps late on a one-stage chain from too late a tap. Each chain now starts from a tap that
no other group uses and keeps three stages in hand.

The crossbar gate's enable flop was first clocked from its gate's own clock net, as the plan
places it. That net arrives about 645 ps ahead of the mean at SS, since the gate heads a gated
tree of its own, and setup into the flop then missed by 310 ps. The flop now hangs on a chain of
its own to the mean (-4.2 ps at SS, -24.2 ps at FF), and the hold miss on its scan input is gone.

Results
-------

.. list-table:: Clock stage after its own repair (cluster-clock-2 on 4bd822f's netlist, this run on c8c6062's)
   :header-rows: 1

   * - figure
     - cluster-clock-2
     - cluster-clock-3
   * - setup WNS / TNS at SS (ps)
     - -25.1 / -2,404
     - -21.8 / -1,025
   * - hold WNS at SS, TT, FF (ps)
     - -127.1, -138.0, -138.9
     - met, met, met
   * - port registers from the mean at SS (ps)
     - -65.2 to +96.8 (294 beyond 46.9)
     - -70.6 to +43.4 (3 beyond)
   * - at TT
     - -69.3 to +98.6 (347 beyond)
     - -44.0 to +28.7 (none beyond)
   * - at FF
     - -80.3 to +100.2 (359 beyond)
     - -29.8 to +27.3 (none beyond)
   * - clock pins over 60 ps of slew at TT
     - 378, worst 328.6 ps
     - 1,770, worst 176.2 ps
   * - hold buffers
     - not counted
     - 2,935

The groups' own spread is small: the west groups lie within 3 ps of their own means, and the
view-port groups within 8 ps except group 0 (-39.4 to +15.1 ps at SS). Before repair the stage
read hold -184.2 ps at SS and -117.6 ps at FF, mostly scan paths out of registers behind inferred
gates copied to their leaves (that branch reaches 138 ps early at SS), and setup -360.4 ps at SS
on the crossbar skids into the view-port registers.

Open
----

- Three port registers miss 46.9 ps at SS: the crossbar skid registers
  ``u_xbar.g_slice[7].u_vertex.place[3][103]`` and two more behind inferred gates copied to
  their leaves (-70.6 and +43.4 ps). The groups take only ungated registers and those behind the
  crossbar root gate, so these stay with their gates' leaves.
- Clock-pin slew at TT exceeds 60 ps on 1,770 pins (worst 176.2 ps on
  ``u_xbar.g_port[0].u_vertex_out.spare_data[101]``), on placement parasitics with the clock wire
  estimated as M5. The builder's leaves, not the group chains, set it.
- The hold repair at the clock stage still inserts 2,935 buffers, since the leaf-gate branch
  comes out early. Global routing and its repair were not run.
- The new slice views (outline 167.35 x 125.28 um) arrived during this run. The flow of this
  commit was started again from synthesis on them (die 705.24 x 352.62 um, the bumps file
  rewritten from its grid); its clock stage set every port group within 13.7 ps of the mean at
  SS, and its figures follow.

.. list-table:: Clock stage on the new slice views (flow's own reports, SS and FF)
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS / TNS at SS (ps)
     - -499.8 / -214,102
     - -51.6 / -19,186
   * - hold WNS at SS, FF (ps)
     - -205.8, -128.0
     - met, met
   * - port registers from the mean late arrival at SS (ps)
     - -73.5 to +68.0 (the crossbar skid registers behind leaf gates)
     -
   * - hold buffers
     -
     - 4,490

Read in the judging session, the new views' clock stage has setup -50.2 ps at SS (TNS -17,795 ps),
hold met at SS, TT and FF, and 2,588 clock pins over 60 ps at TT (worst 238.0 ps on
``u_distributor.state[4]``). The port registers lie from -91.1 to +55.9 ps of the mean at SS and
-50.7 to +52.1 at TT (4 beyond 46.9 at each, the crossbar skid registers behind leaf gates), but
from -55.0 to +50.0 ps at FF with 350 beyond: the four west groups, set to the mean at SS with
chains of delay stages, come out 36 to 55 ps early at FF, while the view-port groups stay within
22 ps. The chains are set at SS alone, so the next step is to set each chain's length against
the group's error at both SS and FF.
