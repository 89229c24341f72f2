# Hand-off views of one corner: timing model and SPEF, and the abstract from the slow corner's session
source flow/lib/common.tcl

set corner $::env(CORNER)
set stage $::env(VIEWS_STAGE)
set views $out/views
file mkdir $views
open_stage $out/$stage.odb $corner

# The top drives the block's pins itself, so the model must not count a driving cell
set sdc $views/[file rootname [file tail $::env(SDC_FILE)]]_views.sdc
set source [open $::env(SDC_FILE)]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target

# A placed database is timed on estimated wires, a routed one on extracted parasitics
if { $stage eq "place" } {
  read_constraints $sdc
  set_placement_rc
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.spef
  read_spef $views/$design.spef
  set ::clock_tree_built 1
  read_constraints $sdc

  # The SDC's loads are timed right only once the SPEF is read after them
  read_spef $views/$design.spef
}
# Data inputs are modelled at the slowest edge that the top may deliver at the slice's edge, and the
# model's pins carry that edge as their limit, so the top's own checks hold its wires to it. From an ideal
# edge the model missed 40 ps on a broadcast input and 155 ps on a scan input behind the spine's slow wires.
set boundary_transition 150
set data_inputs [all_inputs -no_clocks]
set_input_transition $boundary_transition $data_inputs

set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# write_timing_model sets the derates aside, so its setup and hold values leave out the slice's own OCV
# (30 ps on a broadcast input). Each input's worst derated setup and hold are written over the model's,
# setup at the slow data edge and an ideal clock edge, hold at an ideal data edge and the 60 ps clock slew
# that the top may deliver. The clock edge moves the capture registers' latency: hold at bc_wake read
# 9.3 ps worse at FF from a 40 ps edge than from an ideal one (clock stage of run slice-route-6), and flat
# timing had lost 9.4 ps there against the view (run flat-timing-2).
set clock_edge 60
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set_input_delay 0 -clock clk_geo $data_inputs
foreach side {max min} check {setup hold} transition [list $boundary_transition 0] edge [list 0 $clock_edge] {
  set_input_transition $transition $data_inputs
  set_input_transition $edge $clock_ports
  foreach port $data_inputs {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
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

set stream [open $model]
set lines [split [read $stream] "\n"]
close $stream
set pin ""
set check ""
set written 0
set stream [open $model w]
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
    set check ""
  } elseif { [regexp {timing_type : (setup|hold)_rising;} $line -> check] } {
  } elseif { [regexp {timing_type : } $line] } {
    set check ""
  }
  if { $check ne "" && [info exists derated($pin,$check)] && [regexp {^(\s*)values\("[-0-9.]+"\);$} $line -> indent] } {
    set line "${indent}values(\"$derated($pin,$check)\");"
    incr written
  }
  puts $stream $line
  if { [info exists derated($pin,setup)] && [regexp {^(\s*)direction : input;$} $line -> indent] } {
    puts $stream "${indent}max_transition : $boundary_transition;"
  }
}
close $stream
if { $written != 4 * [llength $data_inputs] } {
  error "wrote $written derated checks into $model, against 4 for each of [llength $data_inputs] inputs"
}
puts "Views: derated setup and hold of [llength $data_inputs] inputs at a $boundary_transition ps edge written into $model"
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
