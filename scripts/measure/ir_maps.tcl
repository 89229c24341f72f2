# Static drop of each rail at 1.25 times peak power, its voltage map and the grid plan (openroad)

source scripts/measure/verdict.tcl

set out $::env(IR_OUT)
file mkdir $out

# Drop limit per rail at 1.25 times peak, and the specification's share of it for each level, in % of
# the supply
set limit_total 3.0
set limit_level [dict create slice 1.0 cluster 2.0]
set peak_factor 1.25

# A session with IR_LEVEL (slice or cluster) analyses that level's database and writes its figures.
# Without it, the figures of both levels are judged against the limit and its shares.
if { [info exists ::env(IR_LEVEL)] } {
  set level $::env(IR_LEVEL)
  set started [clock milliseconds]
  set figures {}

  source flow/lib/platform.tcl
  source flow/mvr_$level/setup.tcl
  read_db [require_file $::env(IR_DB) "$level database"]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  regexp {([0-9.]+) V} $corner_condition(TT) -> supply

  # Feed points. The slice is fed over its M7 supply pins, as the cluster's M8 reaches them. The
  # cluster is fed at its bumps, each a set of points on the M9 straps under its pad.
  set source_args {}
  if { $level eq "cluster" } {
    set stream [open [require_file $::env(IR_SOURCES) "bump feed points"]]
    set points [dict create VDD {} VSS {}]
    set net ""
    foreach line [split [read $stream] "\n"] {
      if { [regexp {^power\.sources\.(\w+) = \[$} $line -> net] } {
        continue
      } elseif { [regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y] && $net ne "" } {
        dict lappend points $net [list $x $y]
      } elseif { [string trim $line] eq "\]" } {
        set net ""
      } elseif { [string trim $line] ne "" && ![string match "#*" $line] } {
        error "unparsed line in $::env(IR_SOURCES): $line"
      }
    }
    close $stream
    foreach net {VDD VSS} {
      if { [llength [dict get $points $net]] == 0 } {
        error "no M9 feed points for $net in $::env(IR_SOURCES)"
      }
      set stream [open $out/${level}_$net.vsrc w]
      set volts [expr { $net eq "VDD" ? $supply : 0.0 }]
      # Each point takes the grid nodes within one M9 strap width (2.0 um) of it
      foreach point [dict get $points $net] {
        puts $stream "[join $point {, }], 2.0, $volts"
      }
      close $stream
      dict set source_args $net [list -vsrc $out/${level}_$net.vsrc]
      lappend figures [list sources $net "[llength [dict get $points $net]] bump points"]
    }
  } else {
    foreach net {VDD VSS} {
      dict set source_args $net [list -source_type FULL]
      lappend figures [list sources $net "M7 pins"]
    }
  }

  # Power at the typical corner, as the sign-off power run takes it
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs TT $vts] [macro_libs $macros]] {
    read_liberty $lib
  }
  read_sdc [require_file constraints/mvr_$level/func.sdc "$level constraints"]

  # Layer resistance for the grid. The platform gives M8 and M9 none, so they take the kit's
  # extraction values.
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Activity of the peak workload: the bench's own dump when given, else random data at every
  # input, which changes half of the bits each cycle.
  if { [info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne "" } {
    set activity [require_file $::env(IR_ACTIVITY) "activity dump"]
    if { [string match *.saif $activity] } {
      read_saif -scope $::env(IR_SCOPE) $activity
    } else {
      read_vcd -scope $::env(IR_SCOPE) $activity
    }
    set basis "activity of $activity"
  } else {
    set_power_activity -input -activity 0.5 -duty 0.5
    # Resets stay released and the TAP, BIST and scan inputs low while meshlets stream
    foreach {ports duty} {{rst_n trst_n} 1.0 {tms tdi mbist_* scan_in*} 0.0} {
      set still [get_ports -quiet $ports]
      if { [llength $still] > 0 } {
        set_power_activity -input_ports $still -activity 0.0 -duty $duty
      }
    }
    set basis "estimate, input activity 0.5"
  }

  # Macro power for the drop: the SRAMs at the specification's full-rate figures, and each slice
  # copy at the slice's own peak from its session
  set macro_mw [dict create fakeram_256x128 3.5 fakeram7_128x64 1.2]
  if { $level eq "cluster" } {
    set stream [open [require_file $::env(IR_SLICE_FIGURES) "slice figures"]]
    set slice_mw ""
    foreach line [split [read $stream] "\n"] {
      if { [lindex $line 0] eq "peak_mw" } {
        set slice_mw [lindex $line 1]
      }
    }
    close $stream
    if { $slice_mw eq "" } {
      error "$::env(IR_SLICE_FIGURES) gives no peak power"
    }
    dict set macro_mw $slice_master $slice_mw
  }

  # Peak power of every instance. Cells take the timer's power, scaled to the measured peak of
  # the level when one is given, macros their fixed figures.
  set scene [sta::cmd_scene]
  set cell_watts 0.0
  set macro_watts 0.0
  set powers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $macro_mw $master] } {
      set watts [expr { [dict get $macro_mw $master] * 1e-3 }]
      set macro_watts [expr { $macro_watts + $watts }]
      lappend powers [list [$inst getName] $watts 0]
      continue
    }
    if { ![$inst isPlaced] } {
      error "[$inst getName] is not placed"
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if { $sta_inst eq "NULL" } {
      continue
    }
    set watts [lindex [sta::instance_power $sta_inst $scene] 3]
    set cell_watts [expr { $cell_watts + $watts }]
    lappend powers [list [$inst getName] $watts 1]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && ![dict exists $macro_mw [[$inst getMaster] getName]] } {
      error "no power figure for the macro [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set cell_scale 1.0
  if { [info exists ::env(IR_PEAK_MW)] && $::env(IR_PEAK_MW) ne "" } {
    set cell_scale [expr { ($::env(IR_PEAK_MW) * 1e-3 - $macro_watts) / $cell_watts }]
    if { $cell_scale <= 0.0 } {
      error "a peak of $::env(IR_PEAK_MW) mW leaves no power for the cells beside $macro_watts W of macros"
    }
    set basis "sign-off peak $::env(IR_PEAK_MW) mW, cells scaled by [format %.3f $cell_scale]"
  }
  set peak_mw [expr { 1e3 * ($cell_watts * $cell_scale + $macro_watts) }]
  lappend figures [list peak_mw [format %.3f $peak_mw]]
  lappend figures [list basis $basis]

  # Each instance's power, not the activity, is scaled, since clock, leakage and SRAM power do not
  # follow the data activity and a scaled activity would miss the factor.
  foreach entry $powers {
    lassign $entry name watts is_cell
    set scale [expr { $is_cell ? $cell_scale * $peak_factor : $peak_factor }]
    set_pdnsim_inst_power -inst $name -power [expr { $watts * $scale }]
  }
  lappend figures [list analysed_mw [format %.3f [expr { $peak_mw * $peak_factor }]]]

  foreach net {VDD VSS} {
    sta::redirect_string_begin
    analyze_power_grid -net $net -voltage_file $out/${level}_$net.csv {*}[dict get $source_args $net]
    set report [sta::redirect_string_end]
    puts $report
    if { ![regexp {Worstcase IR drop:\s+([-0-9.e+]+) V} $report -> drop] } {
      error "no worst drop in the report for $net"
    }
    lappend figures [list drop $net [format %.3f [expr { 100.0 * $drop / $supply }]] [format %.2f [expr { 1e3 * $drop }]]]

    # Voltage map, with each macro's outline
    set die [$block getDieArea]
    set stream [open $out/${level}_blocks.txt w]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        puts $stream [join [list [$inst getName] {*}[lmap dbu_value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr { double($dbu_value) / $dbu } }]]]
      }
    }
    close $stream
    set worst [exec python3 scripts/measure/ir_maps.py $out/${level}_$net.csv $out/${level}_$net.png \
      [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }] $supply \
      [expr { [dict get $limit_level $level] / 100.0 * $supply }] $net $out/${level}_blocks.txt]
    puts $worst
    if { ![regexp {worst ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)} $worst -> worst_mv worst_pin x y] } {
      error "no worst pin from the map of $net: $worst"
    }
    lappend figures [list map $net $out/${level}_$net.png "$worst_pin at ($x, $y) um"]
  }

  # Grid plan from the database: each layer's straps and rails, and the via arrays between layers.
  # Fill shapes that the grid builder adds under stacked vias are left out.
  set straps [dict create]
  set vias [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via ne "NULL" && [$via hasParams] } {
            set params [$via getViaParams]
            set pair [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
            set cuts [list [$params getNumCutRows] [$params getNumCutCols]]
            set pitch [format %.3f [expr { double([$params getXCutSize] + [$params getXCutSpacing]) / $dbu }]]
          } else {
            if { $via eq "NULL" } {
              set via [$box getTechVia]
            }
            set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set cuts [list 1 1]
            set pitch -
          }
          dict lappend vias $pair [list {*}$cuts $pitch]
          continue
        }
        if { [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING} } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set horizontal [expr { [$box getDX] >= [$box getDY] }]
        set width [expr { $horizontal ? [$box getDY] : [$box getDX] }]
        set centre [expr { $horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
        dict lappend straps [list $layer [expr { $horizontal ? "horizontal" : "vertical" }]] \
          [list $net $width $centre]
      }
    }
  }
  set plan [open $out/${level}_grid.txt w]
  puts $plan [format "%-6s %-10s %-12s %-16s %8s" layer direction "width (um)" "pitch (um)" shapes]
  foreach key [lsort [dict keys $straps]] {
    lassign $key layer direction
    set shapes [dict get $straps $key]
    set widths [lsort -unique -integer [lmap shape $shapes { lindex $shape 1 }]]
    # Pitch between straps of one net, the commonest spacing and the widest where they differ
    set gaps [dict create]
    foreach net {VDD VSS} {
      set centres {}
      foreach shape $shapes {
        if { [lindex $shape 0] eq $net } {
          lappend centres [lindex $shape 2]
        }
      }
      set centres [lsort -unique -integer $centres]
      for { set index 1 } { $index < [llength $centres] } { incr index } {
        dict incr gaps [expr { [lindex $centres $index] - [lindex $centres [expr { $index - 1 }]] }]
      }
    }
    set pitch -
    if { [dict size $gaps] > 0 } {
      set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0]
      set widest [tcl::mathfunc::max {*}[dict keys $gaps]]
      set pitch [format %.3f [expr { double($common) / $dbu }]]
      if { $widest != $common } {
        append pitch [format " (to %.1f)" [expr { double($widest) / $dbu }]]
      }
    }
    set width_text [join [lmap width $widths { format %.3f [expr { double($width) / $dbu }] }] /]
    puts $plan [format "%-6s %-10s %-12s %-16s %8d" $layer $direction $width_text $pitch [llength $shapes]]
  }
  puts $plan ""
  puts $plan [format "%-6s %-6s %-22s %-14s %8s" from to "cut array (rows x cols)" "cut pitch (um)" arrays]
  foreach pair [lsort [dict keys $vias]] {
    set arrays [dict get $vias $pair]
    set shapes [lsort -unique [lmap array $arrays { join [lrange $array 0 1] x }]]
    set cut_counts [lmap array $arrays { expr { [lindex $array 0] * [lindex $array 1] } }]
    # Rails joined over their whole length give one long array each
    if { [llength $shapes] > 3 } {
      set shape_text "[tcl::mathfunc::min {*}$cut_counts] to [tcl::mathfunc::max {*}$cut_counts] cuts"
    } else {
      set shape_text [join $shapes ", "]
    }
    set pitches [join [lsort -unique [lmap array $arrays { lindex $array 2 }]] /]
    puts $plan [format "%-6s %-6s %-22s %-14s %8d" {*}$pair $shape_text $pitches [llength $arrays]]
  }
  close $plan
  lappend figures [list grid [dict size $straps] [dict size $vias] $out/${level}_grid.txt]

  lappend figures [list seconds [expr { ([clock milliseconds] - $started) / 1000.0 }]]
  set stream [open $out/$level.txt w]
  puts $stream [list level $level $::env(IR_DB)]
  foreach line $figures {
    puts $stream $line
  }
  close $stream
  set stream [open $out/${level}_grid.txt]
  puts [read $stream]
  close $stream
  puts "IR $level: [join $figures {; }]"
  exit 0
}

