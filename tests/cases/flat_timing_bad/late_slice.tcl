# Every cell of one slice copy three times slower on the late side, as if the copy's clock tree
# and logic were far slower than the top allows for
set late_cells [get_cells {g_slice[3].u_slice/*}]
if { [llength $late_cells] == 0 } {
  error "no cells in g_slice\[3\].u_slice to slow down"
}
set_timing_derate -late -cell_delay 3.0 $late_cells

# No path through another copy's broadcast pins, as if its broadcast were cut off
set cut_pins [get_pins {g_slice[2].u_slice/bc_*}]
if { [llength $cut_pins] == 0 } {
  error "no broadcast pins on g_slice\[2\].u_slice"
}
set_false_path -through $cut_pins
