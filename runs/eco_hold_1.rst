ECO stage's hold estimate against the finished layout
=====================================================

Record eco-hold-1 compares, on the layout of run cluster-route-7, the hold slack at FF that the
cluster's ECO stage gave each endpoint that it repaired with the slack of the same endpoint on the
finished layout. The ECO stage times the nets that it changes on global-route estimates and the
others on the extracted wires of the routing stage; its detailed routing then lays every wire again.

Method:

* ``scripts/measure/endpoint_hold.tcl`` in sta, one thread, functional mode
  (``constraints/mvr_cluster/func.sdc``), FF Liberty as sign-off run cluster-signoff-10 read it,
  on the finished netlist ``final.v`` of run cluster-route-7, once with the finish stage's
  ``final.spef`` and once with the ECO stage's starting ``eco_route.spef`` (the routed wires before
  the ECO; nets that the ECO added have no parasitics there). Each lists every endpoint within
  40 ps of hold slack.
* ``scripts/measure/eco_hold_compare.py`` against the ECO stage's ``reports/eco_endpoints.rpt``,
  whose last column is the stage's own slack after its legalization.

Results:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints listed by the ECO stage and within 40 ps after finishing
     - 1,440
   * - finished minus the ECO stage's slack: minimum, 5%, median, 95%, maximum (ps)
     - -25.6, -19.6, -9.0, +4.8, +19.3
   * - endpoints short at FF on the finished layout (sign-off run cluster-signoff-10: 346)
     - 345
   * - of these, slack on the starting wires 10 to 15 ps
     - 290
   * - 15 to 20 ps; 20 ps or more
     - 24; 10
   * - under 10 ps (inside the stage's margin of 10 ps)
     - 21

The ECO stage's estimate of its repaired endpoints is a median 9 ps and for one in twenty 20 ps or
more above what the finished wires give. Most endpoints that miss at the end are endpoints that the
repair brought just over its 10 ps margin. The margin of the ECO stage's hold repair is raised to
20 ps (``eco_hold_margin_ps`` in the cluster's ECO script), first used by run cluster-route-8. It
does not cover the one in twenty repaired endpoints that lose more than 20 ps, nor the endpoints that
the stage leaves alone and whose re-laid wires lose slack; a repair after the ECO's routing would.

Not done: the slack that the stage gave the nets that it changed was not taken apart into clock and
data; the comparison covers FF in functional mode only.
