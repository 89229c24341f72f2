# mvr_cluster timing ECO stage, place step: the misses that the trim stage leaves on the routed top are
# mended by buffer sizing on setup paths, delay buffers on the clock pins of early port registers, SLVT
# twins of the registers that end tight ready paths, SLVT twins of the RVT cells on hold paths that miss
# at FF, and delay buffers on the short branches of hold paths. Only the new and resized cells move, and
# only their nets lose their wires; a flavour swap keeps its cell's wires. The route step
# (timing_eco_route.tcl) routes them in a session of its own.

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/clock.tcl
source flow/mvr_cluster/timing.tcl
source flow/mvr_cluster/timing_eco_common.tcl

read_cluster_physical_views

set corners {SS TT FF}
read_db $out/trim.odb
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner $vts] [list $slice_views/${slice_master}_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]

# The trim stage's extraction holds for its database, since its swaps keep every wire. This session
# extracts nothing, since extraction drops the router's patches from the database.
proc read_trim_parasitics { } {
  global corners out
  foreach corner $corners {
    read_spef -corner $corner $out/trim.spef
  }
}
read_trim_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions
read_trim_parasitics
report_corner_slack $reports/timing_eco_start.rpt $corners
step_done "reading"

# Global route of the unchanged layout, for the incremental route of the changed nets. The global
# route puts its own parasitics on some nets, so the extracted ones are read again after it.
remove_fillers
route_setup
global_route -congestion_iterations 50 -congestion_report_file $reports/timing_eco_congestion.rpt
est::set_parasitics_src detailed_routing
read_trim_parasitics
step_done "global route"

# Every cell as read, and the movable ones among them
set masters_as_read [dict create]
set unchanged {}
foreach inst [$block getInsts] {
  dict set masters_as_read [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend unchanged [list [$inst getName] [[$inst getMaster] getName]]
  }
}
global_route -start_incremental

# Limits of the stage
# Setup paths are sized up to 5 ps of slack and hold paths buffered up to 5 ps at every corner. A hold
# buffer must leave every setup path through its pin 8 ps, and a resize every hold path through its cell
# 10 ps, since the changed nets are timed without wires until the finish stage extracts them.
set setup_target_ps 5.0
set hold_target_ps 5.0
set setup_guard_ps 8.0
set hold_guard_ps 10.0
set port_window_ps 43.0

set changes [open $reports/timing_eco_changes.rpt w]
puts $changes [format "%-8s %-64s %-28s %s" reason instance cell where]

# The worst path to an endpoint at one corner, as its pins, read before any other query
proc path_pins { pin side corner } {
  set path_ends [find_timing_paths -to $pin -path_delay $side -scenes $corner]
  if { [llength $path_ends] == 0 } {
    return {}
  }
  return [lmap point [get_property [lindex $path_ends 0] points] { get_property $point pin }]
}

