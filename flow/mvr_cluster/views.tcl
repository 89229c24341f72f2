# Slice views for the cluster's stages, beside the library's own readers

proc read_cluster_physical_views { } {
  global slice_views slice_master
  read_physical_views
  read_lef $slice_views/$slice_master.lef
}

proc read_cluster_timing_views { corner } {
  global slice_views slice_master
  read_timing_views $corner
  read_liberty $slice_views/${slice_master}_$corner.lib
}

proc open_cluster_stage { db corner } {
  read_cluster_physical_views
  read_cluster_timing_views $corner
  read_db $db
}

# scan_en and test_mode hold still in every sign-off mode, whose case analysis removes their paths. The flow
# leaves them free for the shift paths' hold repair, and bounds their own paths by one shift period, since
# with the period of clk_geo a path from test_mode into a slice, whose view asks 584 ps of setup, or into the
# TAP's clock gates can't be met and repair would chase it.
proc bound_test_controls { } {
  global scan_enable_port test_mode_port
  set_max_delay 10000 -from [get_ports [list $scan_enable_port $test_mode_port]]
}

# The slice's timing view gives its input pins no transition limit, so the broadcast into the slices was
# left as 300 um of unbuffered wire, 770 ps of slew at the far pins and 255 ps of wire delay at global
# route. The flow's repairs take the library's own limit of 320 ps less 40 ps, since extraction read up to
# 26 ps more than global-route parasitics on 21 pins (run cluster-route-2).
proc limit_transitions { } {
  set_max_transition 280 [current_design]
}
