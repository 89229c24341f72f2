# Grid plan of one level's final database as RST tables, for the specification (openroad)

set level $::env(GRID_LEVEL)
set run $::env(GRID_RUN)
set target $::env(GRID_OUT)
if { $run eq "" } {
  error "GRID_RUN must name the run that built $::env(GRID_DB)"
}
if { ![file isfile $::env(GRID_DB)] } {
  error "database is missing: $::env(GRID_DB)"
}
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc microns { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# The values that make up at least a tenth of a list (or all of them), the commonest first
proc by_count { values { all 0 } } {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set ordered {}
  foreach { value count } [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if { $all || $ordered eq "" || 10 * $count >= [llength $values] } {
      lappend ordered $value
    }
  }
  return $ordered
}

proc value_text { values } {
  if { [llength $values] == 0 } {
    return "--"
  }
  return [join [lmap value [by_count $values] { microns $value }] ", "]
}

# Straps, rails and vias of both supply nets. A group is one layer, direction and width, so a
# macro grid beside the core grid on the same layer gets a row of its own.
set straps [dict create]
set vias [dict create]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if { $supply eq "NULL" } {
    error "$level has no net $net"
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via ne "NULL" && [$via hasParams] } {
          set params [$via getViaParams]
          set pair "[[$params getBottomLayer] getName]-[[$params getTopLayer] getName]"
          set cut "[microns [$params getXCutSize]] x [microns [$params getYCutSize]]"
          set array [list [$params getNumCutRows] [$params getNumCutCols]]
          set pitch "[microns [expr { [$params getXCutSize] + [$params getXCutSpacing] }]] x [microns \
            [expr { [$params getYCutSize] + [$params getYCutSpacing] }]]"
        } else {
          if { $via eq "NULL" } {
            set via [$box getTechVia]
          }
          set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          set cut_box ""
          foreach via_box [$via getBoxes] {
            if { [[$via_box getTechLayer] getType] eq "CUT" } {
              set cut_box $via_box
            }
          }
          if { $cut_box eq "" } {
            error "via [$via getName] has no cut"
          }
          set cut "[microns [$cut_box getDX]] x [microns [$cut_box getDY]]"
          set array {1 1}
          set pitch "--"
        }
        dict lappend vias $pair [list $cut $array $pitch]
        continue
      }
      if { [$box getWireShapeType] ni {STRIPE FOLLOWPIN} } {
        continue
      }
      set layer [$box getTechLayer]
      set horizontal [expr { [$box getDX] >= [$box getDY] }]
      set width [expr { $horizontal ? [$box getDY] : [$box getDX] }]
      set centre [expr { $horizontal ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax] }]
      set key [list [$layer getRoutingLevel] [$layer getName] [expr { $horizontal ? "horizontal" : "vertical" }] $width]
      dict lappend straps $key [list $net $centre]
    }
  }
}
if { [dict size $straps] == 0 || [dict size $vias] == 0 } {
  error "$level has no supply straps or no supply vias"
}

