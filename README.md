# Muscovite-MVR

Muscovite-MVR is the multiview attribute replicator of a VR headset GPU's geometry cluster.
It takes meshlets (up to 64 vertices, 126 triangles and four views) from the mesh-shader
output buffer, stores shared attributes once and per-view attributes once per view, and sends
each view port only the vertices that the view's surviving triangles reference, renumbered,
followed by the renumbered triangles. The cluster (`mvr_cluster`) holds eight identical
hardened slices (`mvr_slice`, five SRAMs each, 40 macros in all) and the top's distributor,
crossbar, configuration, memory BIST and TAP. It is built in ASAP7 at 1,066 MHz.

![Routed mvr_cluster with its eight slices](runs/mvr_cluster_final.png)

The routed cluster of run cluster-route-5 (commit 7904588), drawn from its merged GDS: eight slices
with their five SRAMs each, the spine between the two rows, M4 to M7. The routed slice alone is
in `runs/mvr_slice_final.png`.

**The design is not signed off.** The slice is: its whole sign-off run ends SIGNOFF PASS with 28
checks (run slice-signoff-10 on run slice-route-6, commit de4ead6). The cluster is routed on that
slice at its freeze outline (run cluster-route-5), with 19 router markers left on M3 at supply
via stacks, and sign-off run cluster-signoff-7 read the routed database before the ECO stage with
some of its checks (`runs/cluster_route_5.rst`). Open there: setup and hold, port register skew,
clock pin slew, data pin slew, static drop and two shorts in lvs. Flat timing
across both levels is open too. Every open item stands with its figure in `signoff/pending`. No
release run has been made.

Two things differ from what `make` builds at this commit. Run cluster-signoff-7 read the routed
database through the finish stage run by hand, before the ECO stage. And the routing stage has
changed since run cluster-route-5 (a second repair on the data nets' global-route parasitics, run
cluster-groute-9), so `make` rebuilds the cluster from its global-routing stage; that version has
not been routed yet.

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, unculled four-view meshlets | at most 512 cycles a meshlet | 512 cycles, no gap between vertex beats | d9f3967, cluster-signoff-6 bench |
| input occupancy of the largest meshlet | below 512 cycles | 484 to 487 cycles | d9f3967, cluster-signoff-6 bench |
| SRAM read to view-port beat | at most 7 cycles | 5 cycles, the crossbar's latency assertions in every bench run | specification, latency section |
| slice sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF PASS, 28 checks | de4ead6, slice-route-6, slice-signoff-10 |
| slice clk_geo setup and hold | met at every corner | setup +12.0 ps at SS; hold +5.3 ps at SS, +1.2 at TT, +4.9 at FF (`bc_wake`); its views now take hold at the clock pin's 60 ps slew, 8.2 to 11.8 ps more at FF, which flat timing had lost against them | de4ead6, slice-signoff-10 |
| slice port registers, clock pin slew | within 46.9 ps of the mean; 60 ps at TT | all within (39.9 ps at SS); 32.1 ps | de4ead6, slice-signoff-10 |
| slice static IR drop at peak | at most 0.8% per rail | VDD 0.35%, VSS 0.35% | de4ead6, slice-signoff-10 |
| slice utilization | 52% at RTL freeze | 52.4% | 9b3d464, slice-route-5, `make layout-targets` |
| cluster sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass; open: slack, clocks, electrical, ir (whole run on the older layout) | d9f3967, cluster-route-4, cluster-signoff-6 |
| cluster detailed routing, drc, lvs | clean | 19 router markers on M3 at supply via stacks (13 at the spine's ends); lvs 2 shorts; drc not run | 7904588, cluster-route-5, cluster-signoff-7 |
| cluster clk_geo setup at SS | met | -84.3 ps on 392 endpoints (view-port data behind the `vertex_slice` selects), before the ECO stage; no scan port among them | 7904588, cluster-signoff-7 |
| cluster hold | met at every corner | -29.6 ps at SS, -30.0 at TT, -28.5 at FF (before the ECO stage) | 7904588, cluster-signoff-7 |
| cluster port registers | within 46.9 ps of the mean | 109.6 ps at SS (14 of 1,780, crossbar registers behind gate copies), 66.6 at TT, 62.5 at FF | 7904588, cluster-signoff-7 |
| cluster clock pin slew | at most 60 ps at TT | 64.1 ps on 17 of 8,492 pins | 7904588, cluster-signoff-7 |
| cluster data pin slew | at most 320 ps | 342.5 ps, 13 pins at SS (before the ECO stage); the gate copies' test enables now pass | 7904588, cluster-signoff-7 |
| cluster static IR drop at peak | at most 1.6% per rail | VDD 1.79%, VSS 1.82%, at the crossbar's clock root buffers (x = 533 to 535 um); the spine ends no longer lead | 7904588, cluster-signoff-7 |
| cluster power at peak | | 340.0 mW | d9f3967, cluster-signoff-6 |
| static IR drop at 1.25 times peak, both levels | at most 3% per rail | VDD 1.60%, VSS 1.59%: the slice's 0.44% and the cluster's 1.16% at a slice copy's pins; 3.34% and 3.20% with the cluster's worst drop at the spine's ends (maps in `runs/`) | 9b3d464 with d9f3967, slice-signoff-9 and cluster-signoff-6, `make ir-maps` |
| flat timing across both levels | met at SS and FF in every mode | setup -90.8 ps at SS in func and bist (the top's scan_out[28], -95.8 ps alone; -41.2 ps on 2 endpoints inside slice copy 6 that neither level sees); hold -16.1 ps at SS and -35.0 ps at FF in every mode (top alone -28.3; -5.7 ps inside slice copy 6 at FF, bc_wake[6] into u_ctrl.wake_sampled); setup FF met; the broadcast meets setup into every copy, +159.1 to +238.4 ps at SS; 4 drivers without parasitics | d9f3967, cluster-route-4 with slice-route-5, `make flat-timing` |
| idle standard-cell power | at most 15% of full load | 8.58%, not measured on cluster-route-4 | e0db213, cluster-route-3, `make idle-ratio` |
| memory BIST on all 40 macros through the TAP | passes on the final netlist | passes on the netlists of cluster-route-4 and slice-route-5, clean and with slice 3's macro 2 faulted | d9f3967, `make bist-sim bist-sim-fault` |
| scan shift through every chain | all chains shift | slice 4 chains, cluster 38 chains (up to 1,402 flops) pass on the netlists of cluster-route-4 and slice-route-5 | d9f3967, `make scan-sim` |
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
| `make handoff HANDOFF_RUN=<run>`, `make grid-plan` | hand-off views of both levels in `build/handoff/`; the grid plan tables of the specification |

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
