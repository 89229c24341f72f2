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
28df097), drawn from its merged GDS: eight slices with their five SRAMs each, the spine
between the two rows, M4 to M7. The routed slice alone, of run slice-route-8 (commit 772b7fe), is in
`runs/mvr_slice_final.png`.

**The design is not signed off.** The slice is: rebuilt by `make` from an empty build, its whole
sign-off run ends SIGNOFF PASS with 28 checks (run slice-signoff-13 on run slice-route-8, commit
772b7fe). The cluster's latest run is cluster-route-9, built by `make cluster-groute` and
`make cluster-final` on that slice with the present RTL, with the trim stage's threshold-voltage
swaps after the ECO stage (`runs/cluster_route_9.rst`). Sign-off run cluster-signoff-12 read it whole
with a trim stage that had dropped the router's patches, so its drc, lvs and routing failed there; on the
layout built again with the patches, run cluster-signoff-13 took drc, lvs and routing alone:
drc (512 of 2,556 windows), lvs and routing pass there. Open in run cluster-signoff-12: setup at SS -20.9 ps (3 endpoints, the input skid),
hold -36.2 ps at SS, -40.1 at TT and -44.7 at FF on the view ports' ready paths into their skids,
and one port register, a scan chain's last flop, 90.1 ps early at SS against 46.9 ps. The reset's
forcing of `in_ready` and the view ports' valids meets its bound by 21.9 ps, and the static drop
passes. Every failing item stands with its figure in `signoff/pending`. The timing ECO stage
(commit 8f89af4) meets the setup and port register items in its own session, with its changes
unrouted, and leaves hold at -14.1 ps at FF there; its detailed routing stops with DRT-1231, so
the finish does not read it yet. Flat timing, the netlist
simulations and the idle ratio were last taken on run cluster-route-7 and were not run again. No
release run has been made.

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, unculled four-view meshlets | at most 512 cycles a meshlet | 512 cycles, no gap between vertex beats | 772b7fe, slice-signoff-13 bench |
| input occupancy of the largest meshlet | below 512 cycles | 484 to 487 cycles | 772b7fe, slice-signoff-13 bench |
| SRAM read to view-port beat | at most 7 cycles | 5 cycles, the crossbar's latency assertions in every bench run | specification, latency section |
| slice sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 772b7fe, slice-route-8, slice-signoff-13 |
| slice clk_geo setup and hold | met at every corner | setup +15.9 ps at SS; hold +12.9 ps at SS, +15.3 at TT, +3.7 at FF | 772b7fe, slice-signoff-13 |
| slice port registers, clock pin slew | within 46.9 ps of the mean; 60 ps at TT | all within (35.1 ps); 38.9 ps | 772b7fe, slice-signoff-13 |
| slice static IR drop at peak | at most 0.8% per rail | 0.35% on the worse rail | 772b7fe, slice-signoff-13 |
| slice utilization | 52% at RTL freeze | 53.9% with the survival flops added after freeze (52.4% before them, slice-route-6) | 772b7fe, slice-route-8, slice-signoff-13 |
| cluster sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF FAIL: drc, lvs and routing on a layout without the router's patches (mended, see the next row); slack and clocks open, and at four pending rows with nothing left under them (now removed) | 231e907, cluster-route-9, cluster-signoff-12 |
| cluster detailed routing, drc, lvs | clean | 0 router markers; drc passes in 512 of 2,556 windows; lvs passes | 28df097, cluster-route-9, cluster-signoff-13 (drc, lvs and routing only) |
| cluster clk_geo setup at SS | met | -20.9 ps on 3 endpoints (TNS -0.045 ns), `in_valid` into the input skid's spare data registers | 231e907, cluster-signoff-12 |
| cluster hold | met at every corner | -36.2 ps at SS, -40.1 at TT, -44.7 at FF (68 endpoints), the view ports' readies into their skids | 231e907, cluster-signoff-12 |
| cluster reset forcing of in_ready and vp*_valid | within 518 ps of the fall of rst_n at SS | 496.1 ps to vp2_vtx_valid (+21.9 ps), func and bist | 231e907, cluster-signoff-12 |
| cluster port registers | within 46.9 ps of the mean | 90.1 ps at SS (1 of 1,177 beyond, a scan chain's last flop in the crossbar's vertex store, early), within at TT and FF | 231e907, cluster-signoff-12 |
| cluster clock pin slew | at most 60 ps at TT | 51.5 ps | 231e907, cluster-signoff-12 |
| cluster data pin slew | at most 320 ps | within (305.8 ps at SS) | 231e907, cluster-signoff-12 |
| cluster static IR drop at peak | at most 1.6% per rail | VDD 1.15%, VSS 1.27% | 231e907, cluster-signoff-12 |
| cluster power at peak | | 348 mW (the drop analysis's total) | 231e907, cluster-signoff-12 |
| static IR drop at 1.25 times peak, both levels | at most 3% per rail | 1.58% per rail: the slice's 0.44% and the cluster's 1.14% at a slice copy's pins; 2.68% and 2.71% with the cluster's worst | 6ac31c5, slice-signoff-10 and cluster-signoff-7, project-checks-1 (`make ir-maps`) |
| flat timing across both levels | met at SS and FF in every mode | setup -51.4 ps at SS in func and bist (603 endpoints), the top's own worst path; hold -0.7 ps at SS and -6.6 at FF in every mode, register to register in the top (top alone -2.9 and -9.9); inside the slice copies hold +7.4 ps at FF | 41574e3, slice-route-6 and cluster-route-7, flat-timing-5 |
| idle standard-cell power | at most 15% of full load | 12.32% (8.27 of 67.14 mW) | 3995732, cluster-route-7, project-checks-2 |
| memory BIST on all 40 macros through the TAP | passes on the final netlist | passes on the netlists of cluster-route-7 and slice-route-6, clean and with slice 3's macro 2 faulted | 3995732, project-checks-2 |
| scan shift through every chain | all chains shift | slice 4 chains, cluster 38 chains (up to 1,402 flops) pass on the netlists of cluster-route-7 and slice-route-6 | 3995732, project-checks-2 |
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
| `make cluster-synth`, `cluster-floorplan`, `cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`, `cluster-eco`, `cluster-trim`, `cluster-final`, and `cluster-timing-eco` outside that chain | `build/mvr_cluster/`; the ECO repairs on the routed top's extraction and lays every wire again; the trim swaps cells between threshold flavours on the routed top, for its port groups, setup and hold; the timing ECO sizes setup paths' buffers, delays early port registers' clock pins and buffers short hold branches, and routes only the changed nets, but its detailed routing does not finish yet and the finish reads the trim stage's database; the GDS merges the slice's own layout |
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
