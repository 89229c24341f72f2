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

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
