# Muscovite-MVR

Muscovite-MVR is the multiview attribute replicator of a VR headset GPU's geometry cluster.
It takes meshlets (up to 64 vertices, 126 triangles and four views) from the mesh-shader
output buffer, stores shared attributes once and per-view attributes once per view, and sends
each view port only the vertices that the view's surviving triangles reference, renumbered,
followed by the renumbered triangles. The cluster (`mvr_cluster`) holds eight identical
hardened slices (`mvr_slice`, five SRAMs each, 40 macros in all) and the top's distributor,
crossbar, configuration, memory BIST and TAP. It is built in ASAP7 at 1,066 MHz.

![Routed mvr_slice](runs/mvr_slice_final.png)

![Routed mvr_cluster](runs/mvr_cluster_final.png)

The design is **not signed off**. The slice is signed off: built by `make` at its freeze
outline of 167.35 x 125.28 um with the strengthened grid, its whole sign-off run ends SIGNOFF PASS
with 28 checks (run slice-signoff-9 on run slice-route-5, commit 9b3d464, runs/slice_route_5.rst).
The cluster has not yet been built on this slice. Its last layout is run cluster-route-3 (commit
e0db213, on the older slice, runs/cluster_route_3.rst), whose whole sign-off run cluster-signoff-5
ends SIGNOFF OPEN with 22 checks passing. Open there: setup (-58.5 ps at SS) and hold (-25.5 ps at
FF), port register skew and clock pin slew, 2 data pins over the slew limit, the router's one short,
lvs and drc. The fixes made since (the port-enable selection, gates moved to their leaves, one tie
cell per constant, a broadcast copy for each half of the spine, V1.S.3 caps on the spine's rail vias,
the west-edge pin and blockage fixes and the cluster ECO stage) have not yet been through a routed
cluster. The first cluster run on the signed-off slice reached global routing without overflow
but with hold at -186 ps before its repair (run cluster-groute-4, runs/cluster_groute_4.rst). Most of it
came from the estimate: on the routed cluster of cluster-route-3, placement estimates follow
sign-off's extracted clock arrivals within -2 to +61 ps while global-route parasitics are up to 311 ps
off, so the clock and routing stages now time and repair on placement estimates. The clock stage
also steps up clock drivers by slew and trims the builder's chains again after the gate copies (run
cluster-clock-7, commit aa2f04a: setup -49.9 ps at SS after repair, hold met, 4,286 hold buffers;
runs/cluster_clock_5.rst). Clock pin slew (133 nets over 65 ps at SS on the strongest driver) and
the west port groups at FF (-35 to -54 ps) are still open there. Global routing of that tree has no overflow and, after its repair, setup at -1.1 ps at SS and hold met on placement estimates (run cluster-groute-5); detailed routing is running. Every open item stands with its figure in `signoff/pending`.

