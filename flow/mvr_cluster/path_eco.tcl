# mvr_cluster path ECO stage, edit step: the misses that the timing ECO stage leaves on the view ports'
# ready paths are mended on the routed top, planned on its own extraction. The timing ECO stage plans on
# the trim stage's parasitics with its changed nets unwired, and on run cluster-route-9 its finish read
# setup at SS 14.6 ps worse than its own session, on paths that still carried the hold buffers that
# earlier rounds had laid for branches since mended. Here every plan is made on the extracted layout:
#  - the cells of a setup miss's worst path take their SLVT twins where hold allows, and hold buffers
#    that the path no longer needs are taken out;
#  - a register that misses setup with hold to spare at its D gets RVT stages on its clock pin;
#  - an endpoint that misses hold gets SLVT delay buffers on the branch whose setup leaves them room,
#    after its RVT cells take their SLVT twins where that gives the room.
# Only the new cells move, and only the changed nets lose their wires; the route step
# (path_eco_route.tcl) routes them in a session of its own. The stage runs in two passes, the second on
# the first one's routed database: on run cluster-route-9 the first pass's hold buffers met the branch
# of vp3_tri_last that it planned on and left the endpoint's other branch 2.0 ps short at FF.
# PATH_ECO_STEP=extract writes the extraction that the edit step reads, in a session of its own, since
# extraction drops the router's patches from the database.

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/clock.tcl
source flow/mvr_cluster/timing.tcl
source flow/mvr_cluster/timing_eco_common.tcl
set stage_label "Path ECO"

# PATH_ECO_NAME names the pass, whose files carry it, and PATH_ECO_INPUT the database that it reads
set stage $::env(PATH_ECO_NAME)
read_cluster_physical_views
read_db $out/$::env(PATH_ECO_INPUT).odb
set block [ord::get_db_block]
set spef $out/${stage}_input.spef

