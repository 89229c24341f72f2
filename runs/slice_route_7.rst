Slice rebuilt from an empty build, input hold margin in the ECO stage
=====================================================================

Run slice-route-7 built the slice from synthesis with ``make slice-views`` on 8 threads, on a new
machine with an empty build folder, at commit 6d9f8cb, whose slice flow is that of run
slice-route-6 (commit de4ead6). Sign-off run slice-signoff-11 read it whole and failed on one hold
path at TT. The ECO stage was then changed (commit 238e581) and run again from the same routed
database, followed by the finish stage and the views, and sign-off run slice-signoff-12 read the
result whole.

The rebuild did not repeat run slice-route-6
--------------------------------------------

With the same flow files and thread count, the rebuilt slice came out a little different: cell area
4,266.4 against 4,268.7 um2 and wire length 209,168 against 209,145 um, and sign-off read setup at
SS +18.2 ps in place of +12.0 ps. The difference was not traced. A rebuild on another machine
should therefore be expected to repeat the figures only within a few picoseconds.

Hold at TT
----------

.. code-block:: text

   FAIL  slack        51 of 54 items passed
           fail hold/func/TT: -0.001922 ns (at least 0), bc_wake to u_ctrl.wake_sampled$_SDFF_PN0_/D;
           1 of 11264 endpoints miss, by 0.001922 ns in all

This is the path that lost 17.9 ps in the ECO stage of run slice-route-6. On the routed database
before the stage, in the stage's own timing session, it read +19.9 ps at TT, outside the stage's
16 ps margin for endpoint buffers, so it got none. The stage's repair and reroute then took the
load of the input buffer ``input3524`` from 12.85 to 7.76 fF, its output slew from 56.7 to 35.0
ps, and the delay of the AND2 ``_37507_`` behind it from 63.2 to 41.7 ps at TT, so the path lost
21.8 ps. The input ports' hold paths are short and start at a fixed external delay, so a sharper
slew on the input buffer is a large part of their delay.

The ECO stage now lists the endpoints of every hold path from an input port within 30 ps for an
endpoint buffer, besides the endpoints within 16 ps. On this slice that added 138 endpoints, and the
stage put in 392 buffers at endpoints in place of 316 (the others had less than 50 ps of setup
room). The margin is set in the ECO stage itself, because the slice's clock file is an input of its
clock and routing stages too.

.. list-table:: Sign-off of the rebuilt slice
   :header-rows: 1

   * - figure
     - slice-signoff-11 (first ECO stage)
     - slice-signoff-12 (commit 238e581)
   * - setup at SS
     - +18.2 ps
     - +14.9 ps
   * - hold at SS / TT / FF
     - +1.8 / -1.9 / +1.9 ps
     - +29.2 / +21.3 / +5.4 ps
   * - port registers from the mean
     - within 46.9 ps
     - 40.1 ps
   * - clock pin slew at TT
     - within 60 ps
     - 32.8 ps
   * - static drop at peak
     - within
     - 0.35%
   * - power over the workload
     - 37.66 mW
     - 37.67 mW
   * - cell area, utilization
     - 4,266.4 um2
     - 4,272.0 um2, 52.4%
   * - verdict
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS, 28 checks

The ECO stage took 3,465 s in place of 2,947 s. Not run on this slice yet: flat timing, scan and
BIST simulation on its netlist, ``make layout-targets`` and the IR maps, which need the cluster
built on it.
