# Muscovite-MVR

Muscovite-MVR is the multiview attribute replicator of a VR headset GPU's geometry cluster.
It takes meshlets (up to 64 vertices, 126 triangles and four views) from the mesh-shader
output buffer, stores shared attributes once and per-view attributes once per view, and sends
each view port only the vertices that the view's surviving triangles reference, renumbered,
followed by the renumbered triangles. The cluster (`mvr_cluster`) holds eight identical
hardened slices (`mvr_slice`, five SRAMs each, 40 macros in all) and the top's distributor,
crossbar, configuration, memory BIST and TAP. It is built in ASAP7 at 1,066 MHz.

![Routed mvr_cluster with its eight slices](runs/mvr_cluster_final.png)

The routed cluster of run cluster-route-6 (commit e49fe92), drawn from its merged GDS: eight slices
with their five SRAMs each, the spine between the two rows, M4 to M7. The routed slice alone is
in `runs/mvr_slice_final.png`.

**The design is not signed off.** The slice is: its whole sign-off run ends SIGNOFF PASS with 28
checks (run slice-signoff-10 on run slice-route-6, commit de4ead6). The cluster is routed on that
slice at its freeze outline with no router marker (run cluster-route-6), and sign-off run
cluster-signoff-8 read its routed database before the ECO stage with some of its checks: routing,
power and the data and clock pin slews pass, lvs has no short but 2,251 n-wells without a tap
(lvs passes once the rows are filled as the flow now fills them, run cluster-signoff-9), and setup,
hold, port register skew and the VDD drop are open (`runs/cluster_route_6.rst`). Flat timing
across both levels is open too. Every open item stands with its figure in `signoff/pending`. No
release run has been made.

`make` does not rebuild run cluster-route-6 at this commit: the floorplan keeps the outermost rail
stacks again, the clock stage no longer splits a net with one near load (run cluster-clock-9), the
fill closes the end zones' rows, and the ECO stage has a second setup repair (run cluster-eco-1), so
`make` rebuilds the cluster from its floorplan, and that version has not been routed yet. Run
cluster-signoff-8 read the finish stage run by hand, before the ECO stage.

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, unculled four-view meshlets | at most 512 cycles a meshlet | 512 cycles, no gap between vertex beats | d9f3967, cluster-signoff-6 bench |
| input occupancy of the largest meshlet | below 512 cycles | 484 to 487 cycles | d9f3967, cluster-signoff-6 bench |
| SRAM read to view-port beat | at most 7 cycles | 5 cycles, the crossbar's latency assertions in every bench run | specification, latency section |
| slice sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF PASS, 28 checks | de4ead6, slice-route-6, slice-signoff-10 |
| slice clk_geo setup and hold | met at every corner | setup +12.0 ps at SS; hold +5.3 ps at SS, +1.2 at TT, +4.9 at FF (`bc_wake`) | de4ead6, slice-signoff-10 |
| slice port registers, clock pin slew | within 46.9 ps of the mean; 60 ps at TT | all within (39.9 ps at SS); 32.1 ps | de4ead6, slice-signoff-10 |
| slice static IR drop at peak | at most 0.8% per rail | VDD 0.35%, VSS 0.35% | de4ead6, slice-signoff-10 |
| slice utilization | 52% at RTL freeze | 52.4% | 6ac31c5, slice-route-6, project-checks-1 |
| cluster sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass; open: slack, clocks, electrical, ir (whole run on an older layout) | d9f3967, cluster-route-4, cluster-signoff-6 |
| cluster detailed routing, drc, lvs | clean | no router marker, routing passes; lvs: no short, 2,251 n-wells reach no tap, and lvs passes with the rows filled as the flow now fills them; drc not run | e49fe92, cluster-route-6, cluster-signoff-8 and -9 |
| cluster clk_geo setup at SS | met | -96.5 ps on 1,134 endpoints, input ports into the skids, before the ECO stage | e49fe92, cluster-signoff-8 |
| cluster hold | met at every corner | -42.8 ps at SS, -36.1 at TT, -39.9 at FF, before the ECO stage | e49fe92, cluster-signoff-8 |
| cluster port registers | within 46.9 ps of the mean | 200.7 ps at SS, 154.0 at TT, 125.9 at FF (the split chain moved the mean, run cluster-clock-9) | e49fe92, cluster-signoff-8 |
| cluster clock pin slew | at most 60 ps at TT | within | e49fe92, cluster-signoff-8 |
| cluster data pin slew | at most 320 ps | within | e49fe92, cluster-signoff-8 |
| cluster static IR drop at peak | at most 1.6% per rail | VDD 1.71% at the crossbar's clock root buffers; VSS within | e49fe92, cluster-signoff-8 |
| cluster power at peak | | 341.9 mW | e49fe92, cluster-signoff-8 |
| static IR drop at 1.25 times peak, both levels | at most 3% per rail | 1.58% per rail: the slice's 0.44% and the cluster's 1.14% at a slice copy's pins; 2.68% and 2.71% with the cluster's worst | 6ac31c5, slice-signoff-10 and cluster-signoff-7, project-checks-1 (`make ir-maps`) |
| flat timing across both levels | met at SS and FF in every mode | setup -84.3 ps at SS, hold -33.5 ps at SS and -29.4 at FF, all the top's own misses before its ECO stage; inside the slice copies setup +12.0 ps, hold +7.4 ps at FF; 6 drivers without parasitics | 6ac31c5, slice-route-6 and cluster-route-5, flat-timing-3 |
| idle standard-cell power | at most 15% of full load | 11.72% (8.18 of 69.78 mW) | 6ac31c5, cluster-route-5, project-checks-1 |
| memory BIST on all 40 macros through the TAP | passes on the final netlist | passes on the netlists of cluster-route-5 and slice-route-6, clean and with slice 3's macro 2 faulted | 6ac31c5, project-checks-1 |
| scan shift through every chain | all chains shift | slice 4 chains, cluster 38 chains (up to 1,402 flops) pass on the netlists of cluster-route-5 and slice-route-6 | 6ac31c5, project-checks-1 |
| cells, cluster with eight slices | about 200,000 | about 207,000 at synthesis; the top's own logic about 28,000 against an estimate of 16,000 | specification, size section |

