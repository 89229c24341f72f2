Cluster routed with the end zones' strap keep-outs
==================================================

Run cluster-route-6 built the cluster with ``make cluster-place``, ``make cluster-groute`` and
``make cluster-route`` on commit e49fe92 from its floorplan, on the views of run slice-route-6.
Against run cluster-route-5 it carries the floorplan changes aimed at the router's 19 markers on M3:
placement blockages over every M5 strap of the end zones (taps under them moved beside them, the held
register blocks kept off them), no M1 to M5 stacks under the outermost pair at each end, and the test
control tree buffers moved off the straps. The routing stage carries the second repair on global-route
parasitics (run cluster-groute-9) for the first time. The finish stage ran by hand on a copy of
``route.odb`` (``eco.odb``), so sign-off run cluster-signoff-8 read the routed layout before the ECO
stage, with the checks slack, clocks, electrical, power, ir, routing and lvs (``--only``, 7 jobs).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, placement
     - 269 s
     - 3,630 stack vias and caps removed, 364 taps moved, 64 straps kept free of cells; the view
       ports' held block took 87 rows against 81 without the keep-outs
   * - clock stage
     - 2,430 s
     - setup -78.1 ps at SS (TNS -45,789 ps) after repair, on placement estimates; 4,703 hold
       buffers; registers' mean late arrival 1,206.9 ps at SS; 414 test control tree buffers moved
   * - global routing stage
     - 2,633 s
     - no overflow; setup -72.4 ps at SS on estimates after the first repair, -122.6 ps (TNS
       -81,670) on global-route parasitics, -114.2 after the second repair and -140.0 (TNS
       -132,717) on the second global route; 4,900 hold buffers
   * - detailed routing, 14 threads
     - 3,678 s
     - 18,684 markers after the first pass, 2,840 after the second, 0 after the eighth; no
       antenna violation
   * - finish stage by hand
     - 180 s
     - extraction: setup -96.6 ps at SS (TNS -35,458), hold -42.8 ps at SS, -39.9 at FF

Detailed routing ended with no marker, in 61 minutes against 85 for run cluster-route-5, whose
first pass had left 21,439.

Clock tree
----------

The clock stage read every register's mean arrival 210 ps later than in run cluster-route-5, and
the port paths paid for it (run cluster-clock-9 has the analysis). The crossbar's root gate drove
nine BUFx12f in series, 222 ps at SS: the slew step had split the gate's net, whose only load lay
within 60 um, once in every round, each time with a new buffer beside that load. The mean then moved
117 ps after the port groups had been set, and the west groups stood 79 to 117 ps early. Nearly
every setup miss is an input port's path into a skid (``in_valid`` into the distributor's,
``vp*_vtx_ready`` and ``vp*_tri_ready`` into the crossbar's), whose budget is taken from the mean
arrival, so that about 160 ps of each path's clock loss is the 5% derate on the common clock path.

Sign-off run cluster-signoff-8
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff-7 (cluster-route-5)
     - cluster-signoff-8 (cluster-route-6)
   * - routing
     - 19 markers on M3 to a supply (14 shorts)
     - pass
   * - lvs
     - 2 shorts
     - no short; 2,251 n-wells reach no tap (``wells``), at x = 670 to 702 um
   * - setup at SS, func
     - -84.3 ps, 392 endpoints
     - -96.5 ps, 1,134 endpoints (TNS -35.4 ns), worst ``in_valid`` into
       ``u_distributor.u_input.spare_data[171]``; bist -73.2 ps (``vp2_tri_ready``)
   * - hold at SS, TT, FF
     - -29.6, -30.0, -28.5 ps
     - -42.8 ps (162 endpoints, a scan input of ``u_xbar.g_slice[0].u_vertex.place[2][89]``),
       -36.1 (1,146, ``rt_view[1]`` of slice 7 into the crossbar), -39.9 (2,963,
       ``bc_west_data[77]`` into slice 1)
   * - data pin slew over 320 ps
     - 13 pins at SS
     - none
   * - port registers from the mean at SS, TT, FF
     - 109.6, 66.6, 62.5 ps
     - 200.7, 154.0, 125.9 ps (596, 529 and 390 of 1,780), worst ``bc_west_last``, early
   * - clock pin slew at TT
     - 64.1 ps on 17 pins
     - within 60 ps
   * - static drop at peak
     - VDD 1.79%, VSS 1.82%, at the crossbar's clock root buffers
     - VDD 1.71% at ``clkbuf_0__29911_`` (535.3, 207.6) um; VSS within 1.6%; at the west end VDD
       1.67% at ``clkbuf_0_port_group_west_1`` (x = 3.29 um), against 0.57%
   * - power at peak
     - pass, 340.0 mW
     - pass, 341.9 mW

The keep-outs took the shorts out: lvs reads none, and routing passes. The data pin slews
pass too. The west end's drop rose where the outermost pair's stacks had been taken away, and the
floorplan keeps them again (design review E1). The run ends SIGNOFF FAIL on lvs, with slack, clocks
and ir open; drc and the RTL checks were not run. The checks took 4,550 s on 7 jobs. They also cut
every row of the end zones into slots of 1.7 um, which fill left open, so the n-wells between two
keep-outs reach no tap. The routing stage's fill now opens the end zones' keep-outs first
(commit 24ca5f1); the edge strips keep theirs.

Fill of the end zones
---------------------

The routed database was then filled again by hand with the end zones' keep-outs opened, as the
routing stage's fill now does (104,256 more fill cells), and finished again. Sign-off run
cluster-signoff-9 read its lvs alone: every item passes, with no short and every n-well at a tap
(732 s).
