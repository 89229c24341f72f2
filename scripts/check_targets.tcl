# Floorplan and scan targets of a placed level, held against its database and the flow's settings

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set setup [expr { [info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$level/setup.tcl" }]
set pending_file signoff/pending

read_db $database
set block [ord::get_db_block]

# The flow's settings, read in an interpreter of their own so that nothing here is overwritten
set settings [interp create]
$settings eval [list source $setup]
proc setting { name } {
  global settings setup
  if { ![$settings eval [list info exists $name]] } {
    error "$setup does not set $name"
  }
  return [$settings eval [list set $name]]
}

set results {}
proc result { item passed text } {
  global results
  lappend results [list $item $passed $text]
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc box_area { box } {
  return [expr { [um [expr { [$box xMax] - [$box xMin] }]] * [um [expr { [$box yMax] - [$box yMin] }]] }]
}

proc layer_number { name } {
  if { ![regexp {^M(\d+)$} $name -> number] } {
    error "$name is no routing layer name"
  }
  return $number
}

# Signal ports, each with its pin boxes
proc signal_ports { } {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    lappend found [list [$bterm getName] $boxes]
  }
  return $found
}

# The die edge that a pin box touches: north, south, east, west or none
proc edge_of { box } {
  global block
  set die [$block getDieArea]
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box xMin] == [$die xMin] } { return west }
  return none
}

proc macros { } {
  global block macro_list
  if { ![info exists macro_list] } {
    set macro_list {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        lappend macro_list $inst
      }
    }
    set macro_list [lsort -command compare_names $macro_list]
  }
  return $macro_list
}

proc compare_names { one other } {
  return [string compare [$one getName] [$other getName]]
}

# The edge of a master that holds all its signal pins, in the master's own frame
proc master_pin_edge { master } {
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set distances [list [expr { $height - [$box yMax] }] north [$box yMin] south \
          [expr { $width - [$box xMax] }] east [$box xMin] west]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        dict set edges $nearest 1
      }
    }
  }
  if { [dict size $edges] != 1 } {
    return mixed
  }
  return [lindex [dict keys $edges] 0]
}

# A master's pin edge once placed in an orientation
proc placed_edge { edge orient } {
  set flips [dict create R0 {} MX {north south} MY {east west} R180 {north south east west}]
  if { ![dict exists $flips $orient] } {
    return rotated
  }
  set swap [dict create north south south north east west west east]
  foreach axis [dict get $flips $orient] {
    if { $edge eq $axis } {
      return [dict get $swap $edge]
    }
  }
  return $edge
}

proc instance_pin_edge { inst } {
  return [placed_edge [master_pin_edge [$inst getMaster]] [$inst getOrient]]
}

# Utilization as the specification defines it: cells, taps and macros over the core. The
# core is judged with the frozen routed cell area of the settings, since a placed level lacks
# its clock tree and hold buffers.
proc check_utilization { target tolerance } {
  global block
  set placed 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set area [box_area [$inst getBBox]]
    set placed [expr { $placed + $area }]
    if { [[$inst getMaster] isBlock] } {
      set macros [expr { $macros + $area }]
    }
  }
  set core [box_area [$block getCoreArea]]
  set percent [expr { 100.0 * ([setting frozen_cell_area] + $macros) / $core }]
  set text [format "%.1f%% of a %.0f um2 core with the frozen cell area, %.1f%% as placed (target %.0f%% within %.0f points)" \
    $percent $core [expr { 100.0 * $placed / $core }] $target $tolerance]
  result utilization [expr { abs($percent - $target) <= $tolerance }] $text
}

