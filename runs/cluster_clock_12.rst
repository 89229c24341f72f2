Clock stage's last balance on a fresh placement
===============================================

Run cluster-clock-12 is the first use of the clock stage's last balance (commit d4eb795) on a
placement of its own, in five attempts. The earlier trial of that balance ran on the tree database
of run cluster-route-8, which was lost with its machine. Each attempt ran ``flow/mvr_cluster/cts.tcl``
on 8 threads (the second on 6, by hand into a folder of its own) on the cluster's placement, after
synthesis at the RTL of commit 1b37852 with the skids' spare registers kept ungated (91 inferred
clock gates and the root gate, 8,492 flops, as before the RTL change).

.. list-table::
   :header-rows: 1

   * - attempt
     - commit, slice views
     - result
   * - 1
     - ada24c2, first build of run slice-route-7
     - stopped in the third trim of the builder's chains (``invalid command name "NULL"``)
   * - 2
     - 52640cc, the same views, by hand
     - tree written; port registers -27.6 to +37.2 ps from the mean at SS and -36.1 to +22.9 ps at
       FF, none beyond 46.9 ps; slices 6.9 ps early; on placement estimates after repair, setup
       -57.3 ps at SS (TNS -650 ps), hold -51.7 ps at SS and -75.5 ps at FF, 5,363 hold buffers
   * - 3
     - 8d8928b, views of run slice-route-7 after its second ECO stage
     - stopped on purpose with the tree written: 129 port registers beyond 46.9 ps, up to +111.6 ps
       at SS (``u_distributor.head_data[209]``), all in port group ``west_0``
   * - 4
     - 3711f95, as attempt 3
     - the changes that made a group later were taken back, but ``west_0`` still stood +72.4 ps at
       SS and +27.2 ps at FF on its shortest chain, and the stage stopped the same way (129 port
       registers beyond 46.9 ps, up to +74.8 ps at SS)

Name of an added stage
----------------------

The second trim adds a stage after a chain's last one under the name of that stage with
``_delay_0``. After the clump spread and its slew step, such a stage can stand apart from the chain,
so the third trim met the same chain one stage shorter and created the same name again, and
``odb::dbInst_create`` returned NULL. Added stages now take a free name, in the builder's chains and
in the slice chain (commit 52640cc).

A chain that went later as it got shorter
-----------------------------------------

In the third attempt the balance rounds moved port group ``west_0`` the wrong way:

.. code-block:: text

   Clock: port_group_west_0_chain, 129 registers, +20.0 ps from the mean at SS and -20.0 at FF, 6 stages +0
   Clock: port_group_west_0_chain, 129 registers, +47.2 ps from the mean at SS and -7.1 at FF, 6 stages -1
   Clock: port_group_west_0_chain, 129 registers, +128.1 ps from the mean at SS and +38.4 at FF, 5 stages -3
   Clock: port_group_west_0_chain, 129 registers, +109.1 ps from the mean at SS and +47.2 at FF, 1 stages +0

The balance takes each stage as a fixed delay and removes stages from a late group. The stages stand
evenly along the way from the tap to the group, so they are its repeaters as well, and after the
clump spread had moved the group's leaf drivers at the die's west edge (clumps at x = 3.2 um), each
stage removed left a longer wire and made the group later. The balance now takes back a change that
leaves its group further from the mean and holds that group for the rest of the balance (commit
3711f95). The second attempt, on the other slice views, had not met this, since its placement
differed.

The group's own tree
--------------------

In the fourth attempt ``west_0`` went back to six stages after the wrong move, and stood +150.6 ps
at SS there, where it had stood +47.7 ps before, so its chain was not the cause. Its root
``clkbuf_0_port_group_west_0`` was one of 23 clock drivers in a clump at (3.3, 172.0) um, at the
core's west edge, where the west port groups' trees, two gated roots and a builder's delay chain meet
beside the input pins. The spread puts a clump's drivers on a grid of 5.4 by 1.08 um around its
centre, and with five columns half of that grid fell beyond the edge. Those drivers took whatever
free sites the search found, away from their loads. A clump now spreads on a grid kept inside the
core (commit b1f8873), which did not cure the group (below).

Fifth attempt
-------------

The clock stage of commit b1f8873, started on the same placement as the first stage of run
cluster-route-9, did not cure it. Before the spread ``west_0`` stood +21.5 ps at SS and -19.0 ps at
FF on six stages, and in the first balance round after the spread +90.1 ps at SS and +35.2 ps at FF
on one stage, with the same 129 port registers beyond 46.9 ps (up to +94.9 ps at SS). The edge grid
is therefore not the cause, or not the whole of it, and the cause of the group's lateness after the
spread is open. The stage had not ended when this record was written. None of the attempts reached
the routing stage.
