# mvr_slice clock tree settings

set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12f_ASAP7_75t_R

# The builder's second level drives nets of about 60 fF across half the slice, and a BUFx8
# there gave 130 to 180 ps of slew at SS, so it gets the BUFx12f alone
set clock_buffers {BUFx12f_ASAP7_75t_R}
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# The tree builder gives macros a tree of their own, which clocked SRAMs well ahead of their
# registers. The SRAM clock pins are taken off before the tree is built and get buffers of
# their own on the register tree after it.
set clock_macro_masters {fakeram_256x128 fakeram7_128x64}

# Hold repair margin at the fast corner, for the 4 to 6 ps that flat timing at the cluster
# loses against the block alone
set hold_margin_ps 10

# Routed endpoints whose extracted hold slack is under this get a buffer in the ECO stage. At 10 ps
# the fast corner kept only 1.1 ps (bc_wake into u_ctrl.wake_sampled, run slice-signoff-5), less
# than flat timing loses at the boundary.
set extracted_hold_margin_ps 16

# Port budgets count from the mean arrival of all registers
set clock_name clk_geo
