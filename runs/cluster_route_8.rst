Cluster routed with the spread clock plan, cut off in its ECO stage
===================================================================

Run cluster-route-8 built the cluster with ``make cluster-final`` at commit 6d9f8cb on the views of
run slice-route-6: the clock plan of runs cluster-clock-10 and -11 (port groups split at gaps, clock
driver clumps spread, test control buffers clear of the straps), sixteen detailed-routing iterations
and the ECO stage's 20 ps hold margin. The machine was replaced while the ECO stage's global routing
ran, and every database and log of the run went with it. The figures below were read from the logs
while the run went on. The clock stage's figures were taken on its tree database, and they decided
the final balance that the clock stage now makes (commit d4eb795).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock stage, 8 threads
     - 1,776 s
     - tree built to the plan, clumps spread
   * - global routing stage
     - 1,056 s
     - no overflow
   * - detailed routing, 14 threads
     - 4,248 s
     - 20,019 markers after the first pass, 2 after the sixteenth iteration
   * - ECO stage, extraction
     - not finished
     - setup -64.0 ps at SS (TNS -6,559 ps); hold -16.8 ps at SS, -37.0 at TT, -60.8 at FF (TNS
       -2,650 ps); 26 buffers without loads removed; 2,566 endpoints inside the 20 ps hold margin

Clock tree after the spread
---------------------------

The clump spread and the last slew step moved the registers' mean arrival 32.3 ps later at SS,
and the tree builder's balance did not follow them:

.. list-table:: Arrival against the mean of the top's registers, tree database
   :header-rows: 1

   * - leaves
     - SS
     - FF
   * - port group ``west_0``
     - -37.9 ps
     - -9.0 ps
   * - port group ``west_1``
     - -26.6 ps
     - -39.5 ps
   * - slice clock pins, against their target
     - -12.6 ps
     -
   * - crossbar gate's enable flop ``u_xbar.gate_enable``
     - -27.4 ps
     - -45.4 ps
   * - ``bc_west_last``
     - -73.9 ps
     - -49.9 ps
   * - ``u_xbar.g_slice[7].u_vertex.place[3][68]``, on a gate copy
     - -67.1 ps
     - -23.2 ps

Twelve of the thirteen port groups stood outside their 5 ps window and the slices outside their
10 ps. ``bc_west_last`` was one of four leaves of the ``bc_west`` registers' gate that the slew step
had not split while it split the others, so it stood a stage early. The clock stage now balances
the tree once more after the spread (see the clocking section of the specification). On this tree
database the new tail took the port registers from -73.9 to +32.5 ps at SS (-49.9 to +20.2 ps at
FF, 3 beyond 46.9 ps) to -27.0 to +27.3 ps (-31.1 to +15.3 ps at FF, none beyond), and the slices
from -12.6 to +3.8 ps.

The stage also left 36 drivers off the spread grid and 29 grid points off the die or at its edge,
and its spread drivers and test control buffers PLACED, so that the routing stage's legalization
could move them back. They now leave the stage FIRM and stay so through the routing stage
(commit f4aa896).

Router markers
--------------

Both markers left after the sixteenth iteration are M3 spacing shorts between the VSS strap's via
stack at x = 530.66 to 530.98 um and ``scan_en_tree_0_709``, at (530.93, 195.5) and (530.93,
196.0) um. The net's scan enable pins on ``u_xbar.g_slice[7].u_triangle.place[2][10]`` and
``place[3][10]`` lie at x = 530.73 and 530.68 um, under the strap. Four of the five markers of runs
cluster-route-7 and -8 join a scan enable tree net at a strap stack in the same way, so the cause
is a scan enable pin placed under a stack, and not the number of iterations. The run was lost
before a repair of the two could be tried.

What was not run
----------------

The ECO stage's repair and detailed routing, the finish stage, the sign-off run and the project's
checks were not run.
