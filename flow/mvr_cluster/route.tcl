# mvr_cluster global routing stage: repair on placement estimates, then a global route that stops on overflow

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/clock.tcl

set corners {SS TT FF}
read_cluster_physical_views
read_db $out/cts.odb
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner $vts] [list $slice_views/${slice_master}_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions
set_dont_use $dont_use

# Signals on M2 to M7, M8 and M9 left to the supplies
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Timing and repair on placement estimates
# Global-route parasitics put the clock tree of run cluster-clock-4 75 to 311 ps later than its placement
# estimate (hold -186 ps at SS on 11,120 endpoints, run cluster-groute-4), while on the routed cluster of
# run cluster-route-3 the placement estimate came within -2 to +61 ps of sign-off's extraction (run
# cluster-clock-5). So repair needs no global route, which is made once, after it. With the router
# following the repair incrementally, OpenROAD crashed (signal 11) in detailed_placement (addDirtyNet)
# and, started before repair, in its buffer removal (GlobalRouter::removeNet), run cluster-groute-5 and -6.
report_corner_slack $reports/groute_before_repair.rpt $corners

# Setup repair works on half the violating endpoints with a margin. With 20% and none, it spent its passes
# on the slices' scan inputs and left bc_data into slices 0 and 1 on BUFx2 stages, 44.8 ps short after
# extraction (run cluster-route-2).
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin 10 -repair_tns 50
# Hold is repaired on the clock stage's estimate with its margin. With 30 ps the repair set out to buffer
# 9,859 endpoints that were met (run cluster-groute-5); the ECO stage repairs on extraction what is left.
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement

# Global route
# Without -allow_congestion the router stops on overflow, and the stage with it.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/groute_parasitics.rpt $corners

estimate_parasitics -placement
report_corner_slack $reports/groute_slack.rpt $corners
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "Route: $hold_buffers hold buffers after global-route repair"
write_guides $out/route.guide
write_db $out/groute.odb
