Cluster clock stage: leaf slew and port groups at FF
====================================================

Run cluster-clock-4: the clock stage of commit 363d467, with one line older (see below), on main's synthesis, floorplan and
placement of the cluster (commit 25ebcd9) and the routed slice's views at the freeze outline. The
stage ran by the Makefile's recipe command on four threads in 1,530 s. Figures at SS, TT and FF come
from a separate OpenSTA session on the saved ``cts.odb`` with placement parasitics and the clock
wire estimated as M5, which takes the port registers and the mean arrival as sign-off does. Global
routing was not run.

Clock-pin slew
--------------

The slice's tree meets 60 ps of clock slew at TT with the BUFx12f alone and leaves of 20 sinks within
40 um. The cluster used the same leaf size but also let the builder take the BUFx8 and BUFx4f, and the
clock gates copied to their leaves took the place of the leaf's buffer as one ICGx4 each. On
cluster-clock-3 the worst leaves were these two kinds:

.. code-block:: text

   slew 238.0  BUFx8   clkbuf_4_0_0_clk_geo_regs   15 sinks, 142 um
   slew 156.4  ICGx4   _53054__leaf_1              20 sinks,  95 um
   ICGx4 leaves 486, 187 over 60 ps; BUFx8 leaves 334, 43 over 60 ps

The builder now takes the BUFx12f alone, and a leaf's loads are split by location into groups of at
most eight, each behind a copy of the gate at the group's centre. The 838 gate copies now drive their
leaves within 60 ps except two. Their own clock inputs are the new worst case, though. Each leaf's
buffer had one load on the net above it and now has up to three copies further apart, so a BUFx16f of
the gated branch drives 26 to 29 copies over 110 um:

.. code-block:: text

   slew 315.4  BUFx16f  clkbuf_0__29898_   28 sinks, 107 um  (gate _53007's copies)
   slew 231.3  BUFx12f  clkbuf_4_0_0_clk_geo_regs   15 sinks, 142 um

The second line is a branch buffer of the builder's H-tree that drives the distributor's sparse
registers itself, which the buffer change did not cure.

Port groups at SS and FF
------------------------

A group's chain was set to the mean at SS alone. The path from the west pin to a west group is nearly
all cells, which speed up more from SS to FF than the wires on the mean's paths, so the west groups
came out 36 to 55 ps early at FF. After the SS setting each chain now takes the stage count that makes
the larger of its errors at SS and FF least, in sign-off's measure of the mean. The flow's log shows
that one stage moves a west group by about 19 ps at SS and only about 10 ps at FF, and that the gap
between the corners grew to about 60 ps on this tree:

.. code-block:: text

   Clock: port group west_0 -5.4 ps from the mean at SS and -56.2 at FF, 5 stages +1
   Clock: port group west_0 +12.0 ps from the mean at SS and -47.9 at FF, 6 stages +0

The stage delay in that choice was taken from the chain's input to the group's registers, so it
counted the group's own tree (about 100 ps) as part of the chain. The second stage for west_0 and
west_3 was therefore refused. Commit 363d467 counts the chain alone, a change made after the run had
read the script, so that version has not yet run.

Results
-------

.. list-table:: Clock stage after its own repair (judged on cts.odb)
   :header-rows: 1

   * - figure
     - cluster-clock-3
     - cluster-clock-4
   * - setup WNS / TNS at SS (ps)
     - -50.2 / -17,795
     - -62.3 / -20,278
   * - hold WNS at SS, TT, FF
     - met
     - met
   * - port registers from the mean at SS (ps)
     - -91.1 to +55.9 (4 beyond 46.9)
     - -41.3 to +29.5 (none beyond)
   * - at TT
     - -50.7 to +52.1 (4 beyond)
     - -31.0 to +16.0 (none beyond)
   * - at FF
     - -55.0 to +50.0 (350 beyond)
     - -53.0 to +33.6 (227 beyond)
   * - west groups' means at SS / FF (ps)
     - -21.5 to -7.5 / -54.1 to -36.5
     - +9.9 to +25.9 / -49.5 to -33.6
   * - clock pins over 60 ps at TT
     - 2,588, worst 238.0
     - 1,471, worst 315.4
   * - hold buffers
     - 4,490
     - 7,048

The four crossbar skid registers behind leaf gates now lie within the limit at every corner (worst
-41.3 ps at SS), since the gate copies sit nearer their registers. The 227 registers beyond 46.9 ps at
FF are the groups west_0 and west_3 (-47.4 and -49.5 ps on average).

Open
----

- The groups west_0 and west_3 miss at FF by up to 6 ps. The corrected stage step should give each a
  sixth or seventh stage, at about +31 ps at SS and -38 ps at FF.
- The copies' clock inputs need a driver near them. Keeping the leaf's buffer in place to drive its
  copies would restore the old load above it, at one buffer's delay on the gated registers.
- H-tree branch buffers that drive sparse registers directly (up to 150 um) still read 150 to 231 ps.
- Setup at SS lost 12 ps and hold repair inserted 2,558 more buffers than in cluster-clock-3. Neither
  was traced in this run.