if { $::env(PATH_ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  step_done "extraction"
  exit
}
if { $::env(PATH_ECO_STEP) ne "edit" } {
  error "PATH_ECO_STEP is $::env(PATH_ECO_STEP), not extract or edit"
}

set corners {SS TT FF}
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner $vts] [list $slice_views/${slice_master}_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
proc read_stage_parasitics { } {
  global corners spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_stage_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions
# The SDC's loads are timed right only once the SPEF is read after them
read_stage_parasitics
report_corner_slack $reports/${stage}_start.rpt $corners
step_done "reading"

# Limits of the stage
# The targets hold at every corner in this session. Setup at SS read 2.1 ps better and hold at FF 0.4 ps
# better in sign-off (run cluster-signoff-15) than on this stage's extraction of the same layout.
set setup_target_ps 3.0
set hold_target_ps 3.0
set port_window_ps 43.0
# Measured on run cluster-route-9 with the timing ECO stage of commit d9a969e, each with its wires: an
# RVT BUFx2 on a clock pin delays the register by 28.5, 19.2 and 13.3 ps at SS, TT and FF; an SLVT BUFx4f
# hold buffer gives 14, 10 and 7 ps of hold and takes 14.5 ps of setup at SS.
set clock_stage_cell BUFx2_ASAP7_75t_R
set clock_stage_ps [dict create SS 28.5 TT 19.2 FF 13.3]
set hold_cell BUFx4f_ASAP7_75t_SL
set hold_gain_ps [dict create SS 14.0 TT 10.0 FF 7.0]
set hold_cost_ps 14.5

set changes [open $reports/${stage}_changes.rpt w]
puts $changes [format "%-8s %-64s %-28s %s" reason instance cell where]

# Every cell as read
set masters_as_read [dict create]
set unchanged {}
foreach inst [$block getInsts] {
  dict set masters_as_read [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend unchanged [list [$inst getName] [[$inst getMaster] getName]]
  }
}

# The worst path of a query as its slack and its points {pin arrival ...}, all read before any other
# query, since a path read after the next query is no longer valid
proc worst_path { args } {
  set path_ends [find_timing_paths {*}$args]
  if { [llength $path_ends] == 0 } {
    return {}
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return [list $slack $points]
}

proc endpoint_slack { name side corner } {
  set found [worst_path -to [get_pins $name] -path_delay $side -scenes $corner]
  return [expr { [llength $found] ? [lindex $found 0] : 1e9 }]
}

proc through_slack { name side corner } {
  set found [worst_path -through [get_pins $name] -path_delay $side -scenes $corner]
  return [expr { [llength $found] ? [lindex $found 0] : 1e9 }]
}

# The delay from one pin to the next on a path's points, or "" where the path does not hold both
proc arc_delay { points from to } {
  set arrivals [dict create {*}$points]
  if { ![dict exists $arrivals $from] || ![dict exists $arrivals $to] } {
    return ""
  }
  return [expr { [dict get $arrivals $to] - [dict get $arrivals $from] }]
}

# Register endpoints (D pins) within a target at the given corners, worst first
proc endpoints_within { side target corner_list } {
  set found [dict create]
  foreach corner $corner_list {
    set path_ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 5000 \
                     -endpoint_path_count 1 -slack_max $target]
    set pins [lmap path_end $path_ends { get_property $path_end endpoint }]
    set slacks [lmap path_end $path_ends { get_property $path_end slack }]
    foreach pin $pins slack $slacks {
      if { [get_property $pin is_port] } {
        continue
      }
      set name [get_full_name $pin]
      if { ![dict exists $found $name] || [dict get $found $name] > $slack } {
        dict set found $name $slack
      }
    }
  }
  return [lmap entry [lsort -real -index 1 [lmap {name slack} $found { list $name $slack }]] { lindex $entry 0 }]
}

# The database's net of a pin named as the timer names it
proc db_net { name } {
  return [[sta::sta_to_db_pin [get_pins $name]] getNet]
}

# A buffer of the master before one load pin, at the pin. Legalization places it.
proc insert_before_load { pin master name } {
  global block
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  $buffered setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $buffered
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set setup_misses [endpoints_within max $setup_target_ps {SS}]
set hold_misses [endpoints_within min $hold_target_ps $corners]
puts "$stage_label: [llength $setup_misses] endpoints within $setup_target_ps ps of setup at SS,\
  [llength $hold_misses] within $hold_target_ps ps of hold"

# Hold: RVT chains
# An RVT cell gives less delay at FF for its delay at SS than its SLVT twin (an RVT BUFx2 29 ps at SS for
# 11.6 at FF, an SLVT BUFx2 17 for 8.4), so a hold path whose setup leaves no room for a hold buffer gains
# it when its RVT cells take their SLVT twins, which keep their outline, pins and wires and so are timed
# exactly here. For each endpoint that misses hold at FF and whose hold path has no input with the setup
# for the buffers it needs, the RVT cells on that path (not registers, clock gates, and not the XOR2,
# XNOR2 and HA cells whose RVT arcs differ between corners) are swapped, less those through which
# another endpoint then loses its hold at some corner below where it was or the target; the swap is kept
# where the buffers that hold then needs have room on the path.
proc buffers_needed { name } {
  global corners hold_target_ps hold_gain_ps
  set needed 0
  set worst_corner FF
  foreach corner $corners {
    set slack [endpoint_slack $name min $corner]
    set count [expr { int(ceil(($hold_target_ps - $slack) / [dict get $hold_gain_ps $corner])) }]
    if { $count > $needed } {
      set needed $count
      set worst_corner $corner
    }
  }
  return [list $needed $worst_corner]
}

# The input pins of an endpoint's worst hold path at a corner, and the setup room at SS of each for hold
# buffers, as {pin room ...}, last pin first
proc hold_inputs { name corner } {
  global setup_target_ps
  set found [worst_path -to [get_pins $name] -path_delay min -scenes $corner]
  set inputs {}
  foreach {pin arrival} [lindex $found 1] {
    set object [get_pins -quiet $pin]
    if { $object ne "" && [get_property $object direction] eq "input" && ![sta::is_clock $object] } {
      lappend inputs $pin
    }
  }
  set rooms {}
  foreach pin [lreverse $inputs] {
    lappend rooms $pin [expr { [through_slack $pin max SS] - $setup_target_ps }]
  }
  return $rooms
}

proc best_room { rooms } {
  set best ""
  set best_room -1e9
  foreach {pin room} $rooms {
    if { $room > $best_room + 0.5 } {
      set best $pin
      set best_room $room
    }
  }
  return [list $best $best_room]
}

# Hold at each corner of the endpoints whose hold paths run through a pin, as {endpoint slack ...}
proc hold_through { pin } {
  global corners
  set slacks [dict create]
  foreach corner $corners {
    set path_ends [find_timing_paths -through [get_pins $pin] -path_delay min -scenes $corner \
                     -group_path_count 200 -endpoint_path_count 1]
    set ends [lmap path_end $path_ends { get_full_name [get_property $path_end endpoint] }]
    set values [lmap path_end $path_ends { get_property $path_end slack }]
    foreach end $ends value $values {
      dict set slacks $end,$corner $value
    }
  }
  return $slacks
}

set chain_swaps 0
foreach name $hold_misses {
  lassign [buffers_needed $name] needed worst_corner
  if { $needed == 0 } {
    continue
  }
  lassign [best_room [hold_inputs $name $worst_corner]] pin room
  if { $room >= $needed * $hold_cost_ps } {
    continue
  }
  set found [worst_path -to [get_pins $name] -path_delay min -scenes FF]
  set chain {}
  set outputs {}
  foreach {pin arrival} [lindex $found 1] {
    set object [get_pins -quiet $pin]
    if { $object eq "" || [get_property $object direction] ne "output" } {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $object]]
    set master [master_of $cell]
    if { [string match *_ASAP7_75t_R $master] && ![regexp {^(XOR2|XNOR2|HA|DFF|SDF|ICG)} $master] &&
         [vt_twin $master SL] ne "" && [lsearch -exact $chain $cell] < 0 } {
      lappend chain $cell
      lappend outputs $pin
    }
  }
  if { [llength $chain] == 0 } {
    continue
  }
  set masters [lmap cell $chain { master_of $cell }]
  set before [dict create]
  foreach output $outputs {
    set before [dict merge $before [hold_through $output]]
  }
  set hold_before [endpoint_slack $name min FF]
  foreach cell $chain master $masters {
    set_master $cell [vt_twin $master SL]
  }
  # The other endpoints through the swapped cells keep their hold at every corner, or the target: a
  # cell through which one loses it takes its RVT master back, and the rest are timed again
  set given_back 0
  while { [llength $chain] > 0 } {
    set bad {}
    foreach cell $chain output $outputs {
      dict for {key value} [hold_through $output] {
        lassign [split $key ,] end corner
        set floor [expr { [dict exists $before $key] ? min([dict get $before $key], $hold_target_ps) : $hold_target_ps }]
        if { $end ne $name && $value < $floor } {
          lappend bad $cell
          break
        }
      }
    }
    if { [llength $bad] == 0 } {
      break
    }
    set kept_chain {}
    set kept_outputs {}
    set kept_masters {}
    foreach cell $chain output $outputs master $masters {
      if { [lsearch -exact $bad $cell] >= 0 } {
        set_master $cell $master
        incr given_back
      } else {
        lappend kept_chain $cell
        lappend kept_outputs $output
        lappend kept_masters $master
      }
    }
    set chain $kept_chain
    set outputs $kept_outputs
    set masters $kept_masters
  }
  if { [llength $chain] == 0 } {
    puts [format "%s: RVT cells on the hold path of %s: every swap takes hold from other endpoints" \
      $stage_label $name]
    continue
  }
  lassign [buffers_needed $name] needed_after worst_after
  lassign [best_room [hold_inputs $name $worst_after]] pin_after room_after
  set kept [expr { $needed_after > 0 && $room_after >= $needed_after * $hold_cost_ps }]
  puts [format "%s: chain of %d RVT cells to %s to SLVT (%d more given back for other endpoints): hold at\
    FF %.1f to %.1f, %d buffers of room %.1f ps before, %d of room %.1f after, %s" $stage_label [llength $chain] \
    $name $given_back $hold_before [endpoint_slack $name min FF] $needed $room $needed_after $room_after \
    [expr { $kept ? "kept" : "taken back" }]]
  if { !$kept } {
    foreach cell $chain master $masters {
      set_master $cell $master
    }
    continue
  }
  foreach cell $chain master $masters {
    puts $changes [format "%-8s %-64s %-28s %s" chain $cell [master_of $cell] "was $master"]
  }
  incr chain_swaps [llength $chain]
}
puts "$stage_label: $chain_swaps RVT cells swapped to SLVT"
step_done "hold chains"

# Setup: flavour swaps
# Along each setup miss's worst path at SS, each cell that is not SLVT (not a clock gate, and not XOR2,
# XNOR2 or HA), the endpoint's register too, takes its SLVT twin where the endpoint gains at least 0.5 ps
# and every other endpoint whose hold paths run through the cell, or start at the register, keeps its
# hold at every corner or the target; else the swap is taken back. The endpoint's own hold keeps its
# floor too, or stays met while the worse of its setup and its hold grows: on run cluster-route-9 the
# SLVT register of vp2_tri_data[20] took its setup from -1.3 to +8.5 ps and its hold at FF from 6.4 to
# 2.2 ps, which the hold buffers below then restore where the path has room.
set flavour_swaps 0
foreach name $setup_misses {
  set found [worst_path -to [get_pins $name] -path_delay max -scenes SS]
  set cells {}
  foreach {pin arrival} [lindex $found 1] {
    set object [get_pins -quiet $pin]
    if { $object ne "" && ([get_property $object direction] eq "output" || $pin eq $name) } {
      lappend cells [get_full_name [get_cells -of_objects $object]]
    }
  }
  foreach cell [lreverse $cells] {
    set master [master_of $cell]
    if { [string match *_ASAP7_75t_SL $master] || [regexp {^(XOR2|XNOR2|HA|ICG)} $master] ||
         [vt_twin $master SL] eq "" } {
      continue
    }
    set slack [endpoint_slack $name max SS]
    if { $slack >= $setup_target_ps } {
      break
    }
    set pins [lmap output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] { get_full_name $output }]
    if { [regexp {^(DFF|SDF)} $master] } {
      lappend pins $name
    }
    set before [dict create]
    foreach pin $pins {
      set before [dict merge $before [hold_through $pin]]
    }
    set own_before [lmap corner $corners { endpoint_slack $name min $corner }]
    set_master $cell [vt_twin $master SL]
    set setup_after [endpoint_slack $name max SS]
    set gained [expr { $setup_after - $slack }]
    set kept [expr { $gained >= 0.5 }]
    foreach pin $pins {
      if { !$kept } {
        break
      }
      dict for {key value} [hold_through $pin] {
        lassign [split $key ,] end corner
        set floor [expr { [dict exists $before $key] ? min([dict get $before $key], $hold_target_ps) : $hold_target_ps }]
        if { $end ne $name && $value < $floor } {
          set kept 0
        }
      }
    }
    # The endpoint's own hold keeps its floor, or stays met while the worse of its setup and hold grows
    set own_after [lmap corner $corners { endpoint_slack $name min $corner }]
    set low_before [tcl::mathfunc::min {*}$own_before]
    set low_after [tcl::mathfunc::min {*}$own_after]
    if { $low_after < min($low_before, $hold_target_ps) &&
         ($low_after < 0.0 || min($setup_after, $low_after) <= min($slack, $low_before)) } {
      set kept 0
    }
    puts [format "%s: %s to SLVT on the setup path of %s: %+.1f ps, %s" $stage_label $cell $name $gained \
      [expr { $kept ? "kept" : "taken back" }]]
    if { !$kept } {
      set_master $cell $master
      continue
    }
    puts $changes [format "%-8s %-64s %-28s %s" flavour $cell [master_of $cell] "was $master"]
    incr flavour_swaps
  }
}
puts "$stage_label: $flavour_swaps cells on setup paths swapped to SLVT"
step_done "setup flavours"

# Everything below is planned on the timing as it stands, since a flavour swap keeps its wires; the
# cells are laid or taken out once all is planned.

# Setup: surplus hold buffers
# On run cluster-route-9, vp2_tri_data[12] missed setup at SS through three SLVT BUFx4f hold buffers whose
# branch kept 18.9 ps of hold at FF once the chain swaps had mended its other branch. Along each setup
# miss's worst path, the BUFx2 to BUFx4f buffers whose input and output nets have one load each are
# taken out, the slowest first, while the hold at every corner through each one taken out, less the delay
# of all taken out on that path at that corner, stays at the target, until setup reaches its target.
proc surplus_buffers { name } {
  global corners hold_target_ps setup_target_ps block
  lassign [worst_path -to [get_pins $name] -path_delay max -scenes SS] slack points
  set candidates {}
  set pins [lmap {pin arrival} $points { set pin }]
  for { set index 0 } { $index + 1 < [llength $pins] } { incr index } {
    set input [lindex $pins $index]
    set output [lindex $pins [expr { $index + 1 }]]
    set object [get_pins -quiet $input]
    if { $object eq "" || [get_property $object lib_pin_name] ne "A" } {
      continue
    }
    set cell [get_cells -of_objects $object]
    if { $output ne "[get_full_name $cell]/Y" || ![regexp {^BUF(x2|x3|x4f)_ASAP7} [get_property $cell ref_name]] ||
         [sta::is_clock $object] } {
      continue
    }
    set in_net [db_net $input]
    set out_net [db_net $output]
    if { [llength [$in_net getITerms]] != 2 || [llength [$out_net getITerms]] != 2 ||
         [llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0 } {
      continue
    }
    set delays [dict create SS [arc_delay $points $input $output]]
    set holds [dict create]
    foreach corner $corners {
      set found [worst_path -through [get_pins $output] -path_delay min -scenes $corner]
      if { [llength $found] == 0 } {
        set found [list 1e9 {}]
      }
      lassign $found hold hold_points
      set delay [arc_delay $hold_points $input $output]
      if { $delay eq "" } {
        set delay [dict get $delays SS]
      }
      dict set holds $corner $hold
      dict set delays min$corner $delay
    }
    lappend candidates [list [get_full_name $cell] [dict get $delays SS] $holds $delays]
  }
  set taken {}
  set lost [dict create SS 0.0 TT 0.0 FF 0.0]
  set gained 0.0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if { $slack + $gained >= $setup_target_ps } {
      break
    }
    lassign $candidate cell gain holds delays
    set trial [dict create]
    set fits 1
    foreach corner $corners {
      dict set trial $corner [expr { [dict get $lost $corner] + [dict get $delays min$corner] }]
      foreach earlier [concat $taken [list $candidate]] {
        if { [dict get [lindex $earlier 2] $corner] - [dict get $trial $corner] < $hold_target_ps } {
          set fits 0
        }
      }
    }
    if { $fits } {
      lappend taken $candidate
      set lost $trial
      set gained [expr { $gained + $gain }]
    }
  }
  return [list $slack $gained [lmap candidate $taken { lindex $candidate 0 }]]
}

set surplus {}
set predicted [dict create]
foreach name $setup_misses {
  lassign [surplus_buffers $name] slack gained cells
  dict set predicted $name [expr { $slack + $gained }]
  foreach cell $cells {
    if { [lsearch -exact $surplus $cell] < 0 } {
      lappend surplus $cell
    }
  }
  puts [format "%s: setup at %s %.1f ps, %d surplus hold buffers, %.1f ps when they are out" $stage_label \
    $name $slack [llength $cells] [expr { $slack + $gained }]]
}

# Setup: clock stages
# A register whose D still misses setup gets RVT BUFx2 stages on its clock pin where the hold at its D,
# less the stages' delay at each corner, keeps the target, the setup of the paths that it starts keeps
# it too, and a port register stays within the port window at every corner.
set port_pins [port_register_pins]
set stages_planned [dict create]
foreach name $setup_misses {
  set slack [dict get $predicted $name]
  if { $slack >= $setup_target_ps } {
    continue
  }
  set object [get_pins $name]
  if { [get_property $object lib_pin_name] ne "D" } {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $object]]
  set clock_pin $cell/CLK
  set count [expr { int(ceil(($setup_target_ps - $slack) / [dict get $clock_stage_ps SS])) }]
  set fits [expr { $count <= 3 }]
  foreach corner $corners {
    if { [endpoint_slack $name min $corner] - $count * [dict get $clock_stage_ps $corner] < $hold_target_ps } {
      set fits 0
    }
  }
  foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    if { [through_slack [get_full_name $output] max SS] - $count * [dict get $clock_stage_ps SS] < $setup_target_ps } {
      set fits 0
    }
  }
  if { [lsearch -exact $port_pins $clock_pin] >= 0 } {
    set offsets [dict get [port_offsets [list $clock_pin]] $clock_pin]
    foreach corner $corners {
      if { abs([dict get $offsets $corner] + $count * [dict get $clock_stage_ps $corner]) > $port_window_ps } {
        set fits 0
      }
    }
  }
  puts [format "%s: setup at %s %.1f ps, %d clock stages %s" $stage_label $name $slack $count \
    [expr { $fits ? "planned" : "do not fit" }]]
  if { $fits } {
    dict set stages_planned $clock_pin $count
  }
}

