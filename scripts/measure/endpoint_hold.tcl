# Hold slack at one corner of every cluster endpoint within 40 ps, with one SPEF on one netlist, one line
# an endpoint: name, slack, capture clock arrival and data arrival in ps. Used to compare the ECO stage's
# parasitics with the finish stage's (record eco-hold-1).
# Environment: LIBS (file listing the corner's Liberty files, slice view included), NETLIST, SPEF, SDC, OUT
foreach variable {LIBS NETLIST SPEF SDC OUT} {
  if { ![info exists ::env($variable)] } {
    error "endpoint_hold.tcl needs $variable"
  }
}
foreach lib [split [string trim [read [open $::env(LIBS)]]]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mvr_cluster
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 40]
if { [llength $paths] == 0 } {
  error "no hold path within 40 ps"
}
set out [open $::env(OUT) w]
foreach path $paths {
  puts $out [format "%s %.2f %.2f %.2f" [get_full_name [get_property $path endpoint]] \
    [expr { [$path slack] * 1e12 }] [expr { [$path target_clk_delay] * 1e12 }] \
    [expr { [$path data_arrival_time] * 1e12 }]]
}
close $out