proc endpoint_slack { pin side corner } {
  set path_ends [find_timing_paths -to $pin -path_delay $side -scenes $corner]
  if { [llength $path_ends] == 0 } {
    return 1e9
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Endpoints within a target at any corner, by name, worst first
proc endpoints_within { side target } {
  global corners
  set found [dict create]
  foreach corner $corners {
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
  set ranked [lsort -real -index 1 [lmap {name slack} $found { list $name $slack }]]
  return [lmap entry $ranked { lindex $entry 0 }]
}

proc worst_hold_of_cell { inst } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if { [sta::is_clock $pin] || [get_property $pin direction] ni {input output} } {
      continue
    }
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# A buffer of the master before one load pin, at the pin, in the database, which the timer follows.
# insert_buffer asks the detailed placer for a legal site, and after replace_cell in this session it
# stopped with a floating-point exception in the placer (dpl::Opendp::pointOffMacro). Legalization
# places the buffers.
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

# Setup: buffer sizing
# The misses that the trim stage leaves at SS sit behind high-fanout buffers whose input edge is slow: on
# run cluster-route-9, in_valid reached the input skid's data enables through a BUFx6f that drove 52 pins
# with a 78 ps edge into a BUFx8 that took 109 ps. Each buffer on a missing path, the latest first, takes
# the size in SLVT, its own or larger, that gives the endpoint the most slack while hold through the buffer
# keeps its guard, in up to three passes over the path.
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set resized [dict create]
proc larger_buffers { master } {
  global buffer_sizes
  if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size flavour] } {
    return {}
  }
  set index [lsearch -exact $buffer_sizes $size]
  if { $index < 0 } {
    return {}
  }
  if { $flavour ne "SL" } {
    incr index -1
  }
  return [lmap larger [lrange $buffer_sizes [expr { $index + 1 }] end] { string cat $larger _ASAP7_75t_SL }]
}
foreach name [endpoints_within max $setup_target_ps] {
  set pin [get_pins $name]
  set before [endpoint_slack $pin max SS]
  for { set pass 0 } { $pass < 3 && [endpoint_slack $pin max SS] < $setup_target_ps } { incr pass } {
    set cells {}
    foreach path_pin [lreverse [path_pins $pin max SS]] {
      if { [get_property $path_pin is_port] || [get_property $path_pin direction] ne "output" ||
           [sta::is_clock $path_pin] } {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $path_pin]]
      if { [lsearch -exact $cells $cell] < 0 } {
        lappend cells $cell
      }
    }
    set gained 0
    foreach cell $cells {
      set master [master_of $cell]
      set best $master
      set best_slack [endpoint_slack $pin max SS]
      set hold [worst_hold_of_cell [get_cells $cell]]
      foreach larger [larger_buffers $master] {
        replace_cell $cell $larger
        set slack [endpoint_slack $pin max SS]
        if { $slack > $best_slack + 0.2 && [worst_hold_of_cell [get_cells $cell]] >= min($hold_guard_ps, $hold) } {
          set best $larger
          set best_slack $slack
        }
      }
      replace_cell $cell $best
      if { $best ne $master } {
        set from [expr { [dict exists $resized $cell] ? [dict get $resized $cell] : $master }]
        dict set resized $cell $from
        puts $changes [format "%-8s %-64s %-28s %s" setup $cell $best "was $master"]
        set gained 1
      }
    }
    if { !$gained } {
      break
    }
  }
  puts [format "%s: setup at %s %.1f ps, now %.1f" $stage_label $name $before [endpoint_slack $pin max SS]]
}
puts "$stage_label: [dict size $resized] buffers resized for setup"
report_corner_slack $reports/timing_eco_setup.rpt $corners
step_done "setup"

# Early port registers
# A port register early beyond the window gets RVT BUFx2 stages on its clock pin. On run cluster-route-9
# each stage on the clock pin of u_xbar.g_slice[7].u_vertex.place[1][77], a scan chain's last flop, moved
# it 28.5, 19.2 and 13.3 ps later at SS, TT and FF; the count taken is the one that leaves the register
# nearest the mean at its worst corner.
set clock_stage_cell BUFx2_ASAP7_75t_R
set clock_stage_ps [dict create SS 28.5 TT 19.2 FF 13.3]
set clock_stages 0
set offsets [port_offsets [port_register_pins]]
report_port_offsets "at the start" $offsets
foreach entry [offsets_beyond $offsets $port_window_ps] {
  lassign $entry pin corner value
  set values [dict get $offsets $pin]
  if { [dict get $values SS] > $port_window_ps || [dict get $values TT] > $port_window_ps ||
       [dict get $values FF] > $port_window_ps } {
    puts [format "%s: port register %s late, %+.1f ps at %s, left alone" $stage_label $pin $value $corner]
    continue
  }
  set best 0
  set best_worst 1e9
  for { set count 1 } { $count <= 6 } { incr count } {
    set worst 0
    foreach corner $corners {
      set worst [expr { max($worst, abs([dict get $values $corner] + $count * [dict get $clock_stage_ps $corner])) }]
    }
    if { $worst < $best_worst } {
      set best $count
      set best_worst $worst
    }
  }
  if { $best_worst > $port_window_ps } {
    puts [format "%s: port register %s early, no count of clock stages brings it within %.1f ps" $stage_label \
      $pin $port_window_ps]
    continue
  }
  for { set count 0 } { $count < $best } { incr count } {
    insert_before_load $pin $clock_stage_cell port_eco_$clock_stages
    puts $changes [format "%-8s %-64s %-28s %s" port port_eco_$clock_stages $clock_stage_cell $pin]
    incr clock_stages
  }
  set now [dict get [port_offsets [list $pin]] $pin]
  puts [format "%s: port register %s, %d clock stages, SS %+.1f to %+.1f, TT %+.1f to %+.1f, FF %+.1f to %+.1f ps" \
    $stage_label $pin $best [dict get $values SS] [dict get $now SS] [dict get $values TT] [dict get $now TT] \
    [dict get $values FF] [dict get $now FF]]
}
report_port_offsets "after the clock stages" [port_offsets [port_register_pins]]
step_done "port registers"

