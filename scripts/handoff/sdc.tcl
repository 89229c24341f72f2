# One mode's constraints as one file that reads nothing else, for the final layout (openroad)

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
set mode_sdc constraints/$design/$mode.sdc
read_constraints $mode_sdc

# The mode's file takes the shared constraints in place of its source line. Sign-off's helper is
# left out, and each register that it chose as the mean clock arrival is written in by name. On a
# built tree the helper also propagates every clock, so that is written in too.
proc flatten { path } {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set flat {}
  foreach line $lines {
    if { [regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name] } {
      lappend flat {*}[flatten [file join [file dirname $path] $name]]
    } elseif { [regexp {^source /opt/signoff/sdc.tcl$} $line] } {
      continue
    } elseif { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock] } {
      lassign [at_mean_arrival $clock] - name - pin
      set pin_name [get_full_name $pin]
      if { [llength [get_pins -quiet $pin_name]] != 1 } {
        error "the reference pin $pin_name does not find itself by name"
      }
      lappend flat "set_propagated_clock \[all_clocks\]"
      lappend flat "set $variable \[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"
    } elseif { [regexp {^\s*source\s|at_mean_arrival} $line] } {
      error "$path: no rule to write out the line '$line'"
    } else {
      lappend flat $line
    }
  }
  return $flat
}

set target [open $handoff/${design}_$mode.sdc w]
puts $target "# Written by scripts/handoff/sdc.tcl from $mode_sdc on the final layout"
puts $target [join [flatten $mode_sdc] "\n"]
close $target
