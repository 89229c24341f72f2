# ECO stage: repair of the routed block with margins for its extracted timing, then incremental routing
source flow/lib/common.tcl
source flow/$::env(BLOCK)/clock.tcl

# TT too: sign-off read the slice's one hold miss at TT (bc_wake into u_ctrl.wake_sampled, -2.6 ps
# in run slice-signoff-4), where this repair had looked only at SS and FF
set corners {SS TT FF}
open_stage_corners $out/route.odb $corners
set block [ord::get_db_block]

# Endpoints inside the hold margin on extracted parasitics
# The routed database is extracted before any edit, since the repair below times on global-route
# parasitics, which read bc_wake's hold met where extraction read it missed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $out/eco_route.spef
}
report_corner_slack $reports/eco_extracted.rpt $corners
set extracted_endpoints {}
if { ![info exists extracted_hold_margin_ps] } {
  set extracted_hold_margin_ps $hold_margin_ps
}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $extracted_hold_margin_ps] {
  lappend extracted_endpoints [get_full_name [get_property $path endpoint]]
}
puts "ECO: [llength $extracted_endpoints] endpoints inside the hold margin on extracted parasitics"

# Endpoints of the input ports' hold paths are listed within a wider margin, since this stage's
# repair and reroute sharpen the input buffers' slews: bc_wake into u_ctrl.wake_sampled read +19.9 ps
# at TT on the routed slice and -1.9 ps in sign-off after the stage (run slice-route-7), having lost
# 17.9 ps the same way in run slice-route-6
set input_hold_margin_ps 30
set added 0
foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $input_hold_margin_ps] {
  set name [get_full_name [get_property $path endpoint]]
  if { [lsearch -exact $extracted_endpoints $name] < 0 } {
    lappend extracted_endpoints $name
    incr added
  }
}
puts "ECO: $added more endpoints of input ports inside $input_hold_margin_ps ps"

# Registers on branch nets of the clock tree
# The tree builder hung u_assemble.read_view[0] on a net that also drives nine leaf buffers, and its
# clock pin read 109 ps of slew at TT against 60 (run slice-signoff-4). A register whose clock net
# also drives buffers that feed registers moves to the nearest of those buffers' nets.
proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                 && ([string match SDFH* [$master getName]] || [string match DFF* [$master getName]]) }]
}
set moved 0
foreach net [$block getNets] {
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register_clock $iterm] } {
      lappend registers $iterm
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
      set child [$output getNet]
      if { $child eq "NULL" } {
        continue
      }
      foreach load [$child getITerms] {
        if { [is_register_clock $load] } {
          lappend leaves [list $output $child]
          break
        }
      }
    }
  }
  if { [llength $registers] == 0 || [llength $leaves] == 0 } {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf output child
      lassign [$output getAvgXY] found x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $child]
      }
    }
    lassign $best distance child
    puts [format "ECO: clock pin of %s moved from %s to %s, %.1f um from its driver" \
      [[$iterm getInst] getName] [$net getName] [$child getName] [ord::dbu_to_microns $distance]]
    $iterm disconnect
    $iterm connect $child
    incr moved
  }
}
puts "ECO: $moved register clock pins moved off branch nets"

# Constraints, on estimated parasitics from here on
set_placement_rc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Global route for guides and parasitics
# The resizer cannot time on a SPEF (EST-0027: it falls back to wire-load models), so it repairs
# on global-route parasitics, with a setup margin for the 12 ps by which they read better than
# extraction on this block. A 20 ps hold margin took 486 buffers and cost 10 ps of setup, so
# hold keeps the flow's margin. No pin_access runs here: once it had, the resizer's moves
# started pin access of their own, which crashed, so the router's pin access is the only one.
remove_fillers
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack $reports/eco_groute.rpt $corners

set unchanged {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend unchanged [list [$inst getName] [[$inst getMaster] getName]]
  }
}

