# mvr_cluster ECO stage: hold repair of the routed top against its extracted timing, then a new global route

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/clock.tcl

# Prints the seconds since the last step
set step_start [clock seconds]
proc step_done { name } {
  global step_start
  set now [clock seconds]
  puts [format "ECO: %s took %d s" $name [expr { $now - $step_start }]]
  set step_start $now
}

set corners {SS TT FF}
read_cluster_physical_views
read_db $out/route.odb
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner $vts] [list $slice_views/${slice_master}_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]
step_done "reading"

# Buffers that drive nothing
# The clock stage left six clock buffers whose nets had lost every load to later splits and gate copies
# (flat timing of run cluster-route-5 read them as drivers without parasitics). They go, and so does
# any driver that their removal leaves without a load.
set removed_buffers {}
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      continue
    }
    # The tree builder's dummy loads have no output net and stay
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      lappend removed_buffers [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set again 1
    }
  }
}
puts "ECO: [llength $removed_buffers] buffers without loads removed: [join $removed_buffers {, }]"

# Extracted timing, as the finish stage reads it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions
foreach corner $corners {
  read_spef -corner $corner $out/eco_route.spef
}
report_corner_slack $reports/eco_extracted.rpt $corners
step_done "extraction"

# Hold margin of the ECO stage
# The stage times the nets that it changes on global-route estimates, and its detailed routing then lays
# every wire again. On run cluster-route-7 the 1,440 endpoints that it listed read a median 9.0 ps and
# up to 25.6 ps less hold slack at FF after the finish stage's extraction than the stage's own last
# report gave them (5% of them 19.6 ps or more), and 290 of the 345 endpoints that sign-off run
# cluster-signoff-10 found short at FF had read 10 to 15 ps on the routed wires that the stage started
# from. The stage therefore repairs to 20 ps, twice the clock stage's margin.
set eco_hold_margin_ps 20

