# mvr_cluster scan shift mode, clk_geo at 100 MHz

# Shift mode holds every clock gate open and every scan mux on the chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_geo
create_clock -name clk_geo -period 10000 [get_ports clk_geo]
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

# Tester ports
set tester_inputs [get_ports {in_valid in_data[*] in_last vp*_vtx_ready vp*_tri_ready scan_in[*]}]
set tester_outputs [get_ports {in_ready vp*_vtx_valid vp*_vtx_data[*] vp*_vtx_slot[*] vp*_vtx_last vp*_tri_valid vp*_tri_data[*] vp*_tri_last scan_out[*]}]
set_input_delay {*}$outside -max 2500 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2500 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# Test access port
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 5000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Asynchronous inputs
# rst_n is asserted asynchronously and released through the reset synchronizer. trst_n clears the TAP
# asynchronously. Both are bounded to one functional clk_geo period up to the clear pins, without hold,
# as in the other modes. The timer is not told to follow the clear arcs here, so the synchronizer's
# forcing of vp*_valid is not timed in shift. A bound of one functional period can't count the tester's
# 2,500 ps output delay, and the handshakes carry no transfer while test_mode is 1.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 938 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between tck and clk_geo
# The clocks are asynchronous. Every crossing enters an mvr_sync synchronizer or is quasi-static data
# qualified by a synchronized flag, so its delay is bounded to one functional clk_geo period without hold.
set_max_delay 938 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_geo]
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_geo] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_geo]
set_false_path -hold -from [get_clocks clk_geo] -to [get_clocks tck]
