# Hand-off views of one level at one corner: parasitics, timing model, and the abstract at SS (openroad)

source flow/lib/common.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
if { $design eq "mvr_cluster" } {
  source flow/mvr_cluster/views.tcl
  open_cluster_stage $out/final.odb $corner
} else {
  open_stage $out/final.odb $corner
}

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
set spef $handoff/${design}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

# Constraints for the model
# The block's pins are driven by the level above, so the model must not count a driving cell
set sdc $handoff/logs/${design}_${corner}_model.sdc
set source [open $::env(SDC_FILE)]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target

read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc

# The SDC's loads are timed right only once the SPEF is read after them
read_spef $spef

set model $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Derated input checks
# write_timing_model sets the derates aside, so its setup and hold values leave out OCV, which on the
# cluster of run cluster-route-6 at SS is 31 to 79 ps of setup and up to 84 ps of hold. Each input's worst
# derated check is written over the model's, for every clock edge that the model relates it to.
set stream [open $model]
set lines [split [read $stream] "\n"]
close $stream

set pin ""
set related ""
set checked {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set related ""
  } elseif { [regexp {related_pin : "([^"]+)";} $line -> related] } {
  } elseif { $pin ne "" && [regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check edge] } {
    lappend checked [list $pin $related $check $edge]
  }
}

# Clock edge at the cluster's pins
# The views assume what the slice's views assume: setup at an ideal clock edge and hold at 60 ps, the
# clock pin slew limit. A slower edge delays the capture registers' clocks, which lowers setup and raises
# hold.
set clock_edge 60
set clock_ports [get_ports {clk_geo tck}]

# Derated values by clock
# scan_en reaches registers on both clocks, and every search from it warns that the clocks share no period.
# Its clk_geo delay can't be removed, since it had a reference pin, so its tck search skips the crossings,
# which set_max_delay bounds. The resets' paths end only at clear pins, bounded by set_max_delay without
# hold, so the model's setup values for them are recovery checks and are written as such.
foreach port [all_inputs -no_clocks] {
  set input([get_full_name $port]) $port
}
suppress_message STA 1010
set derated [dict create]
set resets {}
set delayed {}
foreach clock {clk_geo tck} {
  set names {}
  foreach item $checked {
    if { [lindex $item 1] eq $clock } {
      lappend names [lindex $item 0]
    }
  }
  set shared {}
  foreach name [lsort -unique $names] {
    if { [lsearch -exact $delayed $name] >= 0 } {
      set_input_delay 0 -clock $clock -add_delay $input($name)
      lappend shared $name
    } else {
      set_input_delay 0 -clock $clock $input($name)
      lappend delayed $name
    }
  }
  foreach side {max min} check {setup hold} transition [list 0 $clock_edge] {
    set_input_transition $transition $clock_ports
    foreach item $checked {
      lassign $item name related item_check edge
      if { $related ne $clock || $item_check ne $check } {
        continue
      }
      set to [expr { $edge eq "rising" ? "-rise_to" : "-fall_to" }]
      set count [expr { [lsearch -exact $shared $name] >= 0 ? 10000 : 1 }]
      set path_end ""
      foreach end [find_timing_paths -from $input($name) $to [get_clocks $clock] -path_delay $side \
                     -group_path_count $count -sort_by_slack] {
        if { $count == 1 || ![$end is_path_delay] } {
          set path_end $end
          break
        }
      }
      if { $path_end eq "" } {
        error "no $check path from input $name to the $edge edge of $clock"
      }
      set arrival [$path_end data_arrival_time]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      set value [expr { $side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin }]
      dict set derated $item [format %.5f [expr { $value * 1e12 }]]
      if { [$path_end check_role] eq "recovery" } {
        lappend resets $item
      }
    }
  }
}
set_input_transition 0 $clock_ports
unsuppress_message STA 1010

set pin ""
set related ""
set key ""
set written [dict create]
set raised [dict create]
set stream [open $model w]
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set key ""
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
    set key ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set related ""
    set key ""
  } elseif { [regexp {related_pin : "([^"]+)";} $line -> related] } {
  } elseif { [regexp {^(\s*)timing_type : (setup|hold)_(rising|falling);} $line -> indent check edge] } {
    set key [list $pin $related $check $edge]
    if { ![dict exists $derated $key] } {
      set key ""
    } elseif { [lsearch -exact $resets $key] >= 0 } {
      set line "${indent}timing_type : recovery_$edge;"
    }
  } elseif { [regexp {timing_type : } $line] } {
    set key ""
  }
  if { $key ne "" && [regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent model_value] } {
    set value [dict get $derated $key]
    set group "$related [lindex $key 2]"
    if { [lsearch -exact $resets $key] >= 0 } {
      set group "$related recovery"
    }
    dict lappend raised $group [expr { $value - $model_value }]
    set line "${indent}values(\"$value\");"
    dict incr written $key
  }
  puts $stream $line
}
close $stream
if { [dict size $written] != [dict size $derated] } {
  error "wrote [dict size $written] of [dict size $derated] derated checks into $model"
}
dict for {group values} $raised {
  puts [format "Views: derated %s of %d checks written into %s, %.1f to %.1f ps above the model's" $group \
    [llength $values] $model [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