# Endpoints inside the hold margin on extracted parasitics
set extracted [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $eco_hold_margin_ps] {
  dict set extracted [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts "ECO: [dict size $extracted] endpoints inside the hold margin of $eco_hold_margin_ps ps on extracted parasitics"

# Every signal wire goes, and detailed routing lays them all again from a new global route in a
# session of its own (detail.tcl). With the old wires kept on untouched nets, the router laid every net
# again over them, and its markers grew from 308,548 to 492,529 in the first pass. The global route
# must start without them too: on the routed block it built trees that missed pins (RSZ-0074).
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed"

# Global route
remove_fillers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt
step_done "global route"

# Repair times on the extracted parasitics of every net that it leaves alone, and on global-route
# estimates for the nets that it changes. On a new global route's parasitics alone, cluster-route-3's
# layout read hold at SS -26.6 ps with a TNS of -3,618 ps, where extraction reads -41.1 ps, and repair
# would have buffered hundreds of endpoints that are met. repair_timing selects this mode only on a
# block that still has its wires, so it is set here. The global route puts its own parasitics on some
# nets (scan_in[29] into slice 7 then read 2,323 fF), so the extracted ones are read again after it.
est::set_parasitics_src detailed_routing
foreach corner $corners {
  read_spef -corner $corner $out/eco_route.spef
}
report_corner_slack $reports/eco_groute.rpt $corners

set unchanged {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend unchanged [list [$inst getName] [[$inst getMaster] getName]]
  }
}

# Repair
# Setup repair goes first and removes no buffer, since the worst clock gate enable path runs through
# four of the routing stage's hold buffers (head_valid into _43070_/ENA, run cluster-signoff-4). Hold
# repair then leaves setup no worse than it finds it.
# Setup is repaired to a 10 ps margin: the nets that repair changes are timed on global-route
# estimates, which read the worst setup at SS 5.3 ps better than extraction of the routed layout did
# (-88.4 against -93.7 ps, run cluster-clock-9), and run cluster-eco-1 met setup with no margin at all.
set setup_margin_ps 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin_ps
report_corner_slack $reports/eco_hold.rpt $corners

# Setup again
# The hold buffers took setup at SS from +0.2 to -22.7 ps (TNS -2,248 ps) on run cluster-route-5's
# layout, though hold repair is meant to leave setup alone, so setup repair runs once more behind them.
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -repair_tns 100
report_corner_slack $reports/eco_repair.rpt $corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/eco_repair_hold.rpt
step_done "repair"

# Endpoint buffers
# Hold repair leaves a few endpoints inside its margin (RSZ-0064). Each gets a chain of buffers, as
# long as its slack needs at its corner's buffer delay (BUFx2 RVT on a short wire, taken as 22, 15 and
# 11 ps at SS, TT and FF) and as setup leaves room for at the slow corner's (26 ps). The chain goes on the latest
# pin of the hold path whose own setup slack leaves room for all of it, else on the pin with the most
# room. repair_timing buffers at the drivers along the path and takes a buffer back whenever the design's
# worst setup slack gets worse, so it leaves an endpoint whose short branch shares a driver with a
# setup-critical one: on the routing stage's database of run cluster-route-9, vp1_vtx_ready reached
# u_xbar.g_port[1].u_vertex_out.out_valid 76.7 ps short of hold at SS, while the ready's other branch,
# into the skid's data enables, stood 32.9 ps short of setup. There, on placement estimates, this step
# put five of the nine buffers that the endpoint needed at FF on the OA21 pin that the short branch
# enters, and with 1,056 buffers in all took hold from -76.7, -73.2 and -69.3 ps at SS, TT and FF to
# -4.0, -18.8 and -26.5 ps, with setup at SS unchanged at -38.7 ps.
set eco_buffer BUFx2_ASAP7_75t_R
set buffer_ps [dict create SS 22.0 TT 15.0 FF 11.0]
set slow_buffer_ps 26.0
set setup_guard_ps 20.0
set needs [dict create]
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $eco_hold_margin_ps] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set needed [expr { int(ceil(($eco_hold_margin_ps - $slack) / [dict get $buffer_ps $corner])) }]
    if { ![dict exists $needs $name] || [lindex [dict get $needs $name] 0] < $needed } {
      dict set needs $name [list $needed $slack $corner [[$path_end path] pins] \
                              [[[$path_end path] start_path] pin]]
    }
  }
}
set number 0
dict for {name entry} $needs {
  lassign $entry needed slack corner pins start
  # Output ports end hold paths too, and get no buffer here
  if { [llength [get_pins -quiet $name]] != 1 } {
    puts "ECO: $name is not an instance pin, left alone"
    continue
  }
  # The path's data pins back to its startpoint, latest first, as the path lists them
  set start_instance ""
  if { ![$start is_top_level_port] } {
    set start_instance [get_full_name [$start instance]]
  }
  set best ""
  set best_room -1
  foreach pin $pins {
    if { $pin eq $start || [$pin is_top_level_port] || [get_full_name [$pin instance]] eq $start_instance } {
      break
    }
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set room [expr { int(floor(([get_property $pin slack_max] - $setup_guard_ps) / $slow_buffer_ps)) }]
    if { $room > $best_room } {
      set best $pin
      set best_room $room
    }
    if { $room >= $needed } {
      break
    }
  }
  set count [expr { min($needed, $best_room) }]
  if { $best eq "" || $count <= 0 } {
    puts [format "ECO: %s hold %.1f ps at %s, %d buffers needed, no pin of its path has room" $name $slack \
      $corner $needed]
    continue
  }
  puts [format "ECO: %s hold %.1f ps at %s, %d buffers needed, %d at %s" $name $slack $corner $needed $count \
    [get_full_name $best]]
  set iterm [sta::sta_to_db_pin $best]
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for { set stage 0 } { $stage < $count } { incr stage } {
    insert_buffer -buffer_cell $eco_buffer -load_pins [list $best] -location $location \
      -buffer_name hold_eco_$number -net_name hold_eco_net_$number
    incr number
  }
}
puts "ECO: $number endpoint buffers"
step_done "endpoint buffers"

# Only new and resized cells move in legalization
set locked {}
foreach entry $unchanged {
  lassign $entry name master
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] eq $master } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Scan enable pins off the strap stacks
# Four of the five markers left by detailed routing in runs cluster-route-7 and -8 were M3 shorts between
# a strap's via stack and the net of a scan flop whose SE pin lay under the strap. The stack's M3 ends
# 0.012 um inside the strap and 0.014 um from the M3 of a via on the pin, which needs 0.020 um at the
# corner, so the pin keeps 0.008 um clear of the strap.
proc scan_enable_pins_under { spans } {
  set found {}
  foreach inst [instances_of SDF*] {
    set pin [[$inst findITerm SE] getBBox]
    if { [span_hit $spans [$pin xMin] [$pin xMax]] } {
      lappend found $inst
    }
  }
  return $found
}

# Holds a LOCKED scan flop FIRM on the nearest free site where its SE pin is clear of the spans, its own
# outline free to it, or leaves it LOCKED
proc place_scan_flop_clear { inst spans } {
  global row_spans
  set master [$inst getMaster]
  set pin [[$master findMTerm SE] getBBox]
  set width [$master getWidth]
  # The spans as the outline meets them in its row's own orientation, which place_firm gives it
  set avoid [lmap span $spans {
    list [expr { [lindex $span 0] - [$pin xMax] + $width }] [expr { [lindex $span 1] - [$pin xMin] }]
  }]
  set box [$inst getBBox]
  set row_y [$box yMin]
  set outline [list [$box xMin] [$box xMax]]
  set index [lsearch -exact $row_spans($row_y) $outline]
  set row_spans($row_y) [lreplace $row_spans($row_y) $index $index]
  $inst setPlacementStatus PLACED
  if { [place_firm $inst {*}[$inst getLocation] $avoid] } {
    return 1
  }
  lappend row_spans($row_y) $outline
  $inst setPlacementStatus LOCKED
  return 0
}

