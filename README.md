# Muscovite-MVR

Muscovite-MVR is the multiview attribute replicator of a VR headset GPU's geometry cluster.
It takes meshlets (up to 64 vertices, 126 triangles and four views) from the mesh-shader
output buffer, stores shared attributes once and per-view attributes once per view, and sends
each view port only the vertices that the view's surviving triangles reference, renumbered,
followed by the renumbered triangles. The cluster (`mvr_cluster`) holds eight identical
hardened slices (`mvr_slice`, five SRAMs each, 40 macros in all) and the top's distributor,
crossbar, configuration, memory BIST and TAP. It is built in ASAP7 at 1,066 MHz.

![Routed mvr_cluster with its eight slices](runs/mvr_cluster_final.png)

The routed cluster of run cluster-route-9 (commit a5930a7, ECO stage 1d5ac53, trim stage
28df097, timing ECO stage d9a969e, path ECO stage 765c3c6), drawn from its merged GDS: eight
slices with their five SRAMs each, the spine between the two rows, M4 to M7. The routed slice
alone, of run slice-route-12 (commit b571e6d), is in `runs/mvr_slice_final.png`.

**Sign-off status.** No `make signoff` run has yet been made from a clean checkout at one commit
through both levels, so the two levels' figures below come from separate runs, and the design is not
signed off. One such run is under way at commit b571e6d: its slice is run slice-route-12, whose
whole sign-off run ends SIGNOFF PASS with 28 checks (run slice-signoff-17, read beside the run):
setup +3.0 ps at SS, hold +10.0 ps at FF. Its cluster (run cluster-route-11) has passed the clock stage and
ended global routing at -43.4 ps of setup at SS, and is not yet built to its end. The cluster's sign-off of record is cluster-signoff-17 (commit 765c3c6, SIGNOFF PASS with 29
checks) on run cluster-route-9, which was built on another machine on the slice of run
slice-route-8 (commit 772b7fe, sign-off run slice-signoff-13); the present flow does not rebuild
that slice or that cluster here, since the same slice inputs give another slice layout on another
machine. Flat timing, the netlist simulations, the idle ratio and the IR maps through both levels
were taken on cluster-route-9 and slice-route-8 (run project-checks-5). `signoff/pending` lists no
open item. No release run has been made.