# Hold: delay buffers
# SLVT buffers trade hold at FF for setup at SS best. On the view ports' ready branches of run
# cluster-route-9, each BUFx4f SLVT gave about 7 ps of hold at FF, 10 at TT and 14 at SS, and took
# 14.5 ps of setup at SS, where an RVT BUFx2 gave 11.5 ps at FF for 26. Each endpoint that misses the
# target gets as many as its worst corner needs, all on the input pin of its hold path whose setup leaves
# the most room for them, counting the buffers already planned on that path. A round is planned on the
# timing as it stands and then laid. An endpoint whose other branch also misses is met in the second
# round, whose setup guard is 4 ps wider, since the nets that lost a load to a new buffer are timed there
# without their wires.
set hold_cell BUFx4f_ASAP7_75t_SL
set hold_gain_ps [dict create SS 14.0 TT 10.0 FF 7.0]
set hold_cost_ps 14.5
set hold_buffers 0
proc hold_round { guard } {
  global corners hold_target_ps hold_gain_ps hold_cost_ps hold_cell hold_buffers changes stage_label
  set planned [dict create]
  set short 0
  foreach name [endpoints_within min $hold_target_ps] {
    set pin [get_pins $name]
    set needed 0
    set worst_corner ""
    foreach corner $corners {
      set slack [endpoint_slack $pin min $corner]
      set count [expr { int(ceil(($hold_target_ps - $slack) / [dict get $hold_gain_ps $corner])) }]
      if { $count > $needed } {
        set needed $count
        set worst_corner $corner
      }
    }
    if { $needed == 0 } {
      continue
    }
    set inputs {}
    foreach path_pin [path_pins $pin min $worst_corner] {
      if { ![get_property $path_pin is_port] && [get_property $path_pin direction] eq "input" &&
           ![sta::is_clock $path_pin] } {
        lappend inputs [get_full_name $path_pin]
      }
    }
    set on_path 0
    foreach input $inputs {
      if { [dict exists $planned $input] } {
        incr on_path [dict get $planned $input]
      }
    }
    set best ""
    set best_room -1e9
    foreach input [lreverse $inputs] {
      set room [expr { [get_property [get_pins $input] slack_max] - $guard - $on_path * $hold_cost_ps }]
      if { $room > $best_room + 0.5 } {
        set best $input
        set best_room $room
      }
    }
    set count [expr { min($needed, int(floor($best_room / $hold_cost_ps))) }]
    if { $count < $needed } {
      incr short
      puts [format "%s: hold at %s needs %d buffers at %s, %d have room" $stage_label $name $needed \
        $worst_corner [expr { max($count, 0) }]]
    }
    if { $count > 0 } {
      set already [expr { [dict exists $planned $best] ? [dict get $planned $best] : 0 }]
      dict set planned $best [expr { $already + $count }]
    }
  }
  set laid 0
  dict for {input count} $planned {
    for { set index 0 } { $index < $count } { incr index } {
      insert_before_load $input $hold_cell hold_fix_$hold_buffers
      puts $changes [format "%-8s %-64s %-28s %s" hold hold_fix_$hold_buffers $hold_cell $input]
      incr hold_buffers
      incr laid
    }
  }
  puts "$stage_label: $laid hold buffers on [dict size $planned] pins, $short endpoints short of room"
}
# Swapped cells by the timer's name and by the database's, whose names escape brackets
set flavour_swapped [dict create]
set flavour_swapped_db [dict create]