# No row closer to a macro than its keep-out, and no cell once the cells are legalized.
# Global placement leaves cells between rows, and legalization then keeps them to the rows.
proc check_keep_outs { keep_out_um } {
  global block
  set keep_out [ord::microns_to_dbu $keep_out_um]
  set near {}
  set rows_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows_y [$box yMin] 1
    foreach macro [macros] {
      if { [inside_keep_out $box [$macro getBBox] $keep_out] } {
        lappend near "row [$row getName] by [$macro getName]"
      }
    }
  }
  set cells {}
  set between 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
      lappend cells $inst
      if { ![dict exists $rows_y [[$inst getBBox] yMin]] } {
        incr between
      }
    }
  }
  if { $between == 0 } {
    foreach inst $cells {
      foreach macro [macros] {
        if { [inside_keep_out [$inst getBBox] [$macro getBBox] $keep_out] } {
          lappend near "[$inst getName] by [$macro getName]"
        }
      }
    }
  }
  set text "[llength [macros]] macros, keep-out $keep_out_um um, rows and cells clear"
  if { $between > 0 } {
    set text "[llength [macros]] macros, keep-out $keep_out_um um, rows clear; $between cells lie between rows, not legalized yet, so only the rows were judged"
  }
  if { [llength $near] > 0 } {
    set text "[llength $near] rows or cells inside a $keep_out_um um keep-out, first [lindex $near 0]"
  }
  result keep_outs [expr { [llength $near] == 0 }] $text
}

proc inside_keep_out { box macro keep_out } {
  return [expr { [$box xMax] > [$macro xMin] - $keep_out && [$box xMin] < [$macro xMax] + $keep_out &&
                 [$box yMax] > [$macro yMin] - $keep_out && [$box yMin] < [$macro yMax] + $keep_out }]
}

# Signal pins on their edges: a list of name patterns and edges, the first match binding
proc check_pin_sides { rules } {
  set wrong {}
  set count 0
  foreach port [signal_ports] {
    lassign $port name boxes
    foreach {pattern edge} $rules {
      if { [string match $pattern $name] } {
        incr count
        foreach box $boxes {
          if { [edge_of $box] ne $edge } {
            lappend wrong "$name on [edge_of $box] (wanted $edge)"
          }
        }
        if { [llength $boxes] == 0 } {
          lappend wrong "$name has no pin"
        }
        break
      }
    }
  }
  set text "$count signal pins on their edges"
  if { [llength $wrong] > 0 } {
    set text "[llength $wrong] pins off their edge, first [lindex $wrong 0]"
  }
  result pin_sides [expr { [llength $wrong] == 0 && $count > 0 }] $text
}

# Free distance in front of a macro's pin edge, to the core's edge or the next macro
proc room_in_front { macro edge } {
  global block
  set core [$block getCoreArea]
  set box [$macro getBBox]
  set room [dict get [dict create east [expr { [$core xMax] - [$box xMax] }] west [expr { [$box xMin] - [$core xMin] }] \
    north [expr { [$core yMax] - [$box yMax] }] south [expr { [$box yMin] - [$core yMin] }]] $edge]
  foreach other [macros] {
    set other_box [$other getBBox]
    if { $other eq $macro } {
      continue
    }
    if { $edge in {east west} } {
      set beside [expr { [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] }]
      set gap [expr { $edge eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax] }]
    } else {
      set beside [expr { [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] }]
      set gap [expr { $edge eq "north" ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax] }]
    }
    if { $beside && $gap >= 0 } {
      set room [expr { min($room, $gap) }]
    }
  }
  return [um $room]
}

# Every macro of the paired masters faces a partner across a channel, and every other one
# faces open rows
proc check_orientations { paired_masters channel_um open_um } {
  set facing [dict create east west west east north south south north]
  set wrong {}
  set pairs 0
  foreach macro [macros] {
    set edge [instance_pin_edge $macro]
    set master [[$macro getMaster] getName]
    set label "[$macro getName] ($master, [$macro getOrient])"
    if { ![dict exists $facing $edge] } {
      lappend wrong "$label has its pins on more than one edge"
      continue
    }
    set room [room_in_front $macro $edge]
    set partner 0
    foreach other [macros] {
      if { $other ne $macro && [instance_pin_edge $other] eq [dict get $facing $edge] &&
           [room_in_front $other [dict get $facing $edge]] == $room && $room > 0 && $room <= $channel_um } {
        set partner 1
      }
    }
    if { $partner } {
      incr pairs
    } elseif { $master in $paired_masters } {
      lappend wrong "$label faces no partner across a channel"
    } elseif { $room < $open_um } {
      lappend wrong [format "%s has %.1f um in front of its pins on the %s" $label $room $edge]
    }
  }
  set text "[expr { $pairs / 2 }] facing pairs across channels of at most $channel_um um, every other macro facing at least $open_um um of rows"
  if { [llength $wrong] > 0 } {
    set text "[llength $wrong] macros misoriented, first [lindex $wrong 0]"
  }
  result orientation [expr { [llength $wrong] == 0 && [llength [macros]] > 0 }] $text
}

