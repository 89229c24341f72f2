# mvr_cluster path ECO stage, route step: the nets whose wires the edit step removed are routed again,
# with the nets of the cells beside the changed ones and of the pins that an earlier attempt of this step
# found without an access point. It routes as the timing ECO stage's route step does. PATH_ECO_NAME
# names the pass.

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/clock.tcl
source flow/mvr_cluster/timing_eco_common.tcl
set stage_label "Path ECO"
set stage $::env(PATH_ECO_NAME)

read_cluster_physical_views
# The wire settings take the Liberty's units
read_cluster_timing_views SS
read_db $out/${stage}_edit.odb
set block [ord::get_db_block]
route_setup
global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion_route.rpt
step_done "global route"

# Nets beside the changed cells
# The timing ECO stage's router stopped with DRT-1231 (a pin without an access point) on the SE pin of a
# scan flop beside its new cells whose net still had its wires. The signal nets of every cell that a
# changed cell abuts or nearly abuts in its row lose their wires too; clock nets keep theirs.
set changed [dict create]
set stream [open $reports/${stage}_changes.rpt]
foreach line [lrange [split [read $stream] "\n"] 1 end] {
  # A flavour swap keeps the cell's outline, pins and wires, and a removed buffer's net lost its wires
  # in the edit step
  if { [regexp {^(\S+)\s+(\S+)} $line -> reason name] && $reason ni {chain flavour removed} } {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "changed cell $name not in the database"
    }
    dict set changed [$inst getName] $inst
  }
}
close $stream
if { [dict size $changed] == 0 } {
  error "no changed cell read from $reports/${stage}_changes.rpt"
}
set reach [expr { round(0.3 * [$block getDbUnitsPerMicron]) }]
set spans [dict create]
dict for {name inst} $changed {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [expr { [$box xMin] - $reach }] [expr { [$box xMax] + $reach }]]
}
set freed [dict create]
set neighbours 0
foreach inst [$block getInsts] {
  if { [dict exists $changed [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $spans [$box yMin]] } {
    continue
  }
  set near 0
  foreach span [dict get $spans [$box yMin]] {
    if { [$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1] } {
      set near 1
      break
    }
  }
  if { !$near } {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      dict set freed [$net getName] 1
    }
  }
}
puts "$stage_label: [dict size $changed] changed cells, $neighbours cells beside them, wires of\
  [dict size $freed] of their nets removed"

# Pins without an access point
# The router stops at the first such pin. The Makefile adds each one that an attempt of this step met
# (from its log) to this step's list and runs the step again; their nets lose their wires here, and so
# do those of the pins that the timing ECO stage's router and the first pass's met, which a route of this
# layout meets again.
set pins_files [lsort -unique [list $reports/timing_eco_route_pins.txt $reports/path_eco_route_pins.txt \
  $reports/${stage}_route_pins.txt]]
foreach pins_file $pins_files {
  if { [file exists $pins_file] } {
    set stream [open $pins_file]
    set pin_lines [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $pin_lines {
      # Names keep the database's escapes, so they are split as strings, not as Tcl lists
      set slash [string last "/" $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      if { $slash < 1 || $inst eq "NULL" } {
        error "pin $pin of $pins_file: no such cell"
      }
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "pin $pin of $pins_file: no such pin or no net on it"
      }
      set net [$iterm getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$stage_label: wires of [$net getName] removed, for pin $pin"
    }
  }
}

# Detailed route of the changed nets, as the routing stage routes
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 16 -verbose 1
check_antennas -report_file $reports/${stage}_antennas.rpt
step_done "detailed route"

set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out/${stage}.odb
