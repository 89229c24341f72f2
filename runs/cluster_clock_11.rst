Clock driver clumps spread in the clock stage
=============================================

Run cluster-clock-11 ran the clock stage of commit 9401174 by hand on the main build's placement
(``place.odb`` of run cluster-clock-10) into a folder of its own, on 4 threads, and then its
global-routing stage on 4 threads. Two earlier trials of the stage, at commits 2d04cf9 and 7e0e76f,
are described below. The baseline is the clock stage database of run cluster-clock-10, which has the
same clock plan without the spread.

Cause
-----

Sign-off run cluster-signoff-8 read its worst VDD drop, 11.97 mV (1.71% against the cluster's 1.6%),
at four BUFx24 roots of the crossbar's gated clocks, ``clkbuf_0__29908_`` to ``clkbuf_0__29911_``,
which stand in one column at x = 535.3 um in four rows. The tree builder roots each gated net at the
centre of its sinks, and the gates come in groups of four with interleaved sinks, so the four roots
start at one point and the legalizer stacks them. Each draws about 48 uA at TT, and each pair shares
one M1 and M2 rail. The drop is in those rails and not in the grid, as sign-off's own voltage file
shows along the rail and on the next VDD rail 0.54 um above:

.. list-table:: VDD drop at the cells' M1 pins, run cluster-signoff-8
   :header-rows: 1

   * - rail y (um)
     - x = 534.0
     - x = 535.3
     - x = 536.0
     - x = 537.5
   * - 207.63 (``clkbuf_0__29910_``, ``_29911_``)
     - 11.46 mV
     - 11.97 mV
     - 6.54 mV
     - 3.36 mV
   * - 207.09 (``clkbuf_0__29908_``, ``_29909_``)
     - 8.80 mV
     - 10.20 mV
     - 3.77 mV
     - 3.50 mV
   * - 208.17
     - 3.54 mV
     - 4.08 mV
     - 3.06 mV
     - 2.60 mV

The clumps were listed on the main build's global-route database (same placement and clock stage as
run cluster-clock-9): every clock driver of BUFx16f or more, with the clock drivers of BUFx12f or
more whose centres lie within 3 um of it. There are 105 clumps with 769 drivers. Currents are
OpenSTA's power per instance at TT on sign-off's activity over 0.7 V, and the drop is from psm on
the same database (see the method below):

.. list-table:: Largest clumps, main build's global-route database
   :header-rows: 1

   * - centre (um)
     - drivers
     - current
     - worst drop
     - drop 4 to 8 um away
   * - (535.1, 207.9)
     - 27: 5 BUFx24, 1 BUFx16f, 21 BUFx12f
     - 596 uA
     - 12.05 mV
     - 2.33 mV
   * - (699.4, 164.3)
     - 8: 1 BUFx24, 5 BUFx16f, 2 BUFx12f
     - 164 uA
     - 9.19 mV
     - 6.05 mV
   * - (699.8, 181.8)
     - 3 BUFx24 (east port group roots)
     - 129 uA
     - 8.86 mV
     - 6.04 mV
   * - (496.8, 196.6)
     - 10: 4 BUFx24 (``_29872_`` to ``_29875_``), 6 BUFx12f
     - 148 uA
     - 6.72 mV
     - 2.25 mV
   * - (528.3, 208.6)
     - 12: 4 BUFx24 (``_29868_`` to ``_29871_``), 8 BUFx12f
     - 172 uA
     - 6.19 mV
     - 2.39 mV
   * - (484.0, 164.7)
     - 8: 4 BUFx24 (``_29861_``, ``_29862_``, ``_29906_``, ``_29907_``), 4 BUFx12f
     - 130 uA
     - 5.60 mV
     - 2.37 mV
   * - (3.3, 172.3)
     - 15: 11 BUFx16f (west port group roots and trunk delay stages), 4 BUFx12f
     - 260 uA
     - 6.36 mV
     - 1.70 mV

Fix
---

After the stage's first legalization, the clumps are found as above and each member is set FIRM on a
grid around the clump's centre, 5.4 um apart in x (the M5 strap pitch, which taps each rail) and
1.08 um apart in y (every second VDD rail), on a free site counted from its row's origin. The
legalizer then runs again around them. The drivers moved up to 15 um, and up to 20 and 31 um at the
west and east ends, where the rows end. On the second trial (commit 7e0e76f) 45 clock nets read over
50 ps at SS after the stage, against 18, up to 63.4 ps, so the stage now fixes the slews again after
the spread and holds the cells afresh::

    Clock: 754 clock drivers in 104 clumps spread
    Clock: slew round 1, 45 clock drivers resized or split, 0 nets over 50 ps at SS on the strongest driver, 0 failed
    Clock: 2 clock nets over 50 ps at SS

The first trial (commit 2d04cf9) spread the drivers found within 2 um of one another before any
legalization. It would miss the columns that the legalizer makes, such as those at x = 535.3 um and
at both ends of the spine, so it was stopped before it reached the spread.

