# mvr_cluster trim stage: threshold-voltage swaps on the routed top, timed on its extracted parasitics.
# A cell and its twin in another flavour share outline, pins and wiring, so the swaps need no new
# placement or routing. The clock step (TRIM_STEP=clock) moves late port groups back towards the mean;
# the path step (TRIM_STEP=paths) speeds the setup paths that miss and slows the hold paths that miss,
# and takes back any swap that breaks the other check.

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/timing.tcl

set step_start [clock seconds]
proc step_done { name } {
  global step_start
  set now [clock seconds]
  puts [format "Trim: %s took %d s" $name [expr { $now - $step_start }]]
  set step_start $now
}

set step $::env(TRIM_STEP)
set stage_label Trim
set corners {SS TT FF}
read_cluster_physical_views
read_db $out/eco.odb
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner $vts] [list $slice_views/${slice_master}_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]

# The path step takes the clock step's swaps by name and reads its extraction, since the swaps leave
# every wire. Extraction drops the router's patches from the database in the session (the M2 that
# encloses a V1), so only the path step, which extracts nothing, writes the database.
if { $step eq "paths" } {
  set stream [open $out/trim_clock_swaps.txt]
  set clock_swaps 0
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] != 2 } {
      continue
    }
    lassign $line name master
    if { ![[$block findInst $name] swapMaster [[ord::get_db] findMaster $master]] } {
      error "$name: no swap to $master"
    }
    incr clock_swaps
  }
  close $stream
  puts "Trim: $clock_swaps swaps of the clock step"
}
if { $step eq "clock" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/trim.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/trim.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions
foreach corner $corners {
  read_spef -corner $corner $out/trim.spef
}
report_corner_slack $reports/trim_${step}_start.rpt $corners
step_done "reading"

# Limits of the stage
# Port registers are held within 43 ps of the mean, inside sign-off's 46.9 ps. The stage's extraction and
# measure of the mean are sign-off's own, and read the same offsets on run cluster-route-9 (-90.8 to
# +84.9 ps at SS). Each swap of a late port group costs the group's input paths its step in setup, so the
# window is no narrower than it need be. A swap for setup must leave every hold path through the cell
# 10 ps of slack, and one for hold every setup path 20 ps, since the swapped cell's own delay moves by up
# to a third.
set port_window_ps 43.0
set setup_target_ps 5.0
set hold_target_ps 0.0
set hold_guard_ps 10.0
set setup_guard_ps 20.0
set rounds 6

set swaps {}
set stream [open $reports/trim_${step}_swaps.rpt w]
puts $stream [format "%-8s %-64s %-28s %-28s" reason instance from to]

proc swap_cell { reason name twin } {
  global swaps stream
  set from [master_of $name]
  set_master $name $twin
  lappend swaps [list $reason $name $from $twin]
  puts $stream [format "%-8s %-64s %-28s %-28s" $reason $name $from $twin]
}

proc take_back { name master } {
  global stream
  set_master $name $master
  puts $stream [format "%-8s %-64s %-28s %-28s" back $name "" $master]
}

# Cells that a data path may swap, registers among them: no clock gate, tap or filler, and none that
# drives a clock
proc swappable { inst } {
  set master [get_property $inst ref_name]
  if { [string match ICG* $master] || [string match TAP* $master] || [string match FILL* $master] ||
       [string match DECAP* $master] } {
    return 0
  }
  # The FF corner's RVT Liberty gives these cells arcs that the SS Liberty lacks (STA-1111)
  if { [regexp {^(XOR2|XNOR2|HA)} $master] } {
    return 0
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if { [sta::is_clock $pin] } {
      return 0
    }
  }
  return 1
}

# The worst slack through a cell's data pins, a register's data input among them
proc worst_cell_slack { name side } {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { [sta::is_clock $pin] || [get_property $pin direction] ni {input output} } {
      continue
    }
    set slack [get_property $pin slack_$side]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The cells of an endpoint's worst path, its own register first, traced back by the slack of each cell's
# inputs to the launching register, a clock gate, a slice or a port
proc worst_path_cells { pin side } {
  global slice_master
  set cells {}
  if { ![$pin is_top_level_port] } {
    lappend cells [get_full_name [$pin instance]]
  }
  while { [llength $cells] < 200 } {
    if { [catch { get_nets -quiet -of_objects $pin } net] || [llength $net] != 1 } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if { [string match ICG* $master] || $master eq $slice_master } {
      break
    }
    lappend cells [get_full_name $inst]
    if { [string match SDF* $master] || [string match DFF* $master] } {
      break
    }
    set next ""
    set worst 1e30
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
      set slack [get_property $input slack_$side]
      if { $slack ne "" && $slack < $worst } {
        set worst $slack
        set next $input
      }
    }
    if { $next eq "" } {
      break
    }
    set pin $next
  }
  return $cells
}

# The clock drivers above a register, nearest first, down to the clock port
proc clock_drivers_above { pin } {
  set drivers {}
  set net [get_nets -of_objects [get_pins $pin]]
  while { [llength $net] == 1 } {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    set inst [get_cells -of_objects $driver]
    lappend drivers [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    set clock_input [get_pins -quiet -of_objects $inst -filter "name==CLK"]
    if { [llength $clock_input] == 1 } {
      set inputs $clock_input
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [get_nets -of_objects $inputs]
  }
  return $drivers
}

if { $step eq "clock" } {
  set port_pins [port_register_pins]
  set offsets [port_offsets $port_pins]
  report_port_offsets "at the start" $offsets

  # Late port groups
  # A port group's chain of delay stages is nearly all cells, so the group sits later against the mean at SS
  # than at FF: after routing, port_group_west_2 stood +80 to +85 ps from the mean at SS and +7 to +12 at FF
  # (sign-off run cluster-signoff-11). Each chain stage swapped to SLVT takes about 11 ps off at SS and 4
  # at FF. A group whose registers stand beyond the window at SS swaps its stages from the root down until
  # they stand inside, unless that takes one of them beyond the window at another corner.
  set groups [dict create]
  dict for {pin values} $offsets {
    foreach driver [clock_drivers_above $pin] {
      if { [regexp {^port_group_(.+)_buf$} $driver -> group] && ![string match *_chain_* $driver] } {
        dict lappend groups $group $pin
        break
      }
    }
  }

  # {corner {low high}} of the registers' offsets
  proc group_ranges { pins } {
    global corners
    set offsets [port_offsets $pins]
    set ranges [dict create]
    foreach corner $corners {
      set low 1e9
      set high -1e9
      foreach pin $pins {
        set value [dict get $offsets $pin $corner]
        set low [expr { min($low, $value) }]
        set high [expr { max($high, $value) }]
      }
      dict set ranges $corner [list $low $high]
    }
    return $ranges
  }

  dict for {group pins} $groups {
    set stage 1
    set ranges [group_ranges $pins]
    while { [lindex [dict get $ranges SS] 1] > $port_window_ps } {
      set name port_group_${group}_chain_${stage}_buf
      if { [llength [get_cells -quiet $name]] != 1 } {
        puts "Trim: port group $group has no chain stage $stage left to swap"
        break
      }
      set master [master_of $name]
      set twin [vt_twin $master SL]
      incr stage
      if { $twin eq "" } {
        continue
      }
      swap_cell port $name $twin
      set before $ranges
      set ranges [group_ranges $pins]
      set fits 1
      foreach corner $corners {
        if { [lindex [dict get $ranges $corner] 0] < -$port_window_ps } {
          set fits 0
        }
      }
      if { !$fits } {
        take_back $name $master
        set ranges $before
        break
      }
    }
    set line "Trim: port group $group, [llength $pins] registers,"
    foreach corner $corners {
      append line [format " %s %+.1f to %+.1f" $corner {*}[dict get $ranges $corner]]
    }
    puts "$line ps"
  }

  # Late single port registers
  # A register outside the groups that stands late at SS has the small leaf drivers above it swapped, the
  # nearest first, while they clock few other registers.
  set single_fanout 16
  # Register clock pins below a clock driver, counted up to the limit and one more
  proc registers_below { inst limit } {
    set count 0
    set nets [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction==output"]]
    while { [llength $nets] > 0 && $count <= $limit } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if { [string match SDF* $master] || [string match DFF* $master] } {
          incr count
        } else {
          foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            lappend nets [get_nets -of_objects $out]
          }
        }
      }
    }
    return $count
  }
  set offsets [port_offsets $port_pins]
  foreach entry [offsets_beyond $offsets $port_window_ps] {
    lassign $entry pin corner value
    if { [dict get $offsets $pin SS] <= $port_window_ps } {
      continue
    }
    set grouped 0
    dict for {group pins} $groups {
      if { $pin in $pins } {
        set grouped 1
      }
    }
    if { $grouped } {
      continue
    }
    foreach driver [clock_drivers_above $pin] {
      if { [registers_below $driver $single_fanout] > $single_fanout } {
        break
      }
      set master [master_of $driver]
      set twin [vt_twin $master SL]
      if { $twin eq "" || [string match ICG* $master] } {
        continue
      }
      swap_cell port $driver $twin
      set now [dict get [port_offsets [list $pin]] $pin]
      if { [dict get $now FF] < -$port_window_ps || [dict get $now TT] < -$port_window_ps } {
        take_back $driver $master
        break
      }
      if { [dict get $now SS] <= $port_window_ps } {
        break
      }
    }
    puts [format "Trim: port register %s %+.1f ps at SS, now %+.1f" $pin [dict get $offsets $pin SS] \
      [dict get [port_offsets [list $pin]] $pin SS]]
  }
  set offsets [port_offsets $port_pins]
  report_port_offsets "after the clock swaps" $offsets
  step_done "port registers"
}

# Rounds of swaps on the paths of one check (max for setup, min for hold) that miss its target. Each
# round takes every cell on each such path towards the flavour where every path of the other check
# through it keeps the guard, and takes back any swap after which that check's slack through the
# cell falls below the guard.
proc swap_rounds { reason side flavour target guard } {
  global rounds
  set other [dict get {max min min max} $side]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set path_ends [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
                     -slack_max $target]
    # A path end is read before any other query, which may free the path records behind it
    set end_pins [lmap path_end $path_ends { get_property $path_end endpoint }]
    if { [llength $path_ends] == 0 } {
      break
    }
    set chosen [dict create]
    foreach end_pin $end_pins {
      foreach name [worst_path_cells $end_pin $side] {
        if { [dict exists $chosen $name] || ![swappable [get_cells $name]] } {
          continue
        }
        set master [master_of $name]
        set twin [vt_twin $master $flavour]
        if { $twin eq "" } {
          continue
        }
        set room [worst_cell_slack $name $other]
        if { $room < $guard } {
          continue
        }
        dict set chosen $name [list $master $twin $room]
      }
    }
    if { [dict size $chosen] == 0 } {
      puts "Trim: $reason round $round, [llength $path_ends] endpoints under $target ps, no cell left to swap"
      break
    }
    dict for {name entry} $chosen {
      swap_cell $reason $name [lindex $entry 1]
    }
    set taken 0
    dict for {name entry} $chosen {
      lassign $entry master twin room
      if { [worst_cell_slack $name $other] < min($guard, $room) } {
        take_back $name $master
        incr taken
      }
    }
    # After swaps the session's own worst slack can read far below its path reports: -2,114 ps at SS
    # where report_checks and the finish stage's new session read -23.2 ps (run cluster-route-9). The
    # figures that count are the finish stage's.
    puts [format "Trim: %s round %d, %d endpoints under %.0f ps, %d cells swapped, %d taken back, worst %s %.1f ps" \
      $reason $round [llength $path_ends] $target [dict size $chosen] $taken $reason \
      [expr { 1e12 * [sta::worst_slack_cmd $side] }]]
    if { $taken == [dict size $chosen] } {
      break
    }
  }
}