# Hold: delay buffers
# Each endpoint that misses the target at some corner gets as many SLVT BUFx4f as its worst corner needs,
# all on the input pin of its hold path whose setup at SS leaves the most room for them, counting those
# already planned on the path. The misses are read again here, after the swaps above; the buffers taken
# out and the clock stages keep every hold that they touch at the target.
set buffers_planned [dict create]
set hold_misses [endpoints_within min $hold_target_ps $corners]
foreach name $hold_misses {
  lassign [buffers_needed $name] needed worst_corner
  if { $needed == 0 } {
    continue
  }
  set rooms [hold_inputs $name $worst_corner]
  set on_path 0
  foreach {pin room} $rooms {
    if { [dict exists $buffers_planned $pin] } {
      incr on_path [dict get $buffers_planned $pin]
    }
  }
  lassign [best_room $rooms] best room
  set count [expr { min($needed, int(floor(($room - $on_path * $hold_cost_ps) / $hold_cost_ps))) }]
  puts [format "%s: hold at %s needs %d buffers at %s, %d have room at %s" $stage_label $name $needed \
    $worst_corner [expr { max($count, 0) }] $best]
  if { $count > 0 } {
    set already [expr { [dict exists $buffers_planned $best] ? [dict get $buffers_planned $best] : 0 }]
    dict set buffers_planned $best [expr { $already + $count }]
  }
}
step_done "planning"