# Figures of both levels
set drops [dict create]
set subjects {}
foreach level {slice cluster} {
  set path $out/$level.txt
  if { ![file isfile $path] } {
    foreach net {VDD VSS} {
      result ${level}_[string tolower $net] 0 "no figures: $path is missing"
    }
    continue
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if { [lindex $lines 0 0] ne "level" || [lindex $lines 0 1] ne $level } {
    error "$path does not begin with its level line"
  }
  lappend subjects [lindex $lines 0 2]
  array unset found
  set maps 0
  foreach line [lrange $lines 1 end] {
    switch -- [lindex $line 0] {
      peak_mw - basis - analysed_mw - seconds {
        set found([lindex $line 0]) [lindex $line 1]
      }
      sources {
        set found(sources,[lindex $line 1]) [lindex $line 2]
      }
      drop {
        set found(drop,[lindex $line 1]) [lrange $line 2 3]
      }
      map {
        if { [file size [require_file [lindex $line 2] "voltage map"]] > 0 } {
          incr maps
        }
        set found(worst,[lindex $line 1]) [lindex $line 3]
      }
      grid {
        set found(grid) [lrange $line 1 end]
      }
      default {
        error "unparsed line in $path: $line"
      }
    }
  }
  foreach key {peak_mw basis analysed_mw seconds drop,VDD drop,VSS grid} {
    if { ![info exists found($key)] } {
      error "$path has no $key figure"
    }
  }
  set share [dict get $limit_level $level]
  foreach net {VDD VSS} {
    lassign $found(drop,$net) percent millivolts
    dict set drops $level $net $percent
    result ${level}_[string tolower $net] [expr { $percent <= $share }] \
      [format "%.2f%% (%.1f mV) at %s, at %.1f mW, 1.25 times a peak of %.1f mW (%s), fed at %s, at most %.1f%%" \
        $percent $millivolts $found(worst,$net) $found(analysed_mw) $found(peak_mw) $found(basis) \
        $found(sources,$net) $share]
  }
  lassign $found(grid) layers arrays plan_path
  result ${level}_grid [expr { $layers > 0 && $arrays > 0 && $maps == 2 }] \
    "$layers strap layers and $arrays via arrays in $plan_path, $maps voltage maps"
  # A peak from the input activity alone is an estimate, not the workload's
  result ${level}_peak [expr { ![string match "estimate*" $found(basis)] }] \
    [format "%.1f mW from %s" $found(peak_mw) $found(basis)]
  puts [format "IR %s took %.0f s" $level $found(seconds)]
}

# The levels' drops add
foreach net {VDD VSS} {
  set item total_[string tolower $net]
  if { [dict exists $drops slice $net] && [dict exists $drops cluster $net] } {
    set total [expr { [dict get $drops slice $net] + [dict get $drops cluster $net] }]
    result $item [expr { $total <= $limit_total }] \
      [format "%.2f%% (slice %.2f%%, cluster %.2f%%), at most %.1f%%" $total \
        [dict get $drops slice $net] [dict get $drops cluster $net] $limit_total]
  } else {
    result $item 0 "needs the drop of both levels"
  }
}

finish ir_maps [join $subjects ", "]
