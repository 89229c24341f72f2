Cluster of the make signoff run at b571e6d
==========================================

Run cluster-route-11 is the cluster of the ``make signoff`` run that made slice-route-12: a clean
checkout of commit b571e6d, on the machine of that run, on 8 threads (14 for detailed routing), on
the views of slice-route-12. This record gives the stages that have ended; the run goes on from
the stage named last.

Synthesis, floorplan and placement took 31, 123 and 192 s.

Clock stage
-----------

The stage passed in 3,085 s. No port register stood beyond 46.9 ps of the mean after the first
balance round, so no register left its group for a chain of its own. After the repair the port
registers stood -27.8 to +32.8 ps of the mean at SS and -28.1 to +24.4 ps at FF, the slice pins at
752.5 to 755.0 ps against a target of 755.7 ps, and the tree took 7,283 hold buffers. On placement
estimates after the repair (``cts_slack.rpt``) setup stood at -32.7 ps at SS (TNS -3.00 ns) and
hold at -153.1 ps at SS and -125.2 ps at FF.

Routing stage
-------------

Both global routes ended with no overflow (15.26% of the resources in use, 1,203,359 um of wire at
the second). The stage took 1,799 s. The second repair, on global-route parasitics, found 1,003
setup and 141 hold endpoints, resized 711 cells (405 threshold swaps) and added 62 buffers.

.. list-table:: After the second repair (``groute_slack.rpt``), ps
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - SS
     - -43.4
     - -4,086.6
     - -1.2
     - -1.2
   * - TT
     - 0
     - 0
     - -22.4
     - -22.4
   * - FF
     - 0
     - 0
     - -31.2
     - -111.1

Detailed routing, on 14 threads, started after it.
