# mvr_cluster finish stage: final database, DEF and netlist, then timing on extracted parasitics at SS and FF

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl

set corners {SS FF}
read_cluster_physical_views
read_db $out/path_eco_2.odb
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner $vts] [list $slice_views/${slice_master}_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}

# Nets named after a port that they do not reach
# Synthesis names the tie net of the constant outputs after one of them (scan_out[32]), which a
# netlist writer reads as that port.
set block [ord::get_db_block]
set number 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if { $port ne "NULL" && [$port getNet] ne $net } {
    $net rename tie_net_$number
    incr number
  }
}

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R}
write_verilog -remove_cells $physical_cells $out/final.v

# The kit has one set of extraction rules, so both corners read the same SPEF. The slices' insides are
# timed from their views, so this SPEF holds the top's nets alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions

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
