# mvr_cluster global routing stage: repair on placement estimates, global route, repair on its data wires, global route again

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

# Held cells
# The clock stage hands over its spread clock drivers and its test control tree buffers FIRM, and they stay
# so through both legalizations here, which could otherwise push a driver back into a clump or a buffer onto
# a strap. A held cell that repair resizes takes a free site afresh, a test control buffer clear of the straps.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    dict set held [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
puts "Route: [dict size $held] held cells"
set strap_spans [strap_spans 0.1]
proc hold_resized_cells { held strap_spans } {
  global scan_enable_port test_mode_port
  set block [ord::get_db_block]
  set cells {}
  dict for {name entry} $held {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $entry 0] } {
      continue
    }
    set avoid {}
    if { [string match ${scan_enable_port}_tree_*_buf $name] || [string match ${test_mode_port}_tree_*_buf $name] } {
      set avoid $strap_spans
    }
    lappend cells [list $name $avoid]
  }
  hold_firm_cells $cells
  puts "Route: [llength $cells] held cells resized and held again"
}

# First repair on placement estimates
# With the router following the repair incrementally, OpenROAD crashed (signal 11) in detailed_placement
# (addDirtyNet) and, started before repair, in its buffer removal (GlobalRouter::removeNet), runs
# cluster-groute-5 and -6. So each global route below is a full one.
report_corner_slack $reports/groute_before_repair.rpt $corners

# Setup repair works on half the violating endpoints with a margin. With 20% and none, it spent its passes
# on the slices' scan inputs and left bc_data into slices 0 and 1 on BUFx2 stages, 44.8 ps short after
# extraction (run cluster-route-2).
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin 10 -repair_tns 50
# Hold is repaired on the clock stage's estimate with its margin. With 30 ps the repair set out to buffer
# 9,859 endpoints that were met (run cluster-groute-5); the ECO stage repairs on extraction what is left.
repair_timing -hold -hold_margin $hold_margin_ps
hold_resized_cells $held $strap_spans
detailed_placement

# Global route
# Without -allow_congestion the router stops on overflow, and the stage with it.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/groute_parasitics.rpt $corners

# Clock nets on placement estimates, data nets on global-route parasitics
# The router lays about half the spine's long data nets on M2 and M3, where their wire delay is 1.4 to
# 2.5 times the placement estimate's, as extraction found at scan_out[28] (run cluster-route-4). On its
# parasitics the clock tree reads 19 to 155 ps late (run cluster-groute-8), where the placement estimate
# lies within -2 to +61 ps of extraction (run cluster-clock-5), so clock nets keep that estimate.
proc estimate_clock_nets_by_placement { } {
  foreach db_net [sta::find_all_clk_nets] {
    est::estimate_parasitic_net [sta::find_net [$db_net getName]]
  }
  sta::delays_invalid
  est::set_parasitics_src placement
}

estimate_clock_nets_by_placement
report_corner_slack $reports/groute_mixed.rpt $corners
set cells_before [llength [[ord::get_db_block] getInsts]]
# Setup repair removes no buffer here: with the router's routes in memory, a removal merges two nets in
# the router too, and a net that it does not hold (one that repair_design has just made) stops the
# session (GRT-0013). The first repair above comes before any global route of the stage.
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin 10 -skip_buffer_removal -repair_tns 50
repair_timing -hold -hold_margin $hold_margin_ps
hold_resized_cells $held $strap_spans
detailed_placement
puts "Route: [expr { [llength [[ord::get_db_block] getInsts]] - $cells_before }] cells added in repair on global-route parasitics"

# Second global route
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/groute_parasitics_repair.rpt $corners
estimate_clock_nets_by_placement
report_corner_slack $reports/groute_mixed_repair.rpt $corners

estimate_parasitics -placement
report_corner_slack $reports/groute_slack.rpt $corners
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "Route: $hold_buffers hold buffers after global-route repair"

# Held cells after the stage
set firm 0
set moved 0
set resized 0
set over_straps 0
set drivers {}
dict for {name entry} $held {
  lassign $entry master x y
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  if { [$inst getPlacementStatus] eq "FIRM" } {
    incr firm
  }
  if { [$inst getLocation] ne [list $x $y] } {
    incr moved
  }
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
  }
  if { [string match ${scan_enable_port}_tree_*_buf $name] || [string match ${test_mode_port}_tree_*_buf $name] } {
    if { [span_hit $strap_spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]] } {
      incr over_straps
    }
  } elseif { [clock_driver_size $inst] > 0 } {
    lappend drivers $name
  }
}
puts "Route: $firm of [dict size $held] held cells FIRM, $moved moved, $resized resized"
puts "Route: $over_straps test control tree buffers on a strap or its margin"
report_rail_stacks Route $drivers

# The ECO stage locks every cell that it leaves unchanged and legalizes the rest, so the held cells go back to
# PLACED, where one that it resizes can move
dict for {name entry} $held {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus PLACED
  }
}
write_guides $out/route.guide
write_db $out/groute.odb