**Known weaknesses.** The mutants check passes at both levels, but at the slice mutant 28 survives
(`ce` stuck at 1 in `bist_active ? bist_ce : ce`, `rtl/mvr_sram_256x128.sv`, run slice-signoff-17):
no bench run fails with a macro's chip enable held on in normal operation.

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, unculled four-view meshlets | at most 512 cycles a meshlet | 512 cycles, no gap between vertex beats | b571e6d, slice-signoff-17 bench |
| input occupancy of the largest meshlet | below 512 cycles | 484 to 487 cycles | b571e6d, slice-signoff-17 bench |
| SRAM read to view-port beat | at most 7 cycles | 5 cycles, the crossbar's latency assertions in every bench run | specification, latency section |
| slice sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF PASS, 28 checks | b571e6d, slice-route-12, slice-signoff-17 |
| slice clk_geo setup and hold | met at every corner | setup +3.0 ps at SS; hold +12.7 ps at SS, +15.2 at TT, +10.0 at FF | b571e6d, slice-signoff-17 |
| slice port registers, clock pin slew | within 46.9 ps of the mean; 60 ps at TT | all within (37.1 ps at FF); 39.2 ps | b571e6d, slice-signoff-17 |
| slice static IR drop at peak | at most 0.8% per rail | 0.35% on the worse rail | b571e6d, slice-signoff-17 |
| slice utilization | 52% at RTL freeze | 53.9% on slice-route-8 with the survival flops added after freeze (52.4% before them, slice-route-6); not measured on slice-route-12, whose cells take 4,599.3 um2 against 4,563.9 | 772b7fe, slice-route-8, slice-signoff-13; b571e6d, slice-signoff-17 |
| cluster sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster detailed routing, drc, lvs | clean | 0 router markers; 0 opens, shorts and rule violations in 57,434 signal nets (1,106,548 um of wire); drc and lvs pass | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster clk_geo setup at SS | met | +3.4 ps in func and bist, view port 1's ready into its data registers | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster hold | met at every corner | +9.6 ps at SS, +7.7 ps at TT, +2.0 ps at FF (view port 2's ready into its data registers), every mode | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster reset forcing of in_ready and vp*_valid | within 518 ps of the fall of rst_n at SS | 491.6 ps to vp2_vtx_valid (+26.4 ps), func and bist | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster port registers | within 46.9 ps of the mean | within at every corner (43.2 ps at SS) | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster clock pin slew | at most 60 ps at TT | 51.4 ps | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster data pin slew | at most 320 ps | within (305.4 ps at SS) | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster static IR drop at peak | at most 1.6% per rail | VDD 1.17%, VSS 1.27% | 765c3c6, cluster-route-9, cluster-signoff-17 |
| cluster power at peak |  | 349 mW (the drop analysis's total) | 765c3c6, cluster-route-9, cluster-signoff-17 |
| static IR drop at 1.25 times peak, both levels | at most 3% per rail | 1.59% on VDD and 1.58% on VSS: the slice's 0.44% and the cluster's 1.15% at a slice copy's pins; 1.90% and 2.02% with the cluster's worst | 765c3c6, slice-signoff-13 and cluster-signoff-17, project-checks-5 (`make ir-maps`) |
| flat timing across both levels | met at SS and FF in every mode | met: setup +3.4 ps at SS in func and bist and hold +2.0 ps at FF in every mode, the top's own paths of its sign-off; hold at SS +9.6 ps; inside the slice copies setup +19.5 ps at SS and hold +3.7 ps at FF | 765c3c6, slice-route-8 and cluster-route-9, flat-timing-9 |
| idle standard-cell power | at most 15% of full load | 11.95% (8.68 of 72.63 mW) | 765c3c6, cluster-route-9, project-checks-5 |
| memory BIST on all 40 macros through the TAP | passes on the final netlist | passes on the netlists of cluster-route-9 and slice-route-8, clean and with slice 3's macro 2 faulted | 765c3c6, project-checks-5 |
| scan shift through every chain | all chains shift | slice 4 chains, cluster 38 chains pass on the netlists of cluster-route-9 and slice-route-8 | 765c3c6, project-checks-5 |
| cells, cluster with eight slices | about 200,000 | about 207,000 at synthesis; the top's own logic about 28,000 against an estimate of 16,000 | specification, size section |

## RTL freeze

The RTL is frozen at commit dc833ed. After freeze an RTL change needs a reason from a report, a
review or a failing test. Two have been made: the broadcast copy for each half of the spine
(commit 3ddb953, design review L1), and the view ports' skid spare enable and order queue counts
(commits fcda8af and 2f61bcc, for setup at SS in sign-off run cluster-signoff-10), each proven
equal to the logic it replaced at its outputs. Two bugs have been mended since, each with a test
that fails before its mend: the distributor frees a slice only once the crossbar holds none of its
return beats, so a stopped view port no longer stops the others (commit 2bc5ee8, `test=port_stall`),
and the compaction keeps each triangle's survival for each view from the load, so a BIST run over
held meshlets no longer changes their triangle counts or last flags (commit 0c944f8,
`test=bist_held`). In normal operation the compaction's outputs are unchanged, cycle for cycle in
222 bench runs compared by trace; no formal proof was made. The slice gained 512 flops for it. The freeze outlines are 167.35 x 125.28 um for the slice and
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
| `make cluster-synth`, `cluster-floorplan`, `cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`, `cluster-eco`, `cluster-trim`, `cluster-timing-eco`, `cluster-path-eco`, `cluster-final` | `build/mvr_cluster/`; the ECO repairs on the routed top's extraction and lays every wire again; the trim swaps cells between threshold flavours on the routed top, for its port groups, setup and hold; the timing ECO sizes setup paths' buffers, delays early port registers' clock pins, swaps the registers of tight ready paths and the RVT cells of missing hold paths to SLVT and buffers short hold branches, and routes only the changed nets and their neighbours' again; the path ECO, planned on the routed top's own extraction, swaps the cells of setup misses and of hold paths without room to SLVT, takes out hold buffers that setup paths no longer need, delays the clock pins of registers with hold to spare, buffers hold misses, and routes as the timing ECO does, in two passes, the second on the first one's routed database; the GDS merges the slice's own layout |
| `make sim-checks`, `measure` | the project's own checks: scan shift, four-state reset, memory BIST on the netlists, layout targets, flat timing, IR maps, idle ratio |
| `make signoff` | every level to GDS, the whole sign-off runs and the project's own checks |
| `make handoff HANDOFF_RUN=<run>`, `make grid-plan GRID_SLICE_RUN=<run> GRID_CLUSTER_RUN=<run>`, `make pin-map PIN_RUN=<run>` | hand-off views of both levels in `build/handoff/` with a manifest (the slice's LEF, Liberty and SPEF are copies of its final views); the grid plan tables of the specification; the cluster's pin map in the integration notes |

`build/` is a local folder (a link to a cache folder is fine). Every stage reruns when the
content of its inputs changes. Placement, routing and repair run on 8 threads (`FLOW_THREADS` in
the Makefile) and the cluster's detailed routing on 14 (`ROUTE_THREADS`), on any machine, so that the
layout does not follow the core count. The same inputs have still given another slice layout on another
machine, so a rebuild elsewhere need not repeat a recorded layout or its figures. `NUM_CORES` sets only how many sign-off jobs run at once.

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
