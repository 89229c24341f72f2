# Supply pins of hand-off Liberty views as pg_pin groups, in place (tclsh)

foreach path $argv {
  set stream [open $path]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  if { [lsearch -regexp $lines {^\s*pg_pin\s*\(}] >= 0 } {
    error "$path already has pg_pin groups"
  }

  set voltage ""
  set supplies 0
  set related 0
  set skip 0
  set output {}
  foreach line $lines {
    if { $skip } {
      if { [regexp {^\s*\}\s*$} $line] } {
        set skip 0
      }
      continue
    }

    # write_timing_model gives VDD and VSS as plain inputs
    if { [regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{\s*$} $line -> indent supply] } {
      set type [expr { $supply eq "VDD" ? "primary_power" : "primary_ground" }]
      lappend output "${indent}pg_pin($supply) \{" "${indent}  voltage_name : $supply;" \
        "${indent}  pg_type : $type;" "${indent}\}"
      incr supplies
      set skip 1
      continue
    }

    lappend output $line
    if { [regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage] } {
      lappend output "${indent}voltage_map(VDD, $voltage);" "${indent}voltage_map(VSS, 0);"
    } elseif { [regexp {^(\s*)pin\("[^"]+"\)\s*\{\s*$} $line -> indent] } {
      lappend output "${indent}  related_power_pin : VDD;" "${indent}  related_ground_pin : VSS;"
      incr related
    }
  }
  if { $voltage eq "" || $supplies != 2 || $related == 0 } {
    error "$path: nominal voltage '$voltage', $supplies supply pins, $related signal pins"
  }

  set stream [open $path w]
  puts $stream [join $output "\n"]
  close $stream
  puts "Supply pins: VDD at $voltage V and VSS as pg_pin groups, $related signal pins related to them, in $path"
}