## RTL freeze

The RTL is frozen at commit dc833ed. After freeze an RTL change needs a reason from a report, a
review or a failing test; one has been made, the broadcast copy for each half of the spine
(commit 3ddb953, design review L1). The freeze outlines are 167.35 x 125.28 um for the slice and
705.24 x 352.62 um for the cluster, as the specification's floorplan section derives them.

## Building

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU make, jq and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the testbench, its coverage and its mutants through `signoff` at both levels, the slice flow through global
placement, `signoff --early` at both levels and the floorplan and scan target check.

Other targets:

| target | result |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | `build/mvr_slice/` |
| `make cluster-synth`, `cluster-floorplan`, `cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`, `cluster-eco`, `cluster-final` | `build/mvr_cluster/`; the ECO repairs on the routed top's extraction and lays every wire again; the GDS merges the slice's own layout |
| `make sim-checks`, `measure` | the project's own checks: scan shift, four-state reset, memory BIST on the netlists, layout targets, flat timing, IR maps, idle ratio |
| `make signoff` | every level to GDS, the whole sign-off runs and the project's own checks |
| `make handoff HANDOFF_RUN=<run>`, `make grid-plan GRID_SLICE_RUN=<run> GRID_CLUSTER_RUN=<run>`, `make pin-map PIN_RUN=<run>` | hand-off views of both levels in `build/handoff/` with a manifest (the slice's LEF, Liberty and SPEF are copies of its final views); the grid plan tables of the specification; the cluster's pin map in the integration notes |

`build/` is a local folder (a link to a cache folder is fine). Every stage reruns when the
content of its inputs changes. Placement, routing and repair run on 8 threads (`FLOW_THREADS` in
the Makefile) and the cluster's detailed routing on 14 (`ROUTE_THREADS`), on any machine, so that a
rebuild repeats the recorded layout. `NUM_CORES` sets only how many sign-off jobs run at once.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking cluster testbench and the macro models |
| `tests/cases/` | test inputs that the project writes |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan and clock files |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