set scan_enable_spans [strap_spans 0.008]
set under [scan_enable_pins_under $scan_enable_spans]
set starts [dict create]
foreach inst $under {
  dict set starts [$inst getName] [$inst getLocation]
}

# Flipped about the vertical axis where that clears the pin
set held_flops {}
set moving {}
foreach inst $under {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set pin [[$inst findITerm SE] getBBox]
  set low [expr { [$box xMin] + [$box xMax] - [$pin xMax] }]
  set high [expr { [$box xMin] + [$box xMax] - [$pin xMin] }]
  if { [$master getSymmetryY] && [[$master getSite] getSymmetryY] && ![span_hit $scan_enable_spans $low $high] } {
    # setOrient keeps the origin, not the outline
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setLocation {*}[dict get $starts [$inst getName]]
    $inst setPlacementStatus FIRM
    lappend held_flops $inst
  } else {
    $inst setPlacementStatus LOCKED
    lappend moving $inst
  }
}
set flipped [llength $held_flops]

# Otherwise moved to a free site
collect_row_spans
set crowded {}
foreach inst $moving {
  if { [place_scan_flop_clear $inst $scan_enable_spans] } {
    lappend held_flops $inst
  } else {
    lappend crowded $inst
  }
}
set moved_free [expr { [llength $held_flops] - $flipped }]

# In dense register columns, such as the broadcast copies', no site may be free within reach. There a flop
# takes the nearest site where its pin is clear and only cells stand that legalization may move aside,
# which are neither scan flops, clock drivers nor test control tree buffers.
set left {}
set pushed {}
if { [llength $crowded] > 0 } {
  set movable {}
  foreach inst $locked {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "LOCKED" && ![string match SDF* [[$inst getMaster] getName]] &&
         [clock_driver_size $inst] == 0 && ![string match ${scan_enable_port}_tree_*_buf $name] &&
         ![string match ${test_mode_port}_tree_*_buf $name] } {
      $inst setPlacementStatus PLACED
      lappend movable $inst
    }
  }
  collect_row_spans
  set outlines [dict create]
  foreach inst $crowded {
    if { [place_scan_flop_clear $inst $scan_enable_spans] } {
      lappend held_flops $inst
      set box [$inst getBBox]
      dict lappend outlines [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
      lappend left $inst
    }
  }
  foreach inst $movable {
    set box [$inst getBBox]
    if { [dict exists $outlines [$box yMin]] &&
         [span_hit [dict get $outlines [$box yMin]] [$box xMin] [$box xMax]] } {
      lappend pushed $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
}

set largest 0
dict for {name start} $starts {
  lassign $start x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set largest [expr { max($largest, abs($new_x - $x) + abs($new_y - $y)) }]
}
puts [format "ECO: %d scan flops with their SE pin under a strap stack, %d flipped, %d moved to a free site, %d\
  to a site where %d cells move aside, %d left, largest move %.3f um" [llength $under] $flipped $moved_free \
  [expr { [llength $crowded] - [llength $left] }] [llength $pushed] [llength $left] [ord::dbu_to_microns $largest]]
set flop_places [dict create]
foreach inst [instances_of SDF*] {
  dict set flop_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

detailed_placement
set moved 0
set held 0
foreach inst [$block getInsts] {
  switch [$inst getPlacementStatus] {
    PLACED { incr moved }
    LOCKED { incr held }
  }
}
puts "ECO: $moved cells new, resized or moved aside, $held held in place"
foreach inst [concat $locked $held_flops] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Scan enable pins after legalization
set shifted 0
dict for {name place} $flop_places {
  set inst [$block findInst $name]
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne $place } {
    incr shifted
  }
}
set under [scan_enable_pins_under $scan_enable_spans]
puts "ECO: $shifted scan flops moved in legalization, [llength $under] with their SE pin under a strap stack"
if { [llength $under] > 0 } {
  error "[llength $under] scan flops have their SE pin under a strap stack: [join [lmap inst [lrange $under 0 9] { $inst getName }] {, }]"
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
report_corner_slack $reports/eco_legalized.rpt $corners
step_done "legalization"

set stream [open $reports/eco_endpoints.rpt w]
puts $stream [format "%-64s %10s %10s" endpoint extracted after_eco]
foreach name [lsort -dictionary [dict keys $extracted]] {
  set object [get_pins -quiet $name]
  if { [llength $object] != 1 } {
    set object [get_ports $name]
  }
  set slack [get_property $object slack_min]
  puts $stream [format "%-64s %10.1f %10.1f" $name [dict get $extracted $name] $slack]
}
close $stream

write_guides $out/eco.guide
write_db $out/eco_groute.odb
