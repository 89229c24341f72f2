# mvr_cluster clock tree settings

# clk_geo enters at the west end of the spine and runs east as a trunk to a root buffer at the spine's centre,
# from which the tree is balanced to the top's registers. Clock wires are routed on M4 to M7 and estimated
# as M5, whose resistance lies with M4's. Estimated as M6, the tree came out up to 100 ps apart between
# branches at global routing, and hold at FF failed on 2,593 endpoints there.
set clock_wire_layer M5
set clock_routing_layers M4-M7
# Global-route capacity kept back on each signal layer, in the clock stage as in the routing stage
set route_layer_adjustment 0.25

set clock_root_buffer BUFx16f_ASAP7_75t_R

# The builder's leaves take the BUFx12f alone, as in the slice. Given the BUFx8 too, it drove leaves of up to
# 150 um at 118 to 238 ps of slew at TT (run cluster-clock-3), where the limit is 60.
set clock_buffers {BUFx12f_ASAP7_75t_R}
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# Delay stages for the port registers, about 20 ps each at SS on a short wire, and the stronger stages of
# the slice taps, which cross up to 300 um of the spine
set clock_delay_buffer BUFx4f_ASAP7_75t_R
set slice_clock_buffer BUFx12f_ASAP7_75t_R

# Each column buffer of the slice tree drives a buffer beside each of the two slice pins across the
# spine, and those drive a slice pin of 19 fF each
set slice_column_buffer BUFx16f_ASAP7_75t_R

# Slice clock pins
# A routed slice's timing view counts the slice's own tree inside every arc from its clock pin, and the
# slice's port budgets count from the mean clock arrival at its registers. Each slice pin is therefore
# clocked that much ahead of the mean of the top's registers, so both levels count from one edge. The view
# gives the earliest and the latest arrival at the slice's registers (min_ and max_clock_tree_path of its
# clock pin), and their midpoint, 386 ps at SS on the routed slice, lay within 2 ps of the mean that the
# slice's own constraints take. A placement view is timed with an ideal clock, so its lead is zero.
proc slice_clock_lead { lib } {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if { ![regexp $pattern $text -> value($type)] } {
      error "$lib gives no ${type}_clock_tree_path"
    }
  }
  return [expr { ($value(min) + $value(max)) / 2.0 }]
}

if { [file exists $slice_views/place.done] } {
  set slice_clock_lead_ps 0
} else {
  set slice_clock_lead_ps [slice_clock_lead $slice_views/${slice_master}_SS.lib]
}
set slice_clock_window_ps 10

# Port registers
# The registers of in_* at the west end and of vp* at the east end must lie within 47 ps (5% of the
# period) of the mean arrival of all registers. The port registers within a quarter of the die's width of
# either end are split by location into groups of at most 160, each with a tree of its own below a root
# buffer, and each root's chain of delay stages brings its group's mean within the window of the mean at SS.
set port_skew_skip_ports {clk_geo tck tms tdi trst_n scan_en test_mode}
set port_group_buffer BUFx12f_ASAP7_75t_R
set port_group_end_fraction 0.25
set port_group_size 160
# A group is split across an empty band wider than half the builder's leaf diameter
set port_group_gap_um 20
set port_group_window_ps 5
set port_register_limit_ps 46.9

# Crossbar root gate and the flop that gives its enable
set crossbar_gate_name u_xbar.u_gate.u_icg
set crossbar_enable_pattern {u_xbar.gate_enable*}

# Hold repair margin at the fast corner, as the slice keeps for flat timing
set hold_margin_ps 10

# Repair at the routing stage works to a fifth below the slew limit: two data pins that it left at
# 280 ps read 325.1 and 320.6 ps at SS after extraction (run cluster-route-3)
set route_slew_margin 20