# The scan inputs that a net reaches through buffers and inverters, and whether it reaches the
# output net. Placement puts buffers on chain nets, at the ports and for slew.
proc chain_reach { net output } {
  set flops {}
  set ends 0
  set waiting [list $net]
  set seen [dict create]
  while { [llength $waiting] > 0 } {
    set waiting [lassign $waiting net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { $net eq $output } {
      set ends 1
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend flops $inst
      } elseif { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            lappend waiting [$other getNet]
          }
        }
      }
    }
  }
  return [list $flops $ends]
}

# Chains from the settings' scan inputs to their outputs, through SI and QN
proc check_scan_chains { in_ports out_ports longest } {
  global block
  set flops [dict create]
  set self_looped 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict set flops [$inst getName] 0
      if { [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet] } {
        incr self_looped
      }
    }
  }
  if { [dict size $flops] == 0 || $self_looped > 0 } {
    result scan_chains 0 "not checked: the chains are not stitched in this database ([dict size $flops] scan flops, $self_looped on their own output)"
    return
  }

  set wrong {}
  set lengths {}
  foreach in_port $in_ports out_port $out_ports {
    set net [[$block findBTerm $in_port] getNet]
    set output [[$block findBTerm $out_port] getNet]
    set length 0
    while { 1 } {
      lassign [chain_reach $net $output] next ends
      if { $ends && [llength $next] == 0 } {
        break
      }
      if { [llength $next] != 1 || $ends } {
        lappend wrong "$in_port breaks after $length flops ([llength $next] scan inputs after [$net getName])"
        break
      }
      set flop [lindex $next 0]
      if { [dict get $flops [$flop getName]] } {
        lappend wrong "$in_port runs into [$flop getName] a second time"
        break
      }
      dict set flops [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    if { $length > $longest } {
      lappend wrong "$in_port holds $length flops"
    }
  }
  set stray [llength [lsearch -all [dict values $flops] 0]]
  if { $stray > 0 } {
    lappend wrong "$stray scan flops are on no chain"
  }
  set text "[llength $in_ports] chains of [join $lengths {, }] flops (at most $longest)"
  if { [llength $wrong] > 0 } {
    set text "$text: [join $wrong {; }]"
  }
  result scan_chains [expr { [llength $wrong] == 0 }] $text
}

# Signal layers from the settings and the pins, supply pins on their own layer
proc check_layers { signal_top supply_top } {
  global block
  set wrong {}
  set top [setting max_routing_layer]
  if { [layer_number $top] > [layer_number $signal_top] } {
    lappend wrong "max_routing_layer $top is above $signal_top"
  }
  foreach port [signal_ports] {
    lassign $port name boxes
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if { [layer_number $layer] > [layer_number $signal_top] } {
        lappend wrong "pin $name on $layer, above $signal_top"
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $supply_top] } {
          lappend wrong "[$net getName] has wires on [$layer getName], above $supply_top"
          break
        }
      }
    }
  }
  set text "signals up to $top, supplies up to $supply_top"
  if { [llength $wrong] > 0 } {
    set text [join $wrong "; "]
  }
  result routing_layers [expr { [llength $wrong] == 0 }] $text
}

