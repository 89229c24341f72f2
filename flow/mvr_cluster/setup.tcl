# mvr_cluster settings by stage

set design mvr_cluster
set macros {}

# Hardened slices, eight copies of one abstract
set slice_master mvr_slice
# The slice's hand-off views, from the build that make names
set slice_views build/mvr_slice/views
if { [info exists ::env(SLICE_VIEWS)] } {
  set slice_views $::env(SLICE_VIEWS)
}
# Synthesis reads each block as a black box from its slow-corner view. The slice's RTL is read
# for its ports, and the SRAMs inside it are read as black boxes too, since the reader checks every
# module that a file defines.
set blocks [dict create $slice_master $slice_views/${slice_master}_SS.lib]
set block_macros {fakeram_256x128 fakeram7_128x64}

# Synthesis
set vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set clock_port clk_geo
set clock_period_ps 938
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
# Enables that come from ports through logic alone are not gated (the specification's crossbar section: vp*_ready
# only feeds flops). The output skids' spare registers stay ungated too, through their accept wires: they are
# port registers, which the clock plan balances ungated with their port groups.
set clock_gate_free_ports {in_valid in_last vp*_vtx_ready vp*_tri_ready *.u_vertex_out.accept *.u_triangle_out.accept}
set test_mode_port test_mode

# Scan, the top's own six chains after the slices' 32
set scan_enable_port scan_en
set scan_in_ports {}
set scan_out_ports {}
for { set chain 32 } { $chain < 38 } { incr chain } {
  lappend scan_in_ports "scan_in\[$chain\]"
  lappend scan_out_ports "scan_out\[$chain\]"
}

# Placement
set place_density 0.50
set min_routing_layer M2
set max_routing_layer M7
