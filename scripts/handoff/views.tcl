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
# derated setup and hold to clk_geo are written over the model's, as in the slice's views. The TAP's
# inputs at 50 MHz and the asynchronous resets, which have no hold check, keep the model's values.
set stream [open $model]
set lines [split [read $stream] "\n"]
close $stream

set pin ""
set related ""
set checked [dict create]
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set related ""
  } elseif { [regexp {related_pin : "([^"]+)";} $line -> related] } {
  } elseif { $related eq "clk_geo" && [regexp {timing_type : (setup|hold)_rising;} $line -> check] } {
    dict lappend checked $pin $check
  }
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if { [dict exists $checked $name] && [lsort [dict get $checked $name]] eq {hold setup} } {
    lappend data_inputs $port
  }
}

# scan_en also reaches registers on tck, and every search from it warns that the clocks share no period
suppress_message STA 1010
set_input_delay 0 -clock clk_geo $data_inputs
foreach side {max min} check {setup hold} {
  foreach port $data_inputs {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -to [get_clocks clk_geo] -path_delay $side -group_path_count 1 \
      -sort_by_slack]
    if { [llength $ends] == 0 } {
      error "no $check path from input $name"
    }
    set path_end [lindex $ends 0]
    set arrival [$path_end data_arrival_time]
    set clock [$path_end target_clk_delay]
    set margin [$path_end margin]
    set value [expr { $side eq "max" ? $arrival - $clock + $margin : $clock - $arrival + $margin }]
    set derated($name,$check) [format %.5f [expr { $value * 1e12 }]]
  }
}
unsuppress_message STA 1010

set pin ""
set related ""
set check ""
set written 0
set raised {}
set stream [open $model w]
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
    set check ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set related ""
    set check ""
  } elseif { [regexp {related_pin : "([^"]+)";} $line -> related] } {
  } elseif { $related eq "clk_geo" && [regexp {timing_type : (setup|hold)_rising;} $line -> check] } {
  } elseif { [regexp {timing_type : } $line] } {
    set check ""
  }
  if { $check ne "" && [info exists derated($pin,$check)]
       && [regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent model_value] } {
    lappend raised [expr { $derated($pin,$check) - $model_value }]
    set line "${indent}values(\"$derated($pin,$check)\");"
    incr written
  }
  puts $stream $line
}
close $stream
if { $written != 4 * [llength $data_inputs] } {
  error "wrote $written derated checks into $model, against 4 for each of [llength $data_inputs] inputs"
}
puts [format "Views: derated clk_geo setup and hold of %d inputs written into %s, %.1f to %.1f ps above the model's" \
  [llength $data_inputs] $model [tcl::mathfunc::min {*}$raised] [tcl::mathfunc::max {*}$raised]]
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
