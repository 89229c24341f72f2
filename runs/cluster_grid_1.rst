Cluster grid at the spine ends
==============================

Run cluster-signoff-6 read the cluster's static drop at 2.32% on VDD and 2.21% on VSS at peak,
against the cluster's 1.6% share. Both worst points lie at a spine end, on a port group's clock
root buffer: ``clkbuf_0_port_group_east_crossbar_7`` at x = 701.95 um for VDD and
``clkbuf_0_port_group_west_0`` at x = 4.70 um for VSS. Run cluster-grid-1 found the cause on the
placed cluster and changed the grid (commit 911a33f).

Method
------

The databases of cluster-signoff-6 were gone, so the cluster was placed again from the slice's
placement views (commit fea88b1) and given its clock tree by the builder alone, without the clock
stage's later splits and repairs, since the hot spots sit on the tree's root buffers. A scratch
``analyze_power_grid`` session solved each rail with sign-off's resistance table, fed only at the
245 bump points of ``signoff/mvr_cluster.bumps.toml``, with the cells at an input activity of 0.2
at TT (53.9 mW) and each slice copy at its own run's 37.66 mW. The grid before and after the
change got the same power, instance by instance, and the change moved no cell (placement HPWL
952,065.3 um both times). This solve reads about 2.2 times sign-off's figures (5.15% and 4.83%
against 2.32% and 2.21%) but puts the worst points on the same buffers, so only its relative
changes are used here. It is not a sign-off figure.

Cause
-----

The bump columns alternate VDD and VSS from the west, so each end of the spine lies about 55 um
from the nearest bundle of one net: VSS in the west and VDD in the east. Each layer group was made
ideal in turn, from the bumps down, and read the drop that it took at the worst end cell:

.. list-table:: Drop by layer group at the worst end cell (mV, scratch solve)
   :header-rows: 1

   * - layer group
     - VDD east, before
     - VDD east, after
     - VSS west, before
     - VSS west, after
   * - M9 and V8
     - 4.81
     - 11.24
     - 2.15
     - 7.23
   * - M8, lateral
     - 15.21
     - 2.45
     - 10.57
     - 1.60
   * - V7
     - 0.31
     - 0.21
     - 0.27
     - 0.18
   * - M5 to M7 straps, V5 and V6
     - 3.47
     - 2.55
     - 3.22
     - 2.27
   * - V1 to V4 stacks
     - 0.86
     - 0.83
     - 1.26
     - 1.26
   * - M1 rails
     - 11.42
     - 2.89
     - 16.37
     - 3.77

Two parts carried most of it. The end's current ran along M8 at its own height to the far
bundle (24 mA on M8 at x = 670 um against 1.4 mA on M6), and along the M1 rails for up to 2.7 um
to the next M5 strap, since the clock root buffers and port registers crowd the ends.

Fix
---

The outer eight M5 and M7 pitches at each end (43 um) carry a second pair midway between the
spine's pairs, which halves the run along the rails. The outermost VDD bundle in the west and
VSS bundle in the east each give up their two edge-side M9 straps, outside the pad, and two M9
straps of the far net stand over each end instead, 5 um from the bundle (pdngen dropped them at 1
and 2 um). They spread the end's current over the M8 straps of the whole die height. The bump
map and the feed points did not change.

Results
-------

.. list-table:: Worst drop, placed cluster with the builder's tree (mV, scratch solve)
   :header-rows: 1

   * - place
     - before (fea88b1)
     - after (911a33f)
   * - VDD, east end (worst)
     - 36.08
     - 20.17
   * - VDD, west end
     - 23.48
     - 7.79
   * - VSS, west end (worst)
     - 33.84
     - 16.31
   * - VSS, east end
     - 19.41
     - 12.12
   * - worst elsewhere, VDD and VSS
     - 17.59 and 20.67
     - unchanged
   * - worst at a slice copy's pins
     - 6.53
     - 6.50

Three and four end straps read 19.42 and 18.86 mV (VDD east) and 15.81 and 15.48 mV (VSS west),
about 0.6 mV a strap, so two were kept and the outer bundles stay nearly whole. A global route
of each placed database had no overflow on any layer before or after. M5 lost 1.5% and M7 1.3%
of their capacity, and wire length rose from 1,085,832 to 1,086,397 um.

Not run: sign-off's ir check, which needs the routed cluster and the workload's power on its
netlist. Scaled onto cluster-signoff-6, the ratios above would put the ends near 1.3%, with the
crossbar's clock root buffers at x = 500 to 535 um (``clkbuf_0__29901_``, ``clkbuf_0__29872_``)
next at about 1.35% on VSS. These are projections, not results. Detailed routing of the new via
stacks among the west end's stream registers has not been run either.
