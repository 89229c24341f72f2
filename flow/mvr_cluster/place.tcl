# mvr_cluster placement stage: timing-driven global placement against the slices' views, scan chains, repair,
# legalization

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/mvr_cluster/views.tcl

open_cluster_stage $out/floorplan.odb SS
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions
set_placement_rc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The mapper's buffers were placed blind
remove_buffers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The floorplan held the middle registers in place, and legalization may now move them
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
stitch_scan_chains $scan_in_ports $scan_out_ports 5.0
foreach port [list $scan_enable_port $test_mode_port] {
  buffer_fanout_tree $port BUFx12f_ASAP7_75t_R 16
}

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_summary $reports/place_timing.rpt
report_utilization $reports/place_utilization.rpt
report_vt_mix $reports/place_vt.rpt
write_db $out/place.odb

write_def $out/place.def
exec klayout -zz -rd def_file=$out/place.def -rd png_file=$out/place.png -r flow/lib/layout_image.py
