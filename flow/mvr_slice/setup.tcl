# mvr_slice settings by stage

set design mvr_slice
set macros {fakeram_256x128 fakeram7_128x64}

# Synthesis
set vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set clock_period_ps 938
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set test_mode_port test_mode

# Scan
set scan_enable_port scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# Floorplan
# The outline is frozen on the routed slice of run slice-route-2, whose cells (taps, hold and
# repair buffers included) take 21% more area than the netlist gives at the floorplan. Sized
# from the netlist, that slice came out at 55.6% utilization.
set utilization 0.52
set frozen_cell_area 4272.0

# Placement
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M6

# Routing
# The platform's own adjustment. Global route at it needs two extra passes, ends with no
# overflow and fills no layer past 30%.
set routing_adjustment 0.25
set detailed_route_iterations 64
# Each Vt's cells take fill of their own implant, and the placer stops without it (DPL-0050)
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Finish
# Fill and taps have no logic, so the netlist leaves them out
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_R]