# Laying the plan
set touched_nets [dict create]
foreach cell $surplus {
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set master [[$inst getMaster] getName]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict set touched_nets [$input_net getName] 1
  puts $changes [format "%-8s %-64s %-28s %s" removed $cell $master "net [$input_net getName] to $load"]
}
set clock_stages 0
dict for {pin count} $stages_planned {
  for { set index 0 } { $index < $count } { incr index } {
    insert_before_load $pin $clock_stage_cell ${stage}_clock_$clock_stages
    puts $changes [format "%-8s %-64s %-28s %s" clock ${stage}_clock_$clock_stages $clock_stage_cell $pin]
    incr clock_stages
  }
}
set hold_buffers 0
dict for {pin count} $buffers_planned {
  if { [llength [get_pins -quiet $pin]] == 0 } {
    error "hold buffer planned on $pin, which a removed buffer held"
  }
  for { set index 0 } { $index < $count } { incr index } {
    insert_before_load $pin $hold_cell ${stage}_hold_$hold_buffers
    puts $changes [format "%-8s %-64s %-28s %s" hold ${stage}_hold_$hold_buffers $hold_cell $pin]
    incr hold_buffers
  }
}
close $changes
puts "$stage_label: [llength $surplus] surplus hold buffers out, $clock_stages clock stages on\
  [dict size $stages_planned] registers, $hold_buffers hold buffers on [dict size $buffers_planned] pins"
# Changed nets are timed without wires here, which reads setup better and hold worse than the finish will
report_corner_slack $reports/${stage}_planned.rpt $corners
step_done "laying"

# Legalization: only new cells move
remove_fillers
set locked {}
foreach entry $unchanged {
  lassign $entry name master
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    incr moved
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "$stage_label: $moved cells placed, [llength $locked] held"

# The changed nets lose their wires: those of every new cell, and the nets that took a removed buffer's loads
foreach inst [$block getInsts] {
  if { [dict exists $masters_as_read [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "changed net $name not in the database"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$stage_label: wires of [dict size $touched_nets] nets removed"
step_done "legalization"

write_db $out/${stage}_edit.odb
