# Synthesis of one block (yosys -c)
yosys -import

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# Libraries at the slow corner, primary Vt first
set libs [concat [cell_libs SS $vts] [macro_libs $macros]]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $libs {
  read_liberty -lib $lib
}
# Hardened blocks, black boxes from their own views
if { ![info exists blocks] } {
  set blocks {}
  set block_macros {}
}
foreach lib [concat [dict values $blocks] [macro_libs $block_macros]] {
  read_liberty -lib $lib
}

# Macros stay black boxes from their Liberty views
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach macro [concat $macros [dict keys $blocks] $block_macros] {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat
synth -flatten -noabc -run :fine
synth -noabc -run fine:check
opt_clean -purge

# Register names from the RTL
splitnets
renames -wire t:*DFF*

# Clock gates on shared enables, test enable on scan_en
# The flops behind an inferred gate lose their own enable, so a gate held open by test_mode made
# them load on every edge in mode bist, and the TAP's instruction register shifted on through
# Exit1-IR. Only scan shift opens these gates.
# A register whose enable an input port drives through logic alone keeps its enable as a mux: a gate's
# enable is due ahead of the gate's own early clock, which the port's budget does not allow for.
if { [info exists clock_gate_free_ports] && [llength $clock_gate_free_ports] > 0 } {
  # Each pattern after the first is joined by %u, since %co* expands only the selection on top
  set port_patterns [list w:[lindex $clock_gate_free_ports 0]]
  foreach port [lrange $clock_gate_free_ports 1 end] {
    lappend port_patterns w:$port %u
  }
  select -set port_logic {*}$port_patterns %co*:+\[A,B,S,Y\]
  select -set port_enabled @port_logic %co:+\[E\] @port_logic %d t:\$_*DFF* %i
  tee -o $reports/synth_port_enables.txt select -count @port_enabled
  dffunmap -ce-only @port_enabled
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size $clock_gate_min_flops
yosys cd $design
foreach gate [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
  if { $gate eq "" } {
    continue
  }
  connect -port [lindex [split $gate /] end] SE $scan_enable_port
}
yosys cd ..

# Flops, with the primary Vt's sequential library only
dfflibmap -liberty [lindex [cell_libs SS [lindex $vts 0]] end] {*}$dont_use_args
opt

# Delay-driven mapping, no adder map
setundef -zero
abc -D $clock_period_ps {*}$lib_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args
tee -q -o $reports/synth_stat.json stat -json {*}$lib_args

proc count { selection } {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}
proc area { selection } {
  global lib_args
  regexp {Chip area for module '[^']+': ([0-9.]+)} [tee -q -s result.string stat {*}$lib_args {*}$selection] -> value
  return $value
}
set cells [count t:*_ASAP7_75t_*]
set summary [open $reports/synth_summary.txt w]
puts $summary [format "%-34s %8d" "standard cells" $cells]
puts $summary [format "%-34s %8d" "without buffers and ties" [count {t:*_ASAP7_75t_* t:BUF* %d t:TIE* %d}]]
puts $summary [format "%-34s %8d" "flops" [count t:DFF*]]
puts $summary [format "%-34s %8d" "clock gates" [count t:ICG*]]
puts $summary [format "%-34s %8d" "macros" [count [lmap macro [concat $macros [dict keys $blocks]] { string cat t:$macro }]]]
puts $summary [format "%-34s %8.1f" "standard cell area (um2)" [area t:*_ASAP7_75t_*]]
puts $summary [format "%-34s %8.1f" "area with macros (um2)" [area t:*]]
foreach {vt tag} {RVT R LVT L SLVT SL} {
  set number [count t:*_ASAP7_75t_$tag]
  puts $summary [format "%-34s %8d %5.1f%%" $vt $number [expr { 100.0 * $number / $cells }]]
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
