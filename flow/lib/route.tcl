# Route stage: global route with no overflow allowed, repair on its parasitics, detailed route, fill
source flow/lib/common.tcl
source flow/$::env(BLOCK)/clock.tcl

set corners {SS FF}
open_stage_corners $out/cts.odb $corners
set_placement_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Global route
# Without -allow_congestion the router stops on overflow, and the stage with it.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack $reports/groute_before_repair.rpt $corners

# Setup repair removes no buffer: with the router's routes in memory, a removal merges two nets in the
# router too, and a net that it does not hold (one that repair_design has just made) stops the session
# (GRT-0013).
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack $reports/groute_slack.rpt $corners
write_guides $out/route.guide

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $detailed_route_iterations -verbose 1

# Saved before fill, which follows three hours of detailed routing
write_db $out/route_unfilled.odb

# The kit's technology LEF has no antenna rules and no diode cell, so this finds nothing to repair
check_antennas -report_file $reports/route_antennas.rpt

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

report_utilization $reports/route_utilization.rpt
write_db $out/route.odb