if { $step eq "paths" } {
  # Setup, towards SLVT, where each hold path through the cell keeps its guard
  swap_rounds setup max SL $setup_target_ps $hold_guard_ps
  report_corner_slack $reports/trim_setup.rpt $corners
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/trim_setup_worst.rpt
  step_done "setup"

  # Hold, towards RVT, where each setup path through the cell keeps its guard
  swap_rounds hold min R $hold_target_ps $setup_guard_ps
  report_corner_slack $reports/trim_hold.rpt $corners
  step_done "hold"
}
close $stream

set kept [dict create]
foreach swap $swaps {
  lassign $swap reason name from to
  if { [master_of $name] ne $from } {
    dict set kept $name $reason
  }
}
set counts [dict create port 0 setup 0 hold 0]
dict for {name reason} $kept {
  dict incr counts $reason
}
puts "Trim: [dict size $kept] cells of the $step step keep a new flavour: [dict get $counts port] for port registers,\
  [dict get $counts setup] for setup, [dict get $counts hold] for hold"
if { $step eq "clock" } {
  set stream [open $out/trim_clock_swaps.txt w]
  dict for {name reason} $kept {
    puts $stream [list [[sta::sta_to_db_inst [get_cells $name]] getName] [master_of $name]]
  }
  close $stream
  report_corner_slack $reports/trim_${step}_slack.rpt $corners
} else {
  report_corner_slack $reports/trim_${step}_slack.rpt $corners
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/trim_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/trim_hold_paths.rpt
  report_vt_mix $reports/trim_vt.rpt
  write_db $out/trim.odb
  # The clock measure goes last, once the database is written
  report_port_offsets "at the end" [port_offsets [port_register_pins]]
}
