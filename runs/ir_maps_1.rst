Run ir-maps-1: drop maps from the sign-off runs' voltage files
==============================================================

``make ir-maps`` used to solve both grids a second time in its own OpenROAD session. On the
databases of slice-route-3 and cluster-route-3 it read the slice at 3.20% (VDD) and 3.09% (VSS)
at 1.25 times peak, while sign-off's own solve of the same grid read 1.17% and 1.64% at the peak,
1.46% and 2.05% once scaled. The target now reads sign-off's per-pin voltage files
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each level), scales every drop by 1.25,
since static drop is linear in the load current, and adds the levels.

The two solves used the same resistances and the same feed. With ``set_debug_level PSM
resistance 2`` the solver printed 1.268 ohm/sq on M1 to 0.401 ohm/sq on M7 and 17.2 to 8.2 ohm per
cut on V1 to V7 in both, and both fed the slice at its 15 M7 pin shapes. The load was placed
differently. Sign-off gives the five SRAMs 30.25 mW (6.5 mW for each 256x128 and 4.2 mW for the
128x64, the specification's figures plus their Liberty power under the workload's activity) and
the cells 8.0 mW. The own solve gave the SRAMs only the specification's 15.2 mW and scaled an
estimate of cell power (input activity 0.5) up to the remaining 23.1 mW, 2.9 times sign-off's
cell load. Sign-off's second worst pin, ``clkbuf_2_2_0_gated_clk_regs`` at 6.46 mV, is where the
own solve had its worst, and 2.9 times 6.46 mV is 18.6 mV, against the own solve's 17.9 mV at
the peak. In the cluster both solves gave the spine the same 29.3 mW, and the own solve's larger
drop came from the estimated activity within the spine, its M8 and M9 resistance (0.34 ohm/sq
against 0.40) and its feed of each bump as points of 2 um radius. These three were not measured
apart.

The figures, from the sign-off outputs kept in the last full build (slice database 20db8b426455
of slice-route-3, cluster database 0c76b6237d69 of cluster-route-3):

.. list-table::
   :header-rows: 1

   * - at 1.25 times peak
     - own solve
     - sign-off files
   * - slice VDD, VSS
     - 3.20%, 3.09%
     - 1.46%, 2.05% (triangle store's macro)
   * - cluster VDD, VSS
     - 1.81%, 1.84%
     - 1.52%, 1.35%
   * - total VDD
     - 5.01%
     - 2.81% in slice 6 (2.98% with the cluster's worst)
   * - total VSS
     - 4.93%
     - 3.40% in slice 1

::

  PASS total_vdd: 2.81% in g_slice[6].u_slice (the slice's 1.46% at u_tri_store.u_triangle.u_macro, the cluster's 1.35% at its pins), at most 3.0%; 2.98% with the cluster's worst 1.52% at clkbuf_4_6__f__24354_
  FAIL total_vss: 3.40% in g_slice[1].u_slice (the slice's 2.05% at u_tri_store.u_triangle.u_macro, the cluster's 1.35% at its pins), at most 3.0%; 3.40% with the cluster's worst 1.35% at g_slice[1].u_slice

VSS misses the 3% limit by 0.40%, and the slice's triangle store macro is most of it. The solver
ties all pin shapes of an instance to one node, so the cluster's figure at a slice's pins is one
value for all its M7 pins and the slice's figure for an SRAM is one value for its supply pins.
The upper bound with the cluster's worst pin is printed beside each total for that reason. The
slice's north row, where the port registers sit, reaches 1.13% at 1.25 times peak.

A solve of sign-off's own slice script with the resistances taken from the platform's
``set_layer_rc`` values instead of the technology's read 377 mV on that north row, although the
solver printed the same resistance for every layer. Its cause was not found. It is one more reason
to draw the maps from sign-off's files and keep no second solve.