# Pitch between straps of one net, spacing between the facing edges of a strap and the nearest
# strap of the other net, offset of the first strap's centre from the core's edge. Centres are kept
# doubled, in whole database units.
set stream [open $target w]
puts $stream "$level, run $run"
puts $stream [string repeat "~" [string length "$level, run $run"]]
puts $stream ""
puts $stream ".. list-table:: Straps and rails of $level"
puts $stream "   :header-rows: 1"
puts $stream ""
foreach heading {layer direction "width (um)" "spacing (um)" "pitch (um)" "offset (um)" straps} {
  puts $stream [expr { $heading eq "layer" ? "   * - $heading" : "     - $heading" }]
}
foreach key [lsort -index 0 -integer [lsort -index 3 -integer [dict keys $straps]]] {
  lassign $key - layer direction width
  set shapes [dict get $straps $key]
  set edges [dict create VDD {} VSS {}]
  foreach shape $shapes {
    dict lappend edges [lindex $shape 0] [lindex $shape 1]
  }
  set pitches {}
  set spacings {}
  foreach net {VDD VSS} {
    set own [lsort -unique -integer [dict get $edges $net]]
    set other [lsort -unique -integer [dict get $edges [expr { $net eq "VDD" ? "VSS" : "VDD" }]]]
    for { set index 1 } { $index < [llength $own] } { incr index } {
      lappend pitches [expr { ([lindex $own $index] - [lindex $own [expr { $index - 1 }]]) / 2.0 }]
    }
    if { $net eq "VDD" } {
      foreach edge $own {
        set nearest ""
        foreach facing $other {
          set gap [expr { (abs($facing - $edge) - 2 * $width) / 2.0 }]
          if { $gap >= 0 && ($nearest eq "" || $gap < $nearest) } {
            set nearest $gap
          }
        }
        if { $nearest ne "" } {
          lappend spacings $nearest
        }
      }
    }
  }
  # Straps in groups, such as the bundles under a bump column, give the group's size and period
  set pitch_text [value_text $pitches]
  set common [lindex [by_count $pitches] 0]
  set own [lsort -unique -integer [dict get $edges VDD]]
  set starts [list [lindex $own 0]]
  set sizes {}
  set size 1
  for { set index 1 } { $index < [llength $own] } { incr index } {
    if { ([lindex $own $index] - [lindex $own [expr { $index - 1 }]]) / 2.0 > 2 * $common } {
      lappend starts [lindex $own $index]
      lappend sizes $size
      set size 0
    }
    incr size
  }
  if { [llength $starts] > 1 } {
    set periods {}
    for { set index 1 } { $index < [llength $starts] } { incr index } {
      lappend periods [expr { ([lindex $starts $index] - [lindex $starts [expr { $index - 1 }]]) / 2.0 }]
    }
    set pitch_text "[microns $common] in groups of [lindex [by_count $sizes] 0], every [value_text $periods]"
  }

  set spacing_text --
  if { [llength $spacings] > 0 } {
    set spacing_text [microns [tcl::mathfunc::min {*}[by_count $spacings]]]
  }
  set first [tcl::mathfunc::min {*}[concat [dict get $edges VDD] [dict get $edges VSS]]]
  set origin [expr { $direction eq "horizontal" ? [$core yMin] : [$core xMin] }]
  set count [llength [lsort -unique [lmap shape $shapes { join $shape : }]]]
  puts $stream "   * - $layer"
  foreach value [list $direction [microns $width] $spacing_text $pitch_text \
    [microns [expr { $first / 2.0 - $origin }]] $count] {
    puts $stream "     - $value"
  }
}

# Via arrays by layer pair, each shape with its count
puts $stream ""
puts $stream ".. list-table:: Via arrays of $level"
puts $stream "   :header-rows: 1"
puts $stream ""
foreach heading {layers "cut (um)" "rows x columns" "cut pitch (um)" arrays} {
  puts $stream [expr { $heading eq "layers" ? "   * - $heading" : "     - $heading" }]
}
foreach pair [lsort -dictionary [dict keys $vias]] {
  set arrays [dict get $vias $pair]
  foreach cut [lsort -unique [lmap array $arrays { lindex $array 0 }]] {
    set same [lsearch -all -inline -index 0 $arrays $cut]
    set shapes [by_count [lmap array $same { join [lindex $array 1] " x " }] 1]
    # Rails joined over their whole length give one long array each, so many shapes show as a range
    if { [llength $shapes] > 3 } {
      set cuts [lmap array $same { expr { [lindex $array 1 0] * [lindex $array 1 1] } }]
      set shape_text "[tcl::mathfunc::min {*}$cuts] to [tcl::mathfunc::max {*}$cuts] cuts in a line"
    } else {
      set shape_text [join $shapes ", "]
    }
    set pitch_text [join [by_count [lmap array $same { lindex $array 2 }] 1] ", "]
    puts $stream "   * - $pair"
    foreach value [list $cut $shape_text $pitch_text [llength $same]] {
      puts $stream "     - $value"
    }
  }
}
puts $stream ""
close $stream
puts "GRID $level: [dict size $straps] strap groups, [dict size $vias] via layer pairs in $target"
