Clock and routing stages on the slice of run slice-route-11
===========================================================

Run cluster-clock-15 built the cluster with ``make cluster-cts`` and then ``make cluster-groute``
at commit 319ea69, in a checkout and build of its own, on the slice views of run slice-route-11,
on 8 threads, while the slice of run slice-route-12 was made. That slice failed its sign-off by one
hold endpoint, so no stage after global routing was run on it; the run shows how the clock and
routing stages meet a slice layout other than that of slice-route-10. Synthesis, floorplan and
placement took 37, 158 and 231 s.

Clock stage
-----------

The stage passed in 3,181 s. After the first balance round 12 port registers stood beyond 46.9 ps
of the mean and left their groups for chains of their own (commit aeef7e9); after the later rounds
none did. After the repair the port registers stood -18.4 to +40.6 ps of the mean at SS and -29.7
to +25.9 ps at FF, the slice pins at 737.8 to 743.7 ps against a target of 756.0 ps, and the tree
took 6,831 hold buffers.

Routing stage
-------------

Both global routes ended with no overflow (15.25% of the resources in use, 1,203,095 um of wire at
the second). The stage took 1,913 s. The first repair, on placement estimates, found 757 setup and
671 hold endpoints; the second, on global-route parasitics, found 1,064 setup and 322 hold
endpoints, resized 822 cells (541 threshold swaps), and added 72 buffers and 242 hold buffers.

.. list-table:: After the second repair (``groute_slack.rpt``), ps
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - SS
     - -51.9
     - -1,502.5
     - -11.9
     - -32.7
   * - TT
     - 0
     - 0
     - -12.5
     - -78.9
   * - FF
     - 0
     - 0
     - -20.0
     - -188.6

Run cluster-route-10, on the slice of slice-route-10, had ended this stage at -30.5 ps of setup with
hold met.
