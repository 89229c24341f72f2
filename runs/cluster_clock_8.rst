Cluster clock stage: clock pin slew
===================================

Run cluster-clock-8 is the cluster's clock stage of commit c1cb918 on the synthesis, floorplan and
placement of run cluster-groute-4 and the views of run slice-route-5, run by hand at four threads
(``openroad -threads 4`` with the environment of ``make cluster-cts``). It follows run
cluster-clock-7, which left 133 clock nets over 65 ps at SS on their strongest driver.

Cause
-----

``cts_tree.odb`` of cluster-clock-7 was timed at SS and TT on placement estimates with the clock wires
as M5, as the stage does. Of 11,280 clock pins, 144 were over sign-off's 60 ps at TT and 531 over
50 ps. The worst nets fell into four kinds:

.. list-table:: Worst clock nets of cluster-clock-7 (ps, placement estimates)
   :header-rows: 1

   * - net
     - driver
     - loads
     - farthest load (um)
     - SS
     - TT
   * - ``clknet_4_3_0_clk_geo_regs``, a node of the builder's H-tree
     - BUFx24
     - 2 split buffers
     - 146.3
     - 118.4
     - 115.6
   * - ``_53018__leaf_16``, a gate copy
     - ICGx5
     - 7 registers and a dummy load
     - 85.1
     - 106.7
     - 85.2
   * - ``slice_clock_h0c0``, a slice column
     - BUFx24
     - 2 slice pins
     - 52.5
     - 94.3
     - 87.0
   * - ``clknet_4_14_0_clk_geo_regs_split_0_split_0``
     - BUFx24
     - 5 registers and a buffer
     - 94.8
     - 90.4
     - 86.6

Every one of them is set by its wire, not its driver. A stronger driver only loaded the net above it.
The gate copies' registers lie within 15 um of the copy, but each leaf's dummy load went into one
copy's group, and legalization had left those dummy loads 80 um away (``clkload255`` at x = 535.7 um
for a copy at 606.8 um). The earlier split placed its buffers at the centres of far groups, so the
long wire stayed on the split net, and a second split of the same net failed on the names of the
first. Slews that the wire sets hardly fall from SS to TT: the upper tree nets read 0.97 of their SS
value at TT and the gate copies 0.79, so the stage's 65 ps at SS was not 49 ps at TT, as assumed.

Fix
---

The gate copies no longer replace the leaf's buffer, which now drives them, and the builder's dummy
loads leave the copied leaves and any net where they lie more than 20 um from the driver. A copy that
is still slow on ICGx5 becomes two copies side by side, so its registers keep the same depth as the
others of the gate. A buffer whose loads lie more than 60 um away is split at once, with the buffer of
a far group halfway to it and far loads in halves at least. A split of a split net takes new names,
and a split that would only repeat its driver is not made. Each slice pin takes a buffer of its own
beside it. The limit is 50 ps at SS, which is at most 50 ps at TT on every kind of net.

The first try split the nodes of the H-tree, whose two loads lie on opposite sides, into one group
whose halfway buffer stood on the driver, six times over. It was stopped during its port-group chains
and the halving of far loads was added. In the run, the first slew step resized or split 251, 86, 35,
7, 3 and 2 drivers in its six rounds, and the second step 4. The stage then listed::

    Clock: 2 clock nets over 50 ps at SS
    Clock:   95.4 ps tck (port)
    Clock:   52.8 ps clk_geo (port)

Results
-------

.. list-table:: Clock stage, placement estimates, clock wires as M5 (ps)
   :header-rows: 1

   * - figure
     - cluster-clock-7
     - cluster-clock-8
   * - clock pins over 60 ps at TT
     - 144
     - 1 (``tck`` at its port, 72.0)
   * - clock pins over 50 ps at TT
     - 531
     - 1 (the same)
   * - worst ``clk_geo`` pin at SS / TT
     - 118.4 / 115.6
     - 52.8 at SS on the net from the port, no pin over 50 at TT
   * - setup WNS / TNS at SS, before repair
     - -428.1 / -220,881
     - -400.7 / -211,978
   * - hold WNS at SS / FF, before repair
     - -166.8 / -119.6
     - -166.1 / -103.6
   * - hold TNS at FF, before repair
     - -34,095
     - -51,208
   * - setup WNS / TNS at SS, after repair
     - -49.9 / -9,855
     - -67.6 / -26,563
   * - hold after repair, buffers
     - met at SS and FF, 4,286
     - met at SS and FF, 4,833
   * - port group means at SS
     - within 33
     - -15.4 to +26.6
   * - port group means at FF
     - west -34.8 to -54.4
     - west -35.5 to -10.1, east -15.6 to +5.6
   * - stage time
     - 1,616 s at 8 threads
     - 2,126 s at 4 threads

Port group means are in sign-off's measure of the mean, read on ``cts.odb`` after repair. The west
groups now lie within the 46.9 ps window at FF too. Which of the changes moved them was not
traced.

Open items
----------

Setup after repair is 17.7 ps worse than cluster-clock-7's (-67.6 ps at SS, the worst endpoint slice
6's ``scan_in[0]``) and hold took 547 more buffers, although both were better before repair. The port
registers behind gate copies spread from -52.5 to +58.0 ps of the mean at SS, where cluster-clock-7
gave -39.9 to +54.0. ``tck`` is over the limit at its own port pin, where the SDC's input transition
sets it. The stage prints slews at SS only, which bound those at TT, and the TT figures above come
from a separate session with the TT Liberty. Sign-off's extracted slews and the routing stage were
not run on this database.