## Targets and measured results

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, unculled four-view meshlets | at most 512 cycles a meshlet | 512 cycles, no gap between vertex beats | 8d6905a, bench `test=workload` |
| input occupancy of the largest meshlet | below 512 cycles | 484 to 487 cycles | 8d6905a, bench `test=workload` |
| clk_geo setup at SS, placed slice | WNS within 47 ps of met at placement | WNS 0 (worst path +87 ps) | d7ddabb, `make slice-place` |
| clk_geo setup and hold, routed slice | met at every corner | met: setup +19.1 ps at SS; hold +1.9 ps at SS, +0.4 at TT, +3.6 at FF (below the 4 to 6 ps that flat timing can lose on bc_wake and the attribute bank writes) | 9b3d464, slice-route-5, slice-signoff-9 |
| port registers of the slice | within 47 ps of the mean | all within (39.9 ps), every corner | 9b3d464, slice-signoff-9 |
| slice DRC after routing | clean | 0 router markers; signoff drc and lvs pass | 9b3d464, slice-signoff-9 |
| slice sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF PASS, 28 checks (equivalence, RTL, gate simulation, crossings, power, electrical, ir among them) | 9b3d464, slice-route-5, slice-signoff-9 |
| slice clock pin slew at TT | at most 60 ps | met, worst 33.5 ps | 9b3d464, slice-signoff-9 |
| slice static IR drop at peak | at most 0.8% (its share of 3% at 1.25 times peak) | VDD 0.35%, VSS 0.35% at 37.7 mW (1.17% and 1.64% with the old grid) | 9b3d464, slice-route-5, slice-signoff-9 |
| cluster static IR drop at peak | at most 1.6% (its share of 3% at 1.25 times peak) | VDD 1.22%, VSS 1.08%, fed at the bump points (passes) | e0db213, cluster-signoff-4 |
| clk_geo, cluster | 1,066 MHz | sign-off: SS setup -58.5 ps on 53 endpoints (TNS -1,129 ps, clock gate enables behind head_valid and vp*_vtx_ready), hold -24.9 ps at SS, -24.1 at TT, -25.5 at FF on scan paths into registers behind a clock gate; the flow's own extraction read the same (runs/cluster_route_3.rst) | e0db213, cluster-signoff-4 |
| cluster sign-off, whole run in func, shift and bist | SIGNOFF PASS | SIGNOFF OPEN, 22 checks pass (ir among them: VDD 1.22%, VSS 1.08%); open on the pending list: slack, clocks, electrical, routing, drc, lvs, levels | e0db213's layout, 9f4eeb0's pending list, cluster-signoff-5 |
| cluster detailed routing | no markers | 2 after eight iterations (17,991 after the first pass) | e0db213, cluster-route-3 |
| scan shift through every chain | all chains shift | slice 4 chains, cluster 38 chains pass on the final netlists | e0db213, cluster-route-3, `make scan-sim` |
| no unknown control output after each reset | none | none (four-state RTL simulation) | 9d088c4, `make reset-sim` |
| cells, slice | about 23,000 | 22,412 (21,053 without buffers and ties), 5,242 flops | d7ddabb, `make slice-synth` |
| cells, top's own logic | about 16,000 | about 28,000 (8,795 flops) at the top's own synthesis, above the estimate | |
| cells, cluster with eight slices | about 200,000 | about 207,000 with eight slices | |
| flat timing across both levels | met at SS and FF in every mode | setup -129.6 ps at SS in func (133 endpoints, slice 7's scan input and the west and east slices' broadcast) and -129.1 in bist; hold -29.0 ps at SS (625 endpoints) and -25.5 at FF (941) in every mode, mostly slice returns into the crossbar; 3 drivers without parasitics | cluster-route-3, run flat-timing-1, `make flat-timing` |
| slice utilization | 52% at RTL freeze | 52.4% of the 19,720 um2 core on the routed slice | 9b3d464, slice-route-5, `make layout-targets` |
| SLVT share | at most 25% of cells | 7.2% of the routed slice | 9b3d464, slice-route-5, `make layout-targets` |
| SRAM read to view-port beat | at most 7 cycles | 5 cycles (3 registers in the slice, 2 in the crossbar; the spine does not retime the return), the crossbar's latency assertions in every bench run | specification, latency section |
| static IR drop at 1.25 times peak | at most 3% per rail | VDD 1.79%, VSS 1.78%: the slice 0.44% on each rail, the cluster 1.35% at a slice copy's pins, from the voltage files of slice-signoff-9 and of cluster-signoff-4, whose layout holds the older slice | 9b3d464, slice-route-5 with cluster-route-3, `ir_maps.py` (runs/slice_route_5.rst) |
| idle standard-cell power | at most 15% of full load | 8.58% (5.32 of 62.04 mW standard cells at SS), final netlists of both levels with their parasitics | e0db213, cluster-route-3, `make idle-ratio` |
| memory BIST on all 40 macros through the TAP | passes on the final netlist | passes on the final netlists of both levels | e0db213, cluster-route-3, `make bist-sim` |

## RTL freeze

The RTL is frozen at commit dc833ed. After freeze an RTL change needs a reason from a report, a
review or a failing test. One such change has been made since: the spine keeps a copy of the
broadcast for each half (commit 3ddb953, for flat timing's broadcast misses, design review L1). The
routed slice of run slice-route-2 held 4,272 um2 of standard cells, with its hold and repair buffers,
and 5,979 um2 of macros. At the specification's 52% utilization that needs a core of 19,714 um2,
which in the slice's aspect and on its 2.16 um height grid is 163.03 x 120.96 um, so the slice
outline is 167.35 x 125.28 um, as built in run slice-route-5. The cluster's floorplan derives
705.24 x 352.62 um (248,682 um2) from it, within the 248,756 um2 goal; the specification's cluster
floorplan section says why it differs from the 705.35 x 352.67 um worked by hand. The cluster has
not yet been built at that outline.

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
| `make cluster-synth`, `cluster-floorplan`, `cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`, `cluster-final` | `build/mvr_cluster/`; the GDS merges the slice's own layout |
| `make sim-checks`, `measure` | the project's own checks: scan shift, four-state reset, memory BIST on the netlists, layout targets, flat timing, IR maps, idle ratio |
| `make signoff` | every level to GDS and the whole sign-off runs |

`build/` is a local folder (a link to a cache folder is fine). Every stage reruns when the
content of its inputs changes. Placement, routing and repair run on 8 threads (`FLOW_THREADS` in
the Makefile) on any machine, so that a rebuild repeats the recorded layout. `NUM_CORES` sets
only how many sign-off jobs run at once.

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
