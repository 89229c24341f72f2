# One mode's constraints written out on the final layout, with every value resolved (openroad)

source flow/lib/common.tcl

set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
if { $design eq "mvr_cluster" } {
  source flow/mvr_cluster/views.tcl
  open_cluster_stage $out/final.odb SS
} else {
  open_stage $out/final.odb SS
}

# The port budgets count from the mean clock arrival of this layout, at SS, from the hand-off SPEF
read_spef $handoff/${design}_SS.spef
set ::clock_tree_built 1
read_constraints constraints/$design/$mode.sdc
write_sdc -no_timestamp $handoff/${design}_$mode.sdc