# The slice's supply pins are straps on one layer
proc check_supply_pins { layer } {
  global block
  set wrong {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      lappend wrong "no $name pin"
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if { [dict keys $layers] ne [list $layer] } {
      lappend wrong "$name pins on [lsort [dict keys $layers]]"
    }
  }
  set text "VDD and VSS pins on $layer"
  if { [llength $wrong] > 0 } {
    set text "[join $wrong {; }] (wanted $layer alone)"
  }
  result supply_pins [expr { [llength $wrong] == 0 }] $text
}

# Slices of the cluster: two rows facing the spine, channels between them
proc check_channels { master widest_um } {
  global block
  set slices {}
  foreach macro [macros] {
    if { [[$macro getMaster] getName] eq $master } {
      lappend slices $macro
    }
  }
  set core [$block getCoreArea]
  set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set wrong {}
  set widest 0
  foreach row {south north} {
    set members {}
    foreach slice $slices {
      set box [$slice getBBox]
      if { ($row eq "south") == ([$box yMax] <= $centre_y) } {
        lappend members [list [$box xMin] [$box xMax] $slice]
        set facing [expr { $row eq "south" ? "north" : "south" }]
        if { [instance_pin_edge $slice] ne $facing } {
          lappend wrong "[$slice getName] has its pins on the [instance_pin_edge $slice], away from the spine"
        }
      }
    }
    if { [llength $members] != 4 } {
      lappend wrong "the $row row holds [llength $members] slices"
    }
    set members [lsort -integer -index 0 $members]
    for { set i 1 } { $i < [llength $members] } { incr i } {
      set gap [um [expr { [lindex $members $i 0] - [lindex $members [expr { $i - 1 }] 1] }]]
      set widest [expr { max($widest, $gap) }]
      if { $gap > $widest_um } {
        lappend wrong [format "a %.2f um channel in the %s row" $gap $row]
      }
    }
  }
  set text [format "%d slices, widest channel %.2f um (at most %.0f)" [llength $slices] $widest $widest_um]
  if { [llength $wrong] > 0 } {
    set text "$text: [join $wrong {; }]"
  }
  result channels [expr { [llength $wrong] == 0 }] $text
}

# Targets by level
if { $level eq "mvr_slice" } {
  # Row and site rounding move the figure by under a point, so two points off means the core
  # no longer follows the frozen cell area
  check_utilization 52 2
  check_keep_outs 2.0
  check_pin_sides {* north}
  check_orientations {fakeram_256x128} 12.0 20.0
  check_scan_chains [setting scan_in_ports] [setting scan_out_ports] 1500
  check_layers M6 M7
  check_supply_pins M7
} elseif { $level eq "mvr_cluster" } {
  check_pin_sides {in_* west vp* east}
  check_channels mvr_slice 12.0
  check_scan_chains [setting scan_in_ports] [setting scan_out_ports] 1500
  check_layers M7 M9
} else {
  error "no targets for $level"
}

# The project's own open items: rows keyed check_targets.LEVEL.ITEM
set open_rows [dict create]
if { [file exists $pending_file] } {
  foreach line [split [exec cat $pending_file] "\n"] {
    if { [regexp "^check_targets\\.$level\\.(\\w+)\\s+(.+)$" [string trim $line] -> item reason] } {
      dict set open_rows $item $reason
    }
  }
}

set verdict PASS
foreach entry $results {
  lassign $entry item passed text
  if { $passed && [dict exists $open_rows $item] } {
    puts "FAIL $item: $text, so the row check_targets.$level.$item in $pending_file covers nothing and must go"
    set verdict FAIL
  } elseif { $passed } {
    puts "PASS $item: $text"
  } elseif { [dict exists $open_rows $item] } {
    puts "OPEN $item: $text (pending: [dict get $open_rows $item])"
    if { $verdict eq "PASS" } {
      set verdict OPEN
    }
  } else {
    puts "FAIL $item: $text"
    set verdict FAIL
  }
}
puts "CHECK TARGETS $verdict: $level, $database"
exit [expr { $verdict eq "FAIL" }]
