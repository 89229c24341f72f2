# Timing procs of the cluster's post-route stages

# The same cell in another flavour, or "" where the libraries have none
proc vt_twin { master flavour } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem current] || $current eq $flavour } {
    return ""
  }
  set twin $stem$flavour
  if { [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}

proc master_of { name } {
  return [get_property [get_cells $name] ref_name]
}

# The database swaps the master and the timer follows it
proc set_master { name master } {
  if { ![[sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $master]] } {
    error "$name: no swap to $master"
  }
}

# Port registers
# As sign-off counts them in functional mode: those that a data input reaches, and those whose output
# reaches a timed output. The scan and test controls hold still there.
proc port_register_pins { } {
  global scan_enable_port test_mode_port
  set held_inputs [concat [list $scan_enable_port $test_mode_port] [lmap port [get_ports scan_in*] { get_name $port }]]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [lsearch -exact $held_inputs [get_name $port]] < 0 && [get_name $port] ni {rst_n trst_n tck tms tdi} } {
      lappend inputs $port
    }
  }
  set pins [dict create]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max 1e9] {
    set end [get_property $path_end endpoint]
    if { [get_property $end is_port] || [regexp {/(SI|SE)$} [get_full_name $end]] } {
      continue
    }
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name==CLK"]
    if { [llength $clock] == 1 } {
      dict set pins [get_full_name $clock] 1
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { [get_name $port] ne "tdo" } {
      lappend outputs $port
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if { ![get_property $pin is_port] && [regexp {/CLK$} [get_full_name $pin]] } {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

# Offsets from the mean of all registers at each corner, in sign-off's own measure, as {pin {corner ps}}
proc port_offsets { pins } {
  global corners clock_port
  lassign [::clock_arrival::measure $clock_port] name latencies means
  set by_name [dict create]
  dict for {pin values} $latencies {
    dict set by_name [get_full_name $pin] $values
  }
  set offsets [dict create]
  foreach pin $pins {
    if { ![dict exists $by_name $pin] } {
      continue
    }
    foreach corner $corners {
      dict set offsets $pin $corner \
        [expr { 1e12 * ([dict get $by_name $pin $corner] - [dict get $means $corner]) }]
    }
  }
  return $offsets
}

proc offsets_beyond { offsets window } {
  set beyond {}
  dict for {pin values} $offsets {
    dict for {corner value} $values {
      if { abs($value) > $window } {
        lappend beyond [list $pin $corner $value]
        break
      }
    }
  }
  return $beyond
}

proc report_port_offsets { label offsets } {
  global corners port_window_ps stage_label
  set line "$stage_label: port registers $label:"
  foreach corner $corners {
    set low 1e9
    set high -1e9
    dict for {pin values} $offsets {
      set value [dict get $values $corner]
      set low [expr { min($low, $value) }]
      set high [expr { max($high, $value) }]
    }
    append line [format " %s %+.1f to %+.1f ps" $corner $low $high]
  }
  append line ", [llength [offsets_beyond $offsets $port_window_ps]] of [dict size $offsets] beyond $port_window_ps ps"
  puts $line
}
