# mvr_cluster constraints for synthesis and placement, with scan_en and test_mode free

# clk_geo
create_clock -name clk_geo -period 938 [get_ports clk_geo]
set_clock_uncertainty -setup 30 [get_clocks clk_geo]
set_clock_uncertainty -hold 8 [get_clocks clk_geo]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slice's view gives each output its latest clock-to-output at nominal delay. The earliest, derated, is
# 0.86 of it at SS and 0.89 at FF (rv_data[121] and rv_data[7] on the slice of run slice-route-3), so the
# slices' early delays take 0.85 in place of 0.95, or hold into the crossbar reads up to 33 ps better than
# flat timing does. Flat timing has no such cell, and the line does nothing there.
set_timing_derate -early -cell_delay 0.85 [get_lib_cells -quiet */mvr_slice]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {vp*_vtx_valid vp*_vtx_data[*] vp*_vtx_slot[*] vp*_vtx_last vp*_tri_valid vp*_tri_data[*] vp*_tri_last}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_geo]

# Input stream
set stream_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$outside -max 375 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 375 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# View ports
set view_inputs [get_ports {vp*_vtx_ready vp*_tri_ready}]
set view_outputs [get_ports {vp*_vtx_valid vp*_vtx_data[*] vp*_vtx_slot[*] vp*_vtx_last vp*_tri_valid vp*_tri_data[*] vp*_tri_last}]
set_input_delay {*}$outside -max 420 $view_inputs
set_input_delay {*}$outside -min 0 $view_inputs
set_output_delay {*}$outside -max 420 $view_outputs
set_output_delay {*}$outside -min 0 $view_outputs

# Scan and test controls
# The tester drives these only in shift mode, so the functional modes give them a nominal tenth of the
# period outside, which keeps their paths timed.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 94 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 94 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Test access port
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 5000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Asynchronous inputs
# rst_n is asserted asynchronously and released through the reset synchronizer. It is bounded to one
# clk_geo period, without hold, up to the synchronizer's clear pins and through their outputs.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The synchronizer's output forces in_ready and every vp*_valid low as soon as rst_n falls. The timer
# follows a flop's clear to its output only when told to, so it is told here. The bound on these paths
# counts each port's output delay, and the timer leaves the 30 ps setup uncertainty out of it, so a fall
# of rst_n at its pin at least 968 ps before an edge stops the transfer at that edge.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {in_ready vp*_vtx_valid vp*_tri_valid}]

# trst_n clears the TAP asynchronously, as IEEE 1149.1 requires, and is bounded the same way.
set_max_delay 938 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tdo's register is cleared by trst_n too, and tdo's budget of 5,000 ps after tck can't be held to a bound
# of one clk_geo period. Its clear arc is left out, so that the path from trst_n ends at its clear pin.
set tdo_register [get_fanin -to [get_ports tdo] -flat -only_cells -startpoints_only]
set_disable_timing -from RESETN -to QN $tdo_register

# Crossings between tck and clk_geo
# The clocks are asynchronous. Every crossing enters an mvr_sync synchronizer or is quasi-static data
# qualified by a synchronized flag, so its delay is bounded to one clk_geo period without a hold check.
set_max_delay 938 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_geo]
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_geo] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_geo]
set_false_path -hold -from [get_clocks clk_geo] -to [get_clocks tck]
