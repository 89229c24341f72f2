# Shared procs of the OpenROAD stages

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

proc read_physical_views { } {
  global tech_lef vts macros
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vts] [macro_lefs $macros]] {
    read_lef $lef
  }
}

proc read_timing_views { corner } {
  global vts macros platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros]] {
    read_liberty $lib
  }
}

# Opens a stage's database with one corner's Liberty
proc open_stage { db corner } {
  read_db $db
  read_timing_views $corner
}

# Opens a stage's database with the Liberty of several corners, for repair at all of them
proc open_stage_corners { db corners } {
  global vts macros platform_dir
  read_db $db
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Reads an SDC and stops on any object that it names and the design lacks
proc read_constraints { sdc } {
  sta::redirect_string_begin
  set failed [catch { read_sdc $sdc } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if { $failed } {
    error "reading $sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
  if { $unmatched > 0 } {
    error "$sdc names $unmatched objects that the design lacks"
  }
}

proc set_placement_rc { } {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Instances of the masters that match, sorted by name
proc instances_of { pattern } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

proc master_area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

# Standard cell and macro area of the block, in um2
proc block_area { } {
  set cells 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set blocks [expr { $blocks + [master_area $master] }]
    } else {
      set cells [expr { $cells + [master_area $master] }]
    }
  }
  return [list $cells $blocks]
}

# Macros inside the core, on the site and row grid, clear of each other
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  global site_width row_height
  set site [ord::microns_to_dbu $site_width]
  set row [ord::microns_to_dbu $row_height]
  set errors 0
  set placed {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isFixed] } {
      puts "Error: macro $name is not fixed"
      incr errors
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "Error: macro $name lies outside the core"
      incr errors
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      puts "Error: macro $name is off the manufacturing grid"
      incr errors
    }
    if { ([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0 } {
      puts "Error: macro $name is off the site and row grid"
      incr errors
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        puts "Error: macros $name and [$other getName] overlap"
        incr errors
      }
    }
    lappend placed $inst
  }
  return $errors
}

# Every supply pin on its net, and each net a connected grid
proc check_supplies { args } {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr errors
      }
    }
  }
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net {*}$args } message] } {
      puts "Error: grid of $net: $message"
      incr errors
    }
  }
  return $errors
}

proc report_timing_summary { file } {
  set stream [open $file w]
  puts $stream "clock period [sta::format_time [[lindex [all_clocks] 0] period] 3] ps"
  close $stream
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc report_utilization { file } {
  lassign [block_area] cells blocks
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  set stream [open $file w]
  puts $stream [format "standard cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $blocks $core_area [expr { 100.0 * ($cells + $blocks) / $core_area }]]
  close $stream
}

# Share of each Vt among the standard cells
proc report_vt_mix { file } {
  global vt_tag
  set stream [open $file w]
  set total 0
  foreach vt {RVT LVT SLVT} {
    set count($vt) 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag] } {
      foreach vt {RVT LVT SLVT} {
        if { $vt_tag($vt) eq $tag } {
          incr count($vt)
        }
      }
      incr total
    }
  }
  foreach vt {RVT LVT SLVT} {
    puts $stream [format "%-5s %7d %5.1f%%" $vt $count($vt) [expr { 100.0 * $count($vt) / max($total, 1) }]]
  }
  close $stream
}

# Splits placed pins into groups of at most max_size by halving the wider side, recursively
proc cluster_pins { pins max_size } {
  if { [llength $pins] <= $max_size } {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $pins]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [cluster_pins [lrange $sorted 0 [expr { $half - 1 }]] $max_size] \
    [cluster_pins [lrange $sorted $half end] $max_size]]
}

# Rebuilds the buffers behind an input port as a tree by location. The placer's own
# repair chains them along the net, which on a net of thousands of pins costs 300 ps.
proc buffer_fanout_tree { port master_name max_fanout } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root [[$block findBTerm $port] getNet]

  set buffers {}
  set nets [list $root]
  set pins {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $output ne $root } {
      odb::dbNet_destroy $output
    }
  }

  set level 0
  set items {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  while { [llength $items] > $max_fanout } {
    set next {}
    set number 0
    foreach group [cluster_pins $items $max_fanout] {
      set x [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]) }]
      set name ${port}_tree_${level}_$number
      # The instance is named apart from its net: a Verilog reader such as Yosys holds both in one
      # namespace and stops on a clash
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr number
    }
    set items $next
    incr level
  }
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root
  }
  puts "Fanout tree: $port drives [llength $pins] pins through $level levels, [llength $buffers] buffers replaced"
}

# Setup and hold WNS and TNS of each corner, in ps
proc report_corner_slack { file corners } {
  set stream [open $file w]
  puts $stream [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      lappend figures [sta::format_time [expr { min($worst, 0.0) }] 1] [sta::format_time $total 1]
    }
    puts $stream [format "%-6s %10s %10s %10s %10s" $corner {*}$figures]
  }
  close $stream
}
