Clock stage on the slice of run slice-route-9: late port registers on chains of their own
=========================================================================================

Run cluster-clock-14 ran the cluster's clock stage (``flow/mvr_cluster/cts.tcl``) twice on one
cluster placement. ``make cluster-final`` built the cluster's synthesis, floorplan and placement at
commit 65a4f8a on the slice views of run slice-route-9, on the machine of that run, and its clock
stage stopped. The second attempt ran the stage with the chains for late port registers of commit
aeef7e9 on the same placement database, on 6 threads where make uses 8; its
log matched the first attempt's figure for figure through the end of the first balance round.

.. list-table::
   :header-rows: 1

   * - attempt
     - clock stage
     - result
   * - 1
     - as at 65a4f8a, 2,412 s
     - stopped with 5 port registers beyond 46.9 ps of the mean, up to +128.1 ps at SS
   * - 2
     - port registers still beyond the limit after a round leave their groups for chains of their
       own; four balance rounds, 2,822 s
     - passed: no port register beyond 46.9 ps; -16.0 to +40.3 ps of the mean at SS and -23.8 to
       +20.3 ps at FF after the repair

Late registers moved to later leaves
------------------------------------

Port group east_crossbar_1 holds 150 registers below the crossbar gate. Its tree stands at the east
edge (root at x = 699 um), and 14 of its registers stand 40 to 100 um further west: ten flags of the
view ports' vertex skids (``in_ready`` of all four ports, ``out_valid`` and ``spare_valid`` of ports 0,
2 and 3), the triangle skids' ``spare_valid`` of ports 1 and 3 and ``u_xbar.g_port[3].triangle_room``,
at x = 599 to 629 um, and ``u_xbar.g_port[2].u_vertex_out.spare_data[93]`` at x = 657 um. The tree's
leaves reach them through long wires and split buffers. In each
balance round the move of late registers put those more than 30 ps from the mean on the leaf within
40 um whose other registers stood nearest the mean; the slew step then split each leaf that had
taken them, one more stage for every register on it:

.. list-table::
   :header-rows: 1

   * - end of round
     - port registers beyond 46.9 ps
     - latest at SS
   * - 0
     - 14
     - +72.5 ps, ``u_xbar.g_port[0].u_vertex_out.out_valid``
   * - 1
     - 9
     - +125.9 ps, the same
   * - 2
     - 5
     - +128.1 ps, ``u_xbar.g_port[0].u_vertex_out.in_ready``, behind four split buffers in series

Chains of their own
-------------------

In the second attempt, at the end of the first round the 14 registers beyond the limit left their
group. By location they made two new groups, straggler_0 (13 registers) and straggler_1 (1), each
with a root buffer at its centre hung on a chain of delay stages from a tap below the crossbar gate,
as the port groups are; the next round's balance set them at SS and FF with the others:

.. code-block:: text

   Clock: port group straggler_0, 13 registers beyond the limit on the crossbar branch, +110.6 ps from the mean at SS
   Clock: port group straggler_1, 1 registers beyond the limit on the crossbar branch, +117.6 ps from the mean at SS
   Clock: port_group_straggler_0_chain, 13 registers, -0.7 ps from the mean at SS and -1.7 at FF, 8 stages
   Clock: port_group_straggler_1_chain, 1 registers, +5.6 ps from the mean at SS and +0.5 at FF, 8 stages
   Clock: port registers at SS from -15.7 (...) to +41.0 ps (vp1_vtx_data[117]) of the mean
   Clock: port registers at FF from -22.6 (vp3_vtx_data[99]) to +20.3 ps (...) of the mean
   Clock: 0 port registers beyond 46.9 ps of the mean

(The first two lines are the groups' arrival while their root buffers still hung on the first
register's leaf, before their chains were built.) After the stage's repair the slice pins came at
657.7 to 664.5 ps against a target of 661.5 ps, the tree took 6,310 hold buffers, and utilization
stood at 70.6% of the core. On placement estimates after the repair, setup stood at -38.8 ps at SS
(TNS -1,172 ps) and hold at -139.0 ps at SS and -112.7 ps at FF, for the routing stage to repair.

This placement was built on the views of run slice-route-9. The flow builds the cluster on the
views of run slice-route-10, where the clock stage runs again.
