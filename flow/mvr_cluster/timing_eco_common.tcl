# Shared by the timing ECO stage's place and route steps

set stage_label "Timing ECO"
set step_start [clock seconds]
proc step_done { name } {
  global step_start stage_label
  set now [clock seconds]
  puts [format "%s: %s took %d s" $stage_label $name [expr { $now - $step_start }]]
  set step_start $now
}

proc route_setup { } {
  global platform_dir clock_wire_layer dont_use min_routing_layer max_routing_layer clock_routing_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}
