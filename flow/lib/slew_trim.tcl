# Drivers of the routed block whose loads come within 10 ps of the 320 ps slew limit on extracted
# parasitics take the SLVT cell of the same size. The swap keeps every shape, so no wire changes.
# Repair before routing sees global-route wires only: two fanout buffers of slice-route-5 drove
# 32 loads each at 322 ps once extracted.
source flow/lib/common.tcl

open_stage_corners $out/eco.odb {SS}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/slew_trim.spef
read_spef $out/slew_trim.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $out/slew_trim.spef

# Slews read in ps, the Liberty unit
set threshold 310
set swaps [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew < $threshold } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] } {
        dict set swaps [get_full_name $cell] ${stem}SL
      } else {
        puts "Slew trim: [get_full_name $pin] at [format %.1f $slew] ps, driver $master has no faster flavour"
      }
    }
  }
}

set stream [open $out/slew_trim_swaps.tcl w]
dict for {name master} $swaps {
  puts "Slew trim: $name to $master"
  puts $stream [list $name $master]
}
close $stream
puts "Slew trim: [dict size $swaps] drivers to SLVT"