# The worst slack of the paths through a pin at one corner
proc through_slack { pin side corner } {
  set path_ends [find_timing_paths -through $pin -path_delay $side -scenes $corner]
  if { [llength $path_ends] == 0 } {
    return 1e9
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Registers: flavour
# The view ports' ready paths end at RVT SDFHx1 registers, whose setup time at SS is 41 ps. On run
# cluster-route-9 the SLVT twin of u_xbar.g_port[3].triangle_queue_valid, which keeps the outline, pins
# and wires, gave its ready path 17.0 ps more setup at SS for 0.8 ps less hold at FF, and took 17.3 ps of
# hold at FF from the paths that the register starts, which have setup to spare for hold buffers. The
# stage's detailed routing rerouted an unchanged net of that path and cost it 17 ps at SS, so each RVT
# register whose D has less than 20 ps of setup at SS, or misses hold at FF, takes its SLVT twin where
#  - setup at SS at its D gains at least 1 ps;
#  - for a hold miss at FF, the hold lost there is less than half the setup gained, which is what an SLVT
#    buffer costs, so the hold rounds gain room;
#  - hold at SS and TT at its D stays where it was or at the target, and so does hold at FF unless the
#    register misses it;
#  - the paths that it starts keep hold at every corner or at the target, or have the setup at SS for the
#    buffers that the hold rounds lay to restore it.
set register_margin_ps 20.0
proc register_candidates { } {
  global register_margin_ps hold_target_ps
  set names [endpoints_within max $register_margin_ps]
  foreach name [endpoints_within min $hold_target_ps] {
    if { [lsearch -exact $names $name] < 0 && [endpoint_slack [get_pins $name] min FF] < $hold_target_ps } {
      lappend names $name
    }
  }
  return $names
}
proc swap_register { name } {
  global corners hold_target_ps setup_guard_ps hold_gain_ps hold_cost_ps changes stage_label flavour_swapped \
    flavour_swapped_db
  set pin [get_pins $name]
  if { [get_property $pin lib_pin_name] ne "D" } {
    return 0
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set master [master_of $cell]
  if { [dict exists $flavour_swapped $cell] || ![regexp {^(SDF|DFF).*_ASAP7_75t_R$} $master] ||
       [vt_twin $master SL] eq "" } {
    return 0
  }
  set output [get_full_name [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
  set before [dict create]
  set after [dict create]
  foreach slacks {before after} {
    if { $slacks eq "after" } {
      set_master $cell [vt_twin $master SL]
    }
    dict set $slacks setup [endpoint_slack $pin max SS]
    foreach corner $corners {
      dict set $slacks $corner [endpoint_slack $pin min $corner]
      dict set $slacks Q$corner [through_slack $output min $corner]
    }
    dict set $slacks Qsetup [through_slack $output max SS]
  }
  set gained [expr { [dict get $after setup] - [dict get $before setup] }]
  set kept [expr { $gained >= 1.0 }]
  foreach corner $corners {
    set floor [expr { min([dict get $before $corner], $hold_target_ps) }]
    if { $corner eq "FF" && [dict get $before FF] < $hold_target_ps } {
      set kept [expr { $kept && [dict get $before FF] - [dict get $after FF] < 0.5 * $gained }]
    } elseif { [dict get $after $corner] < $floor } {
      set kept 0
    }
  }
  set needed 0
  foreach corner $corners {
    set short [expr { min([dict get $before Q$corner], $hold_target_ps) - [dict get $after Q$corner] }]
    if { $short > 0 } {
      set needed [expr { max($needed, int(ceil($short / [dict get $hold_gain_ps $corner]))) }]
    }
  }
  if { $needed * $hold_cost_ps > [dict get $after Qsetup] - $setup_guard_ps - 4.0 } {
    set kept 0
  }
  puts [format "%s: register %s to SLVT: setup at SS %.1f to %.1f, hold at FF %.1f to %.1f, from its\
    output hold at FF %.1f to %.1f and setup at SS %.1f, %s" $stage_label $cell [dict get $before setup] \
    [dict get $after setup] [dict get $before FF] [dict get $after FF] [dict get $before QFF] \
    [dict get $after QFF] [dict get $after Qsetup] [expr { $kept ? "kept" : "taken back" }]]
  if { !$kept } {
    set_master $cell $master
    return 0
  }
  dict set flavour_swapped $cell 1
  dict set flavour_swapped_db [[sta::sta_to_db_inst [get_cells $cell]] getName] 1
  puts $changes [format "%-8s %-64s %-28s %s" flavour $cell [master_of $cell] "was $master"]
  return 1
}

# Hold: RVT delay chains
# The view ports' ready paths must be slow at FF and fast at SS, and an RVT cell gives less delay at FF
# for its delay at SS than its SLVT twin. Earlier stages left RVT BUFx2 hold buffers on their branches,
# about 29 ps at SS for 11.6 ps at FF each; an SLVT BUFx2 gives about 17 ps at SS for 8.4 at FF. On run
# cluster-route-9 the six RVT buffers on the A2 branch of u_xbar.g_port[1].u_vertex_out.out_valid,
# swapped to SLVT with four SLVT BUFx2 added, read 14.8 ps more hold at FF for 0.6 ps more setup at SS.
# For each endpoint that misses hold at FF, the RVT cells on its worst FF path (not registers, and not
# the XOR2, XNOR2 and HA cells whose RVT arcs differ between corners) are swapped to SLVT, which keeps
# their outline, pins and wires, and SLVT BUFx2 are laid on the path's input after the last of them
# until hold at SS and TT through every swapped cell is back where it was or at the target. The whole
# change is taken back unless hold at FF through the swapped cells gains at least 1 ps and setup at SS
# through them keeps its guard.
set chain_cell BUFx2_ASAP7_75t_SL
set chain_cost_ps 17.0
set chain_buffers 0


# The worst slack at each corner of the paths through any of the pins
proc chain_slacks { pins } {
  global corners
  set slacks [dict create]
  foreach corner $corners {
    set worst 1e9
    foreach pin $pins {
      set worst [expr { min($worst, [through_slack $pin min $corner]) }]
    }
    dict set slacks $corner $worst
  }
  set worst 1e9
  foreach pin $pins {
    set worst [expr { min($worst, [through_slack $pin max SS]) }]
  }
  dict set slacks setup $worst
  return $slacks
}

# Takes back a buffer that insert_before_load laid
proc remove_inserted { name } {
  global block
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc convert_chain { name } {
  global hold_target_ps setup_guard_ps chain_cell chain_cost_ps chain_buffers changes stage_label flavour_swapped \
    flavour_swapped_db
  set pin [get_pins $name]
  set chain {}
  set last ""
  set after_swap 0
  foreach path_pin [path_pins $pin min FF] {
    if { [get_property $path_pin is_port] } {
      continue
    }
    if { [get_property $path_pin direction] eq "input" } {
      if { $after_swap && ![sta::is_clock $path_pin] } {
        set last [get_full_name $path_pin]
      }
      set after_swap 0
      continue
    }
    set cell [get_full_name [get_cells -of_objects $path_pin]]
    set master [master_of $cell]
    if { [dict exists $flavour_swapped $cell] || ![string match *_ASAP7_75t_R $master] ||
         [regexp {^(XOR2|XNOR2|HA|DFF|SDF|ICG)} $master] || [vt_twin $master SL] eq "" } {
      continue
    }
    lappend chain $cell
    set after_swap 1
  }
  if { [llength $chain] == 0 || $last eq "" } {
    return 0
  }
  set pins {}
  foreach cell $chain {
    foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
      lappend pins [get_full_name $output]
    }
  }
  set before [chain_slacks $pins]
  set masters [lmap cell $chain { master_of $cell }]
  foreach cell $chain master $masters {
    set_master $cell [vt_twin $master SL]
  }
  set added {}
  for { set count 0 } { $count < 2 * [llength $chain] } { incr count } {
    set now [chain_slacks $pins]
    if { [dict get $now SS] >= min([dict get $before SS], $hold_target_ps) &&
         [dict get $now TT] >= min([dict get $before TT], $hold_target_ps) &&
         ([dict get $now FF] >= $hold_target_ps || [dict get $now setup] < $setup_guard_ps + $chain_cost_ps) } {
      break
    }
    set added_name chain_fix_[expr { $chain_buffers + [llength $added] }]
    insert_before_load $last $chain_cell $added_name
    lappend added $added_name
  }
  set now [chain_slacks $pins]
  set kept [expr { [dict get $now FF] >= [dict get $before FF] + 1.0 &&
                   [dict get $now SS] >= min([dict get $before SS], $hold_target_ps) &&
                   [dict get $now TT] >= min([dict get $before TT], $hold_target_ps) &&
                   [dict get $now setup] >= min([dict get $before setup], $setup_guard_ps) }]
  puts [format "%s: chain of %d RVT cells to %s, %d SLVT added: hold SS %.1f to %.1f, TT %.1f to %.1f,\
    FF %.1f to %.1f, setup at SS %.1f to %.1f ps, %s" $stage_label [llength $chain] $name [llength $added] \
    [dict get $before SS] [dict get $now SS] [dict get $before TT] [dict get $now TT] [dict get $before FF] \
    [dict get $now FF] [dict get $before setup] [dict get $now setup] [expr { $kept ? "kept" : "taken back" }]]
  if { !$kept } {
    foreach added_name [lreverse $added] {
      remove_inserted $added_name
    }
    foreach cell $chain master $masters {
      set_master $cell $master
    }
    return 0
  }
  foreach cell $chain master $masters {
    dict set flavour_swapped $cell 1
    dict set flavour_swapped_db [[sta::sta_to_db_inst [get_cells $cell]] getName] 1
    puts $changes [format "%-8s %-64s %-28s %s" chain $cell [master_of $cell] "was $master"]
  }
  foreach added_name $added {
    puts $changes [format "%-8s %-64s %-28s %s" hold $added_name $chain_cell $last]
  }
  incr chain_buffers [llength $added]
  return 1
}

proc convert_chains { } {
  global hold_target_ps chain_buffers stage_label
  set converted 0
  set laid $chain_buffers
  foreach name [endpoints_within min $hold_target_ps] {
    if { [endpoint_slack [get_pins $name] min FF] < $hold_target_ps } {
      incr converted [convert_chain $name]
    }
  }
  puts "$stage_label: $converted RVT chains swapped to SLVT, [expr { $chain_buffers - $laid }] SLVT buffers added"
}

set swapped_registers 0
foreach name [register_candidates] {
  incr swapped_registers [swap_register $name]
}
puts "$stage_label: $swapped_registers registers swapped to SLVT"
report_corner_slack $reports/timing_eco_registers.rpt $corners
step_done "registers"

# Each round of hold buffers follows a pass of chain swaps, since the first round's buffers leave other
# branches worst
convert_chains
report_corner_slack $reports/timing_eco_chains.rpt $corners
step_done "hold chains"
hold_round $setup_guard_ps
convert_chains
hold_round [expr { $setup_guard_ps + 4.0 }]
close $changes
report_corner_slack $reports/timing_eco_hold.rpt $corners
step_done "hold"

# Legalization: only new and resized cells move
set locked {}
foreach entry $unchanged {
  lassign $entry name master
  set inst [$block findInst $name]
  # A flavour swap keeps the outline, pins and wires
  if { $inst ne "NULL" && ([[$inst getMaster] getName] eq $master || [dict exists $flavour_swapped_db $name]) } {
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

# The changed nets lose their wires and are routed again: those of every new or resized cell
set touched [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters_as_read $name] && [dict get $masters_as_read $name] eq [[$inst getMaster] getName] } {
    continue
  }
  if { [dict exists $flavour_swapped_db $name] } {
    continue
  }
  if { ![dict exists $masters_as_read $name] } {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts "$stage_label: $new_cells new cells"
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$stage_label: wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_report_file $reports/timing_eco_congestion_incremental.rpt
report_corner_slack $reports/timing_eco_legalized.rpt $corners
step_done "legalization"

write_db $out/timing_eco_groute.odb
