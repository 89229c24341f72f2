Slice power grid at the frozen outline
======================================

Run slice-signoff-7 left the slice open on static IR drop alone: VDD 1.17% and VSS 1.64% at
the peak of 38.3 mW, against the slice's share of 0.8%. Both worst nodes were the triangle
store's 128x64 macro, and the worst cells dropped 6.5 mV (VDD) and 6.3 mV (VSS), also over
the share. The split by layer (see the specification, "Power grid") put the drop on the SRAM's
M4 stripes and V4 cuts, on M5 straps that ran up to 7 um to the next M6 strap, on M6 runs of
up to 5 um to the next M7 strap, and on the rails between M5 straps 5.4 um apart. The grid now
has M5 every 2.7 um in the core and over the macros, M6 and M7 every 5.4 um, and the macro
grid's straps straddle the middle of each macro, where sign-off draws the macro's current.

Run slice-grid-1 measured the new grid with sign-off's own check on the routed database of
slice-route-4, with its grid taken up and built again by this commit's grid commands. The
configuration was a scratch copy of signoff/mvr_slice.toml that names that database, and
``signoff run --only ir -j 2`` took 8 minutes. It read the same power as slice-signoff-7::

    Total power      : 3.83e-02 W
    Worstcase IR drop: 2.47e-03 V      (VDD)
    Percentage drop  : 0.35 %
    Worstcase IR drop: 2.44e-03 V      (VSS)
    Percentage drop  : 0.35 %

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-7 (old grid)
     - slice-grid-1 (new grid)
   * - VDD drop at 38.3 mW
     - 8.16 mV (1.17%), triangle store
     - 2.47 mV (0.35%), triangle store
   * - VSS drop at 38.3 mW
     - 11.49 mV (1.64%), triangle store
     - 2.44 mV (0.35%), triangle store
   * - worst cell, VDD and VSS
     - 6.46 mV, 6.33 mV
     - 1.47 mV, 1.63 mV

That database has the old outline (162.27 x 120.96 um) and signal wires laid around the old
straps, so the reading holds the grid and the power fixed but not the layout. The new straps
cross some of its wires, which the drop analysis does not see.

Runs slice-groute-1 and slice-groute-2 judged the grid at global route on the frozen outline
(167.35 x 125.28 um) and the same netlist, placement and clock tree, with the new and the old
grid. Neither overflowed. The new grid takes 4% of M3's and 6% of M5's and M6's routing
resource, and it cost the worst path, a clock gate enable, 15 ps before repair. After setup
and hold repair the two differ by 1 ps.

.. list-table::
   :header-rows: 1

   * - global route, SS setup (ps)
     - slice-groute-2 (old grid)
     - slice-groute-1 (new grid)
   * - WNS, TNS before repair
     - -23.2, -97.3
     - -38.8, -154.7
   * - WNS, TNS after setup and hold repair
     - -44.9, -1,435
     - -45.8, -1,792
   * - hold buffers
     - 314
     - 330
   * - usage of M3, M5, M6
     - 27.9%, 7.7%, 7.5%
     - 29.0%, 8.4%, 8.0%

Both are 19 ps worse than the old outline's global route (-26.6 ps, slice-route-3), with the
same grid, so the loss comes with the larger outline and this commit's netlist, not with the
grid. Each rises about 90 hold buffers above the old outline's, from a hold miss at the fast
corner of -28 ps before repair against -12 ps.

Not yet checked: the drop on a slice routed with this grid and outline, DRC of the new V4 and
V6 arrays at sign-off, and the cluster on a slice of this size.