# Repair
# Extraction showed the worst setup paths (u_compact.read_half into the triangle FIFO) through a
# buffer with 111 loads on 116 fF, whose far loads saw 220 ps that global-route parasitics did
# not, so fanout is bounded for this repair. Setup repair removes no buffer: removal would take back
# the fanout buffers just put in, and merging a net that repair_design made, which global routing has
# not yet routed, stops the session (GRT-0013).
set_max_fanout 32 [current_design]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 15 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

# Hold repair leaves a few endpoints inside its margin (RSZ-0064). Each of them, and each endpoint
# that extraction read inside the margin (bc_wake into u_ctrl.wake_sampled among them), gets a buffer
# on the latest pin of its hold path where setup has room for it: the endpoint's own pin first, then
# the path's data pins back towards its startpoint. The pin's setup slack counts every path through
# it, so a pin that a setup-critical path shares is passed over for one that only the short path
# takes. On the slice of run slice-route-11, u_attr_store.u_shared1.u_macro/wd_in[0] had 39.9 ps of
# setup at its own pin, on the path from test_mode into the last OAI21 that the flow's constraints
# time, and got no buffer; sign-off then read its hold at -0.6 ps at FF, where its hold path enters
# that OAI21 on another pin. The paths' pins are read before any edit, and each query's pins are
# taken at once, since the next query frees its paths.
set endpoints $extracted_endpoints
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $hold_margin_ps] {
  set name [get_full_name [get_property $path endpoint]]
  if { [lsearch -exact $endpoints $name] < 0 } {
    lappend endpoints $name
  }
}
set hold_paths [dict create]
foreach name $endpoints {
  # Output ports end hold paths too, and get no buffer here
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    puts "ECO: $name is not an instance pin, left alone"
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path_end eq "" } {
    error "ECO: no hold path ends at $name"
  }
  dict set hold_paths $name [list [[$path_end path] pins] [[[$path_end path] start_path] pin]]
}

# A BUFx2 takes about 30 ps of setup at SS, and global-route parasitics read setup 12 ps better than
# extraction, so 50 ps of room is enough. At 60 ps, the input ports' paths into u_ctrl.wake_sampled and
# the attribute banks got no buffer (run slice-route-5).
set number 0
set upstream 0
dict for {name entry} $hold_paths {
  lassign $entry pins start
  set start_instance ""
  if { ![$start is_top_level_port] } {
    set start_instance [get_full_name [$start instance]]
  }
  set endpoint_slack [get_property [get_pins $name] slack_max]
  set chosen ""
  foreach pin $pins {
    if { $pin eq $start || [$pin is_top_level_port] || [get_full_name [$pin instance]] eq $start_instance } {
      break
    }
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    if { [get_property $pin slack_max] > 50 } {
      set chosen $pin
      break
    }
  }
  if { $chosen eq "" } {
    puts [format "ECO: %s left without a hold buffer, setup slack %.1f ps at it and no more than 50 ps on its path" \
      $name $endpoint_slack]
    continue
  }
  if { [get_full_name $chosen] ne $name } {
    puts [format "ECO: %s, setup slack %.1f ps at it, buffered at %s on its hold path" $name $endpoint_slack \
      [get_full_name $chosen]]
    incr upstream
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $chosen] \
    -buffer_name hold_eco_$number -net_name hold_eco_net_$number
  incr number
}
puts "ECO: $number hold buffers on hold paths, $upstream of them ahead of the endpoint"

# Only new and resized cells move in legalization
global_route -start_incremental
set locked {}
foreach entry $unchanged {
  lassign $entry name master
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] eq $master } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack $reports/eco_groute_repair.rpt $corners

# Every signal wire is laid again from the guides
# With only the touched nets' wires removed, the router stopped on pins of untouched nets that
# had lost their access points (DRT-1231).
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

report_utilization $reports/eco_utilization.rpt
write_db $out/eco.odb