# Slice clock chain on the finished tree
# The port registers' stages load the trunk under the chain from the trunk to the slice clock tree, so at the
# end of the tree stage the chain gains or loses stages until the slices' mean lies within the window of its
# target again. Returns the stages changed.
proc slice_clock_error { } {
  global slice_master clock_port slice_clock_lead_ps
  set values {}
  foreach inst [instances_of $slice_master] {
    lappend values [get_property [get_pins [$inst getName]/$clock_port] arrival_max_rise]
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set target [expr { ([mean_clock_arrival $clock_port SS] - $slice_clock_lead_ps) * 1.05 }]
  puts [format "Clock: slice pins from %.1f to %.1f ps, mean %.1f against a target of %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $target]
  return [expr { $mean - $target }]
}

proc retune_slice_chain { window_ps } {
  set block [ord::get_db_block]
  set chain {}
  for { set stage 1 } { [$block findInst slice_clock_chain_${stage}_buf] ne "NULL" } { incr stage } {
    lappend chain [$block findInst slice_clock_chain_${stage}_buf]
  }
  if { [llength $chain] == 0 } {
    error "no slice clock chain in the database"
  }
  set error [slice_clock_error]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set step [expr { ([get_property [get_pins [$last getName]/Y] arrival_max_rise] -
                    [get_property [get_pins [$first getName]/A] arrival_max_rise]) / [llength $chain] }]
  set change [expr { int(round($error / $step)) }]
  if { abs($error) <= $window_ps || $change == 0 } {
    return 0
  }
  # Late: the last stages go, down to one
  set remove [expr { min($change, [llength $chain] - 1) }]
  for { set index 0 } { $index < $remove } { incr index } {
    set inst [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  # Early: stages added after the last, where it stands
  for { set index 0 } { $index < -$change } { incr index } {
    set tail [lindex $chain end]
    set stage [expr { [llength $chain] + 1 }]
    set output [[$tail findITerm Y] getNet]
    set buffer [odb::dbInst_create $block [$tail getMaster] slice_clock_chain_${stage}_buf]
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block slice_clock_chain_$stage]
    $net setSigType CLOCK
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  puts [format "Clock: slice clock chain %+.1f ps from its target at %.1f ps a stage, now %d stages" \
    $error $step [llength $chain]]
  return [expr { $remove > 0 ? $remove : $change }]
}

# M5 strap spans widened by a margin on each side, merged, in dbu
proc strap_spans { margin_um } {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin_um]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
          lappend spans [list [expr { [$box xMin] - $margin }] [expr { [$box xMax] + $margin }]]
        }
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Free sites
# A FIRM cell must stand on a site counted from its own row's origin, clear of fixed cells, hard blockages
# and other FIRM cells, or check_placement stops the stage.
proc collect_row_spans { } {
  global row_spans row_table
  set block [ord::get_db_block]
  array unset row_spans
  set row_table {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x row_y
    set box [$row getBBox]
    lappend row_table [list $row_y $origin_x [[$row getSite] getWidth] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_table [lsort -integer -index 0 $row_table]
  set row_ys [lsort -integer -unique [lmap entry $row_table { lindex $entry 0 }]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index [expr { max(0, [lsearch -integer -sorted -bisect $row_ys [expr { $y0 - $height + 1 }]]) }]
    for { } { $index < [llength $row_ys] && [lindex $row_ys $index] < $y1 } { incr index } {
      set row_y [lindex $row_ys $index]
      if { $row_y + $height > $y0 } {
        lappend row_spans($row_y) [list $x0 $x1]
      }
    }
  }
}

proc span_hit { spans x0 x1 } {
  foreach span $spans {
    if { $x0 < [lindex $span 1] && $x1 > [lindex $span 0] } {
      return 1
    }
  }
  return 0
}

# Nearest free site within eight rows and 100 sites of (x, y), clear of the spans given, held FIRM
proc place_firm { inst x y { avoid {} } } {
  global row_spans row_table
  set width [[$inst getMaster] getWidth]
  set reach [expr { 8 * [[$inst getMaster] getHeight] }]
  set first [lsearch -integer -sorted -bisect -index 0 $row_table [expr { $y - $reach }]]
  set best ""
  foreach entry [lrange $row_table [expr { max(0, $first) }] end] {
    lassign $entry row_y origin_x site row_x0 row_x1 orient
    if { $row_y > $y + $reach } {
      break
    }
    if { abs($row_y - $y) > $reach } {
      continue
    }
    set row_x [expr { min(max($x, $row_x0), $row_x1 - $width) }]
    set low [expr { $row_x - 101 * $site }]
    set high [expr { $row_x + 101 * $site + $width }]
    set spans {}
    foreach span [concat $avoid [expr { [info exists row_spans($row_y)] ? $row_spans($row_y) : {} }]] {
      if { [lindex $span 1] > $low && [lindex $span 0] < $high } {
        lappend spans $span
      }
    }
    set centre [expr { int(round(double($row_x - $origin_x) / $site)) }]
    for { set step 0 } { $step <= 200 } { incr step } {
      set offset [expr { ($step % 2 ? 1 : -1) * (($step + 1) / 2) }]
      set site_x [expr { $origin_x + ($centre + $offset) * $site }]
      set cost [expr { abs($site_x - $x) + abs($row_y - $y) }]
      if { $best ne "" && $cost >= [lindex $best 0] } {
        continue
      }
      if { $site_x < $row_x0 || $site_x + $width > $row_x1 ||
           [span_hit $spans $site_x [expr { $site_x + $width }]] } {
        continue
      }
      set best [list $cost $site_x $row_y $orient]
    }
  }
  if { $best eq "" } {
    return 0
  }
  lassign $best cost site_x row_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  lappend row_spans($row_y) [list $site_x [expr { $site_x + $width }]]
  return 1
}

# Holds each listed cell FIRM on the free site nearest to where it stands, its size perhaps changed
proc hold_firm_cells { cells } {
  set block [ord::get_db_block]
  foreach entry $cells {
    set inst [$block findInst [lindex $entry 0]]
    if { $inst ne "NULL" } {
      $inst setPlacementStatus PLACED
    }
  }
  collect_row_spans
  foreach entry $cells {
    lassign $entry name avoid
    set inst [$block findInst $name]
    if { $inst ne "NULL" && ![place_firm $inst {*}[$inst getLocation] $avoid] } {
      puts "Clock: $name not held in place"
    }
  }
}

# Drive of a buffer on a clock net (16 for a BUFx16f), 0 for any other cell
proc clock_driver_size { inst } {
  if { ![regexp {^BUFx([0-9]+)f?_} [[$inst getMaster] getName] -> size] } {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    return 0
  }
  return $size
}

# Clock drivers on shared rails
# Pairs of clock drivers of BUFx12f and up, at least one of them BUFx16f or larger, whose centres lie less
# than the reach apart in x on one row or on adjacent rows, which share a rail. The spread grid's rows stand
# four apart, so its own pitch is not counted. Returns {name other} for each driver of a pair.
proc rail_neighbours { reach_um } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    set size [clock_driver_size $inst]
    if { $size >= 12 } {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$inst getName] $size [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
  }
  set pairs {}
  dict for {y drivers} $rows {
    foreach row_y [list [expr { $y - $height }] $y [expr { $y + $height }]] {
      if { ![dict exists $rows $row_y] } {
        continue
      }
      foreach driver $drivers {
        lassign $driver name size x
        foreach other [dict get $rows $row_y] {
          lassign $other other_name other_size other_x
          if { $other_name ne $name && abs($other_x - $x) < $reach && max($size, $other_size) >= 16 } {
            lappend pairs [list $name $other_name]
          }
        }
      }
    }
  }
  return $pairs
}

# Count of clock drivers on shared rails within 3 um, and the listed cells among them
proc report_rail_stacks { stage cells } {
  set pairs [rail_neighbours 3.0]
  set stacked [lsort -unique [lmap pair $pairs { lindex $pair 0 }]]
  puts "$stage: [llength $stacked] clock drivers share a rail with a BUFx16f or larger one less than 3 um away"
  set unpaired 0
  foreach pair [lsort -index 0 $pairs] {
    lassign $pair name other
    if { [lsearch -exact $cells $name] >= 0 && ![info exists listed($name)] } {
      set listed($name) 1
      incr unpaired
      lassign [[[ord::get_db_block] findInst $name] getLocation] x y
      puts [format "$stage:   %s at (%.2f, %.2f) um shares a rail with %s" $name [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $other]
    }
  }
  puts "$stage: $unpaired of [llength $cells] spread drivers without a rail pair of their own"
}
