# Finish stage: final database, DEF and netlist, then timing on extracted parasitics at both corners
source flow/lib/common.tcl

set corners {SS FF}
open_stage_corners $out/eco.odb $corners

# Drivers that extraction read near the slew limit, chosen by the slew trim session
set stream [open $out/slew_trim_swaps.tcl]
foreach line [split [string trim [read $stream]] "\n"] {
  if { $line eq "" } {
    continue
  }
  lassign $line name master
  set inst [sta::sta_to_db_inst [get_cells $name]]
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts "Finish: $name now $master"
}
close $stream

# Nets named after a port that they do not reach
# Synthesis names the tie net of the constant outputs after one of them (scan_out[0]), and once
# that port has a buffer of its own, a netlist writer reads the name as the port and ties the
# constant outputs to the scan chain.
set block [ord::get_db_block]
set number 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if { $port ne "NULL" && [$port getNet] ne $net } {
    puts "Finish: net [$net getName] renamed tie_net_$number"
    $net rename tie_net_$number
    incr number
  }
}

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v

# The kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# The SDC's loads are timed right only once the SPEF is read after them
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

report_corner_slack $reports/final_slack.rpt $corners
report_timing_summary $reports/final_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/final_hold.rpt
report_clock_skew -setup -digits 1 > $reports/final_clock.rpt
report_clock_skew -hold -digits 1 >> $reports/final_clock.rpt
report_clock_latency -digits 1 >> $reports/final_clock.rpt
report_utilization $reports/final_utilization.rpt
report_vt_mix $reports/final_vt.rpt