Design review E5 is handled in the same step. Each ``scan_en`` and ``test_mode`` tree buffer is held
FIRM on a free site clear of the M5 straps and their 0.1 um margin through both legalizations of the
stage. On run cluster-clock-10, 36 of 1,092 stood on a strap or its margin after the first
legalization and 37 after the repair::

    Clock: 0 test control tree buffers on a strap or its margin after the repair

Result
------

The drop was computed by psm on each clock stage database with the same inputs: OpenSTA's power per
instance at TT (placement parasitics, sign-off's activity for the top, each slice copy at sign-off's
own figure), the 245 VDD feed points of ``power_sources.toml`` as 2 um squares on M9, sign-off's
layer resistances, and psm run in a session without Liberty so that it takes the layers' own
resistance. On run cluster-route-6's final database these inputs read 12.14 mV at
``clkbuf_0__29910_``, where sign-off read 11.97 mV. The figures are a relative comparison and not
sign-off's.

.. list-table:: Same placement, runs cluster-clock-10 and cluster-clock-11
   :header-rows: 1

   * - figure
     - run cluster-clock-10
     - run cluster-clock-11
   * - worst VDD drop at TT, psm on the clock stage database
     - 11.93 mV at the four crossbar roots
     - 8.76 mV at an east port group root (x = 699.8 um)
   * - drop at the four crossbar roots' clump
     - 11.93 mV
     - 3.92 mV
   * - clumps of the baseline whose worst driver reads over 6 mV
     - 13 of 103
     - 5, all at the east edge
   * - setup at SS after the clock stage's repair
     - -40.7 ps (TNS -338)
     - -16.9 ps (TNS -146)
   * - setup at SS before the repair
     - -286.0 ps (TNS -201,234)
     - -266.4 ps (TNS -193,843)
   * - hold at FF after the repair
     - met
     - met
   * - hold buffers after the clock stage
     - 2,868
     - 3,195
   * - clock nets over 50 ps at SS after the repair, the two clock ports included
     - 18, up to 58.2 ps but for the ports
     - 4, up to 50.4 ps but for the ports
   * - port registers from the mean at SS, sign-off's measure
     - -83.8 to +33.3 ps, 3 beyond 46.9
     - -73.1 to +32.9 ps, 3 beyond
   * - the same at TT
     - -49.8 to +22.3 ps, 1 beyond
     - -58.7 to +22.6 ps, 1 beyond
   * - the same at FF
     - -35.6 to +16.1 ps, none beyond
     - -50.1 to +20.8 ps, 1 beyond
   * - test control tree buffers on a strap or its margin
     - 37 of 1,092
     - 0
   * - clock stage time
     - 1,888 s on 8 threads
     - 1,945 s on 4 threads
   * - setup at SS on the final global route
     - -111.5 ps (TNS -26,086)
     - -32.7 ps (TNS -3,076)
   * - setup at SS on it, clock nets on placement estimates
     - -61.0 ps (TNS -8,845)
     - -28.2 ps (TNS -1,895)
   * - hold on the final global route, SS, TT and FF
     - -6.1, -12.0 and -23.2 ps (FF TNS -9,370)
     - -12.3, -3.8 and -30.6 ps (FF TNS -1,790)
   * - hold buffers after the global-routing stage
     - 2,927
     - 3,296
   * - port registers from the mean on the global-route database, SS, TT and FF
     - -84.7 to +33.2, -50.5 to +22.4 and -34.6 to +16.4 ps; 3, 1 and 0 beyond
     - -73.9 to +32.5, -58.8 to +22.3 and -49.9 to +20.2 ps; 3, 1 and 1 beyond
   * - global-route overflow
     - 0
     - 0
   * - global-routing stage time, 4 threads
     - 1,288 s
     - 1,197 s

The spread holds through the global-routing stage: psm on its database reads 3.93 mV at the four
crossbar roots and 8.78 mV at worst, against 12.05 mV on the main build's global-route database with
run cluster-clock-9's clock plan. The setup figures on the global route are far better, but run
cluster-clock-10 showed that the router and its repair move them by 10 to 20 ps from one run to the
next, and its own second global route read -88.8 ps. The worst hold at FF is 7.4 ps worse and the
total at FF better.

Open
----

``bc_west_last`` moved from -49.9 to -73.1 ps of the mean at SS and is now beyond the window at FF
(-50.1 ps). It hangs on a builder leaf at x = 136 um, whose driver was in the clump at x = 169.6 um,
and the other two registers beyond are the gate copies of ``_53017_`` and ``_53020_`` as before.

The worst drop is now at the east port group roots, which the legalizer still puts in the last
column at x = 699.8 um where the rails end, and at the BUFx12f buffers that the slew step adds after
the spread (24 within 3 um at (693.8, 162.8), 8.42 mV). The grid around them reads about 6 mV.

Not run: detailed routing, extraction, the ECO stage and sign-off on this database. The drop was not
computed with extracted parasitics or on a filled layout.
