# mvr_cluster clock tree stage: trunk and tree to the top's registers, slices on early taps, repair at SS and FF

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/clock.tcl

set corners {SS FF}
read_cluster_physical_views
read_db $out/place.odb
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner $vts] [list $slice_views/${slice_master}_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
read_constraints $::env(SDC_FILE)
bound_test_controls
limit_transitions
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

# Test controls as trees
# Placement's repair left scan_en and test_mode as chains of buffers along the spine, 1.5 ns from the
# pin to the far slices, so they are rebuilt as trees by location, as in the slice.
foreach port [list $scan_enable_port $test_mode_port] {
  buffer_fanout_tree $port BUFx12f_ASAP7_75t_R 16
}

# Slice clock pins off the tree
# The builder would put the slice pins on a macro tree timed from the view's clock tree arcs, which a
# placement view gives as several nanoseconds. The pins are hung on taps of the built tree instead.
set slice_clocks {}
foreach inst [instances_of $slice_master] {
  set pin [$inst findITerm $clock_port]
  lappend slice_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

repair_clock_inverters

proc is_register { master } {
  return [expr { [string match SDFH* $master] || [string match DFF* $master] }]
}

# Port registers of clk_geo, by their database names
proc cluster_port_registers { skip_ports } {
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $skip_ports [get_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { [lsearch -exact $skip_ports [get_name $port]] < 0 } {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 1e9] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 1e9] {
    lappend pins [get_property $path startpoint]
  }
  set registers {}
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [is_register [[$inst getMaster] getName]] } {
      lappend registers [$inst getName]
    }
  }
  return [lsort -unique $registers]
}

# Port registers on trees of their own
# The port registers of each end get a root buffer at their centre before the builder runs, which then gives
# each group a balanced tree of its own below that buffer: the ungated ones of each end on clk_geo, and those
# of the view ports behind the crossbar root gate below that gate. A port register away from the ends, such as
# the reset synchronizer in the middle of the spine, stays on the builder's tree: in the west group it came
# out 128 ps late at SS behind 340 um of repeated wire. Hung on taps of the register tree by leaf,
# they had spread from -65 to +97 ps around the mean at SS (run cluster-clock-2), since the chains of many
# groups loaded one tap and a chain's end drove up to 323 clock pins. The few behind inferred gates stay with
# their gates.
set root_net [[$block findBTerm $clock_port] getNet]
set crossbar_gate [$block findInst $crossbar_gate_name]
set crossbar_clock [[$crossbar_gate findITerm GCLK] getNet]
set port_registers [cluster_port_registers [concat $port_skew_skip_ports tdo]]
set die_west [[$block getDieArea] xMin]
set die_east [[$block getDieArea] xMax]
set end_width [expr { ($die_east - $die_west) * $port_group_end_fraction }]
set port_sides {}
foreach name $port_registers {
  set pin [[$block findInst $name] findITerm CLK]
  lassign [$pin getAvgXY] found x y
  if { $x < $die_west + $end_width } {
    set side west
  } elseif { $x > $die_east - $end_width } {
    set side east
  } else {
    continue
  }
  if { [$pin getNet] eq $root_net } {
    dict lappend port_sides $side [list $pin $x $y]
  } elseif { [$pin getNet] eq $crossbar_clock } {
    dict lappend port_sides ${side}_crossbar [list $pin $x $y]
  }
}

# Groups by location
# One tree over the 1,252 view-port registers, 165 um by 100 um, spread 115 ps at SS: the builder's H-tree
# reached the inner ones through a repeater, 60 ps after the rest.
# A group is split again across any empty band wider than the gap below. The view ports' order and ready
# registers stood 45 um west of the rest of their group (east_crossbar_0), on small leaves that the slew step
# left one stage short of the full ones, and spread 86 ps at SS (run cluster-clock-9).
proc split_at_gaps { items gap_um } {
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $items]
    set widest 0
    set at 0
    for { set next 1 } { $next < [llength $sorted] } { incr next } {
      set gap [expr { [lindex $sorted $next $index] - [lindex $sorted [expr { $next - 1 }] $index] }]
      if { $gap > $widest } {
        set widest $gap
        set at $next
      }
    }
    if { [ord::dbu_to_microns $widest] > $gap_um } {
      return [concat [split_at_gaps [lrange $sorted 0 [expr { $at - 1 }]] $gap_um] \
        [split_at_gaps [lrange $sorted $at end] $gap_um]]
    }
  }
  return [list $items]
}

set port_groups {}
dict for {side items} $port_sides {
  set index 0
  foreach cluster [cluster_pins $items $port_group_size] {
    foreach part [split_at_gaps $cluster $port_group_gap_um] {
      dict set port_groups ${side}_$index [lmap item $part { lindex $item 0 }]
      incr index
    }
  }
}
set port_group_master [[ord::get_db] findMaster $port_group_buffer]
dict for {group pins} $port_groups {
  set source [expr { [string match *_crossbar_* $group] ? $crossbar_clock : $root_net }]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set buffer [odb::dbInst_create $block $port_group_master port_group_${group}_buf]
  $buffer setLocation [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block port_group_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  puts "Clock: port group $group, [llength $pins] registers on [$source getName]"
}
if { ![dict exists $port_sides west] || ![dict exists $port_sides east_crossbar] } {
  error "port registers by end [dict keys $port_sides]: the west end's ungated registers or the view ports' are missing"
}
puts "Clock: [llength $port_registers] port registers"

# Tree from the west pin
# The builder roots its tree at the centre of its sinks, the spine centre here, and buffers the
# trunk from the west pin to that root (-repair_clock_nets). Inverters are barred while it runs,
# since it takes dummy loads from the fast corner's, which has no layout of its own (CTS-0118).
set_dont_use {INV* CKINV*}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter -repair_clock_nets
unset_dont_use {INV* CKINV*}
set_dont_use $dont_use

# Timing of the built tree
# The tree is timed on placement estimates with clock wires as M5. On the routed cluster of run
# cluster-route-3 these read every register's clock arrival within -2 to +61 ps (median +17) of sign-off's
# extraction at SS, and its slews within -10 to +26 ps, while a fresh global route of the same database
# read the arrivals 19 to 347 ps off. The SDC is read before the last estimate: read after it, leaf
# buffers read far slow.
proc time_clock_tree { } {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  bound_test_controls
  limit_transitions
  estimate_parasitics -placement
}

# Clock net split
# A clock net's loads in groups of eight by location, each group behind a buffer of its own. A group more
# than 60 um from the driver gets its buffer halfway there, so that the buffer repeats the long wire too:
# the builder's upper nets ran up to 146 um from a BUFx24 at 118 ps of slew at SS (run cluster-clock-7),
# and a buffer at the group's centre would have left that wire on the split net. Returns the buffers added.
proc split_clock_net { net } {
  global slice_clock_buffer
  set block [ord::get_db_block]
  set driver ""
  set items {}
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
      set farthest [expr { max($farthest, [ord::dbu_to_microns [expr { abs($x - $driver_x) + abs($y - $driver_y) }]]) }]
    }
  }
  # A split of two near loads gains nothing
  if { [llength $items] == 0 || ([llength $items] <= 2 && $farthest < 30.0) } {
    return 0
  }
  # Far loads go in halves at least, so that loads on opposite sides of the driver, as at a node of the
  # builder's H-tree, do not share a buffer at the driver's own place
  set size 8
  if { $farthest > 60.0 } {
    set size [expr { min(8, ([llength $items] + 1) / 2) }]
  }
  set groups [cluster_pins $items $size]
  set places {}
  foreach group $groups {
    lassign [sinks_centre [lmap item $group { lindex $item 0 }]] x y
    if { [ord::dbu_to_microns [expr { abs($x - $driver_x) + abs($y - $driver_y) }]] > 60.0 } {
      set x [expr { ($x + $driver_x) / 2 }]
      set y [expr { ($y + $driver_y) / 2 }]
    }
    lappend places [list $x $y]
  }
  # A lone load within 60 um keeps the wire on the driver's net however often it is split: each slew round
  # put one more buffer beside it, nine in series behind the crossbar's root gate, 222 ps at SS, which
  # raised the registers' mean arrival by 117 ps after their port groups had been set (run cluster-route-6)
  if { [llength $groups] == 1 && [llength [lindex $groups 0]] == 1 && $farthest <= 60.0 } {
    return 0
  }
  # One buffer beside the driver would only repeat it
  if { [llength $groups] == 1 &&
       [ord::dbu_to_microns [expr { abs($x - $driver_x) + abs($y - $driver_y) }]] < 10.0 } {
    return 0
  }
  set master [[ord::get_db] findMaster $slice_clock_buffer]
  set added 0
  set index 0
  foreach group $groups place $places {
    set pins [lmap item $group { lindex $item 0 }]
    lassign $place x y
    # A net split before keeps the names of its first split
    while { [$block findNet [$net getName]_split_$index] ne "NULL" ||
            [$block findInst [$net getName]_split_${index}_buf] ne "NULL" } {
      incr index
    }
    set name [$net getName]_split_$index
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr added
  }
  return $added
}

# Gate copy split
# A leaf's gate copy whose loads are still slow on the strongest ICG becomes two copies side by side, each
# with half its loads by location. A buffer behind the copy would clock its registers a stage later than
# the other registers of the gate. Returns the copies added.
proc split_gate_copy { net gate } {
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
  }
  if { [llength $items] < 2 } {
    return 0
  }
  set groups [cluster_pins $items [expr { ([llength $items] + 1) / 2 }]]
  set clock [[$gate findITerm CLK] getNet]
  set index 0
  foreach group [lrange $groups 1 end] {
    while { [$block findNet [$gate getName]_split_$index] ne "NULL" ||
            [$block findInst [$gate getName]_split_${index}_gate] ne "NULL" } {
      incr index
    }
    set pins [lmap item $group { lindex $item 0 }]
    lassign [sinks_centre $pins] x y
    set output [odb::dbNet_create $block [$gate getName]_split_$index]
    $output setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    set copy [leaf_gate $gate [$gate getName]_split_${index}_gate $clock $x $y $output]
    $copy swapMaster [$gate getMaster]
  }
  lassign [sinks_centre [lmap item [lindex $groups 0] { lindex $item 0 }]] x y
  $gate setLocation $x $y
  return [expr { [llength $groups] - 1 }]
}

# Clock drivers by slew
# Each clock net whose loads see more than the limit at SS takes the next stronger driver of its kind,
# for at most six rounds. Sign-off's limit is 60 ps at TT. Where the wire sets the slew it hardly
# changes with the corner: the builder's upper nets read 0.97 of their SS slew at TT, the gate copies
# 0.79 (run cluster-clock-7). The limit at SS is therefore the 50 ps that the tree aims at for TT,
# which leaves 10 ps for extraction.
set clock_slew_limit_ss 50
proc fix_clock_slews { limit_ps } {
  set ladders {
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  }
  set block [ord::get_db_block]
  for { set round 0 } { $round < 6 } { incr round } {
    set resized 0
    set strongest {}
    set failed 0
    set over 0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      remove_far_dummy_loads $net
      if { [catch { resize_clock_driver $net $limit_ps $ladders } result] } {
        puts "Clock: slew fix failed on [$net getName]: $result"
        incr failed
      } elseif { $result eq "resized" } {
        incr resized
      } elseif { $result ne "" } {
        lappend strongest $result
      }
    }
    puts "Clock: slew round $round, $resized clock drivers resized or split, [llength $strongest] nets over $limit_ps ps at SS on the strongest driver, $failed failed"
    foreach entry $strongest {
      puts "Clock:   $entry"
    }
    time_clock_tree
    if { $resized == 0 } {
      break
    }
  }
  report_clock_slews $limit_ps
}

# Clock nets whose loads see more than the limit at SS, with their slew and driver
proc report_clock_slews { limit_ps } {
  set block [ord::get_db_block]
  set rows {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[$iterm getInst] getMaster]
      } elseif { [$iterm isInputSignal] } {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $worst > $limit_ps } {
      lappend rows [list $worst [$net getName] [expr { $driver eq "" ? "port" : [$driver getName] }]]
    }
  }
  puts "Clock: [llength $rows] clock nets over $limit_ps ps at SS"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts [format "Clock:   %.1f ps %s (%s)" {*}$row]
  }
}

# Dummy loads of the builder more than 20 um from their net's driver
# The builder's dummy loads balance a leaf with a small load beside its buffer. Legalized far off, as
# several were, 80 um away (run cluster-clock-7), they load the leaf with that wire instead.
proc remove_far_dummy_loads { net } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    return
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] ne "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { [ord::dbu_to_microns [expr { abs($x - $driver_x) + abs($y - $driver_y) }]] > 20.0 } {
      odb::dbInst_destroy $inst
    }
  }
}

# Returns "resized", the net and its slew if its driver is the strongest, or nothing. A buffer whose loads
# lie more than 60 um away is split at once, since the wire and not the driver sets its slew there: a
# stronger buffer only loads the net above it.
proc resize_clock_driver { net limit_ps ladders } {
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  if { $driver eq "" || $worst <= $limit_ps } {
    return ""
  }
  if { ![regexp {^((ICG|BUF)x[0-9p]+f?)_(ASAP7_75t_.*)$} [[$driver getMaster] getName] -> size kind suffix] } {
    return ""
  }
  set ladder [dict get $ladders $kind]
  set index [lsearch -exact $ladder $size]
  if { $index < 0 } {
    return ""
  }
  if { $kind eq "BUF" && [farthest_load $net] > 60.0 && [split_clock_net $net] > 0 } {
    return resized
  }
  if { $index == [llength $ladder] - 1 } {
    if { $kind eq "ICG" && [string match *_leaf_* [$driver getName]] } {
      set added [split_gate_copy $net $driver]
    } else {
      set added [split_clock_net $net]
    }
    if { $added > 0 } {
      return resized
    }
    return [format "%s %.1f ps" [$net getName] $worst]
  }
  set master [[ord::get_db] findMaster [lindex $ladder [expr { $index + 1 }]]_$suffix]
  if { $master eq "NULL" || ![$driver swapMaster $master] } {
    error "no swap of [$driver getName] to [lindex $ladder [expr { $index + 1 }]]_$suffix"
  }
  return resized
}

# Distance from a net's driver to its farthest load, in um
proc farthest_load { net } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    return 0.0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set farthest [expr { max($farthest, [ord::dbu_to_microns [expr { abs($x - $driver_x) + abs($y - $driver_y) }]]) }]
    }
  }
  return $farthest
}
time_clock_tree

proc pin_arrival { inst pin } {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Clock pins of the registers below a clock net, through buffers and clock gates
proc registers_below { root } {
  set registers {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if { [is_register $master] && [[$iterm getMTerm] getName] eq "CLK" } {
          lappend registers $inst
        }
        continue
      }
      # Dummy loads leave their output open
      if { $output ne "NULL" } {
        lappend nets $output
      }
    }
  }
  return $registers
}

proc mean_arrival { registers } {
  set total 0.0
  foreach inst $registers {
    set total [expr { $total + [pin_arrival $inst CLK] }]
  }
  return [expr { $total / max([llength $registers], 1) }]
}

set root_net [[$block findBTerm $clock_port] getNet]

# Builder's delay chains adjusted
# The builder delays the ungated register tree to meet the gated branches, and from placement it put 17
# stages (390 ps at SS) ahead of the root register tree, which clocked those registers 120 to 190 ps after
# the gated ones. Each chain loses or gains the stages by which its registers' mean misses the median of all.
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_of { head } {
  set chain [list $head]
  while { 1 } {
    set loads [net_loads [[[lindex $chain end] findITerm Y] getNet]]
    if { [llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]] } {
      return $chain
    }
    lappend chain [lindex $loads 0]
  }
}

proc trim_builder_chains { } {
  global clock_port
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $clock_port] getNet]
  set clock_registers [registers_below $root_net]
  set arrivals [lsort -real [lmap inst $clock_registers { pin_arrival $inst CLK }]]
  set register_target [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
  puts [format "Clock: %d registers on clk_geo from %.1f to %.1f ps, median %.1f" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $register_target]
  set heads {}
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if { $driver eq "" || ![string match delaybuf_* [$driver getName]] } {
      lappend heads $inst
    }
  }
  set trimmed 0
  foreach head $heads {
    set chain [chain_of $head]
    set tail [lindex $chain end]
    set registers [registers_below [[$tail findITerm Y] getNet]]
    if { [llength $registers] == 0 || [lsearch -exact $clock_registers [lindex $registers 0]] < 0 } {
      continue
    }
    set excess [expr { [mean_arrival $registers] - $register_target }]
    set stage [expr { ([pin_arrival $tail Y] - [pin_arrival $head A]) / [llength $chain] }]
    set count [expr { max(-8, min([llength $chain], int(round($excess / $stage)))) }]
    puts [format "Clock: delay chain from %s, %d stages of %.1f ps, %d registers %+.1f ps from the median, %+d stages" \
      [$head getName] [llength $chain] $stage [llength $registers] $excess [expr { -$count }]]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [lindex $chain end-$index]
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
      incr trimmed
    }
    for { set index 0 } { $index < -$count } { incr index } {
      set output [[$tail findITerm Y] getNet]
      # A stage added by an earlier trim can stand apart from the chain after the spread and keep its name
      set suffix $index
      while { [$block findInst [$tail getName]_delay_${suffix}_buf] ne "NULL" ||
              [$block findNet [$tail getName]_delay_$suffix] ne "NULL" } {
        incr suffix
      }
      set name [$tail getName]_delay_$suffix
      set buffer [odb::dbInst_create $block [$tail getMaster] ${name}_buf]
      $buffer setLocation {*}[$tail getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      set tail $buffer
      incr trimmed
    }
  }
  if { $trimmed > 0 } {
    time_clock_tree
  }
}
trim_builder_chains


# Sinks on early taps
# A slice pin, or a group of port registers that its leaf clocks late, is hung through a chain of delay
# stages on the tap of the ungated tree nearest to it that is early enough. The chain is then lengthened or
# shortened until the sinks arrive within a window of their target. The stages stand evenly along the way to
# the sinks, so they serve as repeaters too. Targets are late arrivals at SS, the mean that sign-off takes
# times the SDC's late derate of 1.05.
# With registers set, the taps include the register tree below the stages that delay it.
proc ungated_taps { root { registers 0 } } {
  set taps {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
           [string match slice_clock_* [$inst getName]] || [string match port_* [$inst getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" } {
        continue
      }
      if { [string match register_delay_* [$inst getName]] } {
        if { $registers } {
          lappend nets $output
        }
        continue
      }
      lassign [[$inst findITerm Y] getAvgXY] found x y
      lappend taps [list $output [pin_arrival $inst Y] $x $y]
      lappend nets $output
    }
  }
  return $taps
}

proc sinks_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [pin_arrival [$pin getInst] [[$pin getMTerm] getName]] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc sinks_centre { pins } {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
}

proc build_chain { tap_net tap_x tap_y pins stages master name } {
  global slice_clock_buffer strong_chains
  set block [ord::get_db_block]
  lassign [sinks_centre $pins] sink_x sink_y
  # Stages more than 60 um apart take the slice chain's buffer. Four BUFx4f stages 91 um apart read over
  # 50 ps at SS, and the slew step split each of their nets, which set port group west_1 42 to 47 ps late
  # (run cluster-clock-9). A chain keeps the stronger buffer once it has taken it, so that its delay grows
  # with its stage count: switching back and forth, west_0's chain went between six and eight stages,
  # 158 ps apart, and never settled (run cluster-clock-10).
  set spacing [ord::dbu_to_microns [expr { (abs($sink_x - $tap_x) + abs($sink_y - $tap_y)) / ($stages + 1) }]]
  if { $spacing > 60.0 || [lsearch -exact $strong_chains $name] >= 0 } {
    set master [[ord::get_db] findMaster $slice_clock_buffer]
    lappend strong_chains $name
  }
  set source $tap_net
  set chain {}
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set buffer [odb::dbInst_create $block $master ${name}_${stage}_buf]
    set fraction [expr { double($stage) / ($stages + 1) }]
    $buffer setLocation [expr { round($tap_x + $fraction * ($sink_x - $tap_x)) }] \
      [expr { round($tap_y + $fraction * ($sink_y - $tap_y)) }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
    set source $net
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $source
  }
  return $chain
}

set strong_chains {}

# The slew step may have split a chain's nets, so every buffer from the first stage down to the pins goes
proc remove_chain { chain pins } {
  foreach pin $pins {
    $pin disconnect
  }
  set buffers {}
  set queue [list [lindex $chain 0]]
  while { [llength $queue] > 0 } {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
    if { $net ne "NULL" } {
      foreach load [net_loads $net] {
        if { [string match BUF* [[$load getMaster] getName]] } {
          lappend queue $load
        }
      }
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

# Returns {pins target tap x y name chain}. The slices take the nearest tap that is early enough. Port
# registers take the latest such tap that no other group uses, so that their chain holds few stages,
# where trunk taps had needed up to 38. Sixteen groups on one tap loaded it 120 ps late. An unused tap keeps
# three stages in hand, since the mean moves as the groups are hung: with one, a west group stood 99 ps
# late on its shortest chain.
# A port group looks within 120 um of its root first, and never on the builder's delay chains. Port group
# west_0 took a tap 450 um away, and its chain, mostly wire, read 895 ps on six stages, 1,024 on seven and
# 932 on eight (run cluster-clock-13). West_1 took a net of a builder's chain at the west edge, whose stages
# the trim after the spread removed: its chain then hung on that chain's head 500 um east, the slew step
# split the way into seven stages, and the group stood 74 ps late, and 470 to 510 ps once its chain was
# rebuilt on the destroyed net (run cluster-clock-13).
proc hang_on_tap { pins target taps master name { latest 0 } } {
  global used_taps
  set stage_ps 30.0
  set max_stage_um 60.0
  set near_um 120.0
  lassign [sinks_centre $pins] sink_x sink_y
  set best ""
  # Unused taps near the group, unused taps anywhere, then any
  foreach { shared reach } [expr { $latest ? [list 0 $near_um 0 1e9 1 1e9] : {1 1e9} }] {
    foreach tap $taps {
      lassign $tap net arrival x y
      if { !$shared && [info exists used_taps] && [lsearch -exact $used_taps $net] >= 0 } {
        continue
      }
      set distance [ord::dbu_to_microns [expr { abs($x - $sink_x) + abs($y - $sink_y) }]]
      if { $distance > $reach || ($latest && [regexp {^delay(net|buf)_} [$net getName]]) } {
        continue
      }
      set spare [expr { $target - $arrival - $stage_ps * (ceil($distance / $max_stage_um) + 1) }]
      set cost [expr { $latest ? $spare : $distance }]
      if { $spare >= ($shared ? 0 : 3 * $stage_ps) && ($best eq "" || $cost < [lindex $best 5]) } {
        set best [list $distance $net $arrival $x $y $cost]
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $latest && $best ne "" } {
    lappend used_taps [lindex $best 1]
  }
  if { $best eq "" } {
    error "no clock tap early enough for $name, target $target ps"
  }
  lassign $best distance net arrival x y
  set stages [expr { max(1, int(ceil($distance / $max_stage_um)), int(round(($target - $arrival) / $stage_ps))) }]
  if { $stages > 60 } {
    error "$name would need $stages delay stages"
  }
  foreach pin $pins {
    $pin disconnect
  }
  return [list $pins $target $net $x $y $name [build_chain $net $x $y $pins $stages $master $name]]
}

# Rounds of lengthening or shortening the chains, each with its timing afresh
proc adjust_chains { hung window_ps master } {
  for { set round 0 } { $round < 8 } { incr round } {
    time_clock_tree
    set changed 0
    set adjusted {}
    foreach entry $hung {
      lassign $entry pins target net x y name chain
      set arrival [sinks_arrival $pins]
      set error [expr { $arrival - $target }]
      set stages [llength $chain]
      puts [format "Clock: %s from %s, %d stages, arrival %.1f ps, %+.1f from target" $name [$net getName] \
        $stages $arrival $error]
      set step [expr { ($arrival - [pin_arrival [lindex $chain 0] A]) / $stages }]
      set change [expr { int(round($error / $step)) }]
      if { abs($error) > $window_ps && $change != 0 } {
        set stages [expr { min(60, max(1, $stages - $change)) }]
        remove_chain $chain $pins
        set chain [build_chain $net $x $y $pins $stages $master $name]
        incr changed
      }
      lappend adjusted [list $pins $target $net $x $y $name $chain]
    }
    set hung $adjusted
    if { $changed == 0 } {
      break
    }
  }
  # Chains rebuilt in the last round are timed before the caller reads them
  if { $changed > 0 } {
    time_clock_tree
  }
  return $hung
}

# The earliest arrival that a chain from any tap gives at a point
proc earliest_arrival { taps x y } {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [ord::dbu_to_microns [expr { abs($tap_x - $x) + abs($tap_y - $y) }]]
    set earliest [expr { $arrival + 30.0 * (ceil($distance / 60.0) + 1) }]
    if { $best eq "" || $earliest < $best } {
      set best $earliest
    }
  }
  return $best
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set slice_master_cell [[ord::get_db] findMaster $slice_clock_buffer]
set taps [ungated_taps $root_net]
set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
set slice_target [expr { $mean_ps - $slice_clock_lead_ps * 1.05 }]

# Registers delayed behind the trunk
# Where the slices can't be clocked early enough from the trunk, the whole register tree is delayed by
# stages at the end of the trunk, the first net with more than one load.
proc delay_registers { root stages master } {
  global register_delay_stages
  set block [ord::get_db_block]
  if { ![info exists register_delay_stages] } {
    set register_delay_stages 0
  }
  if { $register_delay_stages == 0 } {
    set net $root
    while { [llength [net_loads $net]] == 1 &&
            [string match BUF* [[[lindex [net_loads $net] 0] getMaster] getName]] } {
      set net [[[lindex [net_loads $net] 0] findITerm Y] getNet]
    }
  } else {
    set net [$block findNet register_delay_[expr { $register_delay_stages - 1 }]]
  }
  lassign [[[net_driver $net] findITerm Y] getAvgXY] found x y
  # The slice chain stays on the trunk ahead of the stages
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match slice_clock_* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  set source $net
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set name register_delay_$register_delay_stages
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set source $output
    incr register_delay_stages
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  return $net
}

# Slice clock tree
# The eight slice pins get a tree of their own, symmetric over the 4 x 2 array: a root at the centre of
# the pins, a buffer for each half of the spine and one for each column, which drives the two slice pins
# facing each other across the spine, with repeaters on the longer legs. Hung on the trunk as eight chains,
# the slices sat 280 ps apart after the tree stage and 390 ps at global route, since each chain's length
# moved the load of the shared trunk net under the others. The tree keeps them within a few ps of one
# another; one chain from the trunk to its root sets their common arrival.
proc tree_buffer { master name x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buf]
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  if { $input ne "" } {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

# A leg from a driving net at (x0, y0) to a point, with repeaters no more than max_um apart; returns the
# net at the point
proc tree_leg { net x0 y0 x1 y1 master name max_um } {
  set length [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
  set repeaters [expr { max(0, int(ceil($length / $max_um)) - 1) }]
  for { set index 1 } { $index <= $repeaters } { incr index } {
    set fraction [expr { double($index) / ($repeaters + 1) }]
    lassign [tree_buffer $master ${name}_$index [expr { $x0 + $fraction * ($x1 - $x0) }] \
      [expr { $y0 + $fraction * ($y1 - $y0) }] $net] buffer net
  }
  return $net
}

proc build_slice_tree { slice_clocks master column_master } {
  set leg_um 90.0
  # Columns: pins that share an x
  set columns {}
  foreach entry $slice_clocks {
    lassign $entry pin
    lassign [$pin getAvgXY] found x y
    set key [expr { round([ord::dbu_to_microns $x]) }]
    dict lappend columns $key [list $pin $x $y]
  }
  set keys [lsort -integer [dict keys $columns]]
  set points {}
  foreach key $keys {
    set items [dict get $columns $key]
    set x [expr { round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double([llength $items])) }]
    lappend points [list $x $y $items]
  }
  if { [llength $points] != 4 } {
    error "slice clock tree: [llength $points] columns of slice pins, four expected"
  }
  set halves [list [lrange $points 0 1] [lrange $points 2 3]]
  set half_points {}
  foreach half $halves {
    lappend half_points [list [expr { ([lindex $half 0 0] + [lindex $half 1 0]) / 2 }] \
      [expr { ([lindex $half 0 1] + [lindex $half 1 1]) / 2 }]]
  }
  set root_x [expr { ([lindex $half_points 0 0] + [lindex $half_points 1 0]) / 2 }]
  set root_y [expr { ([lindex $half_points 0 1] + [lindex $half_points 1 1]) / 2 }]
  lassign [tree_buffer $master slice_clock_root $root_x $root_y ""] root root_net
  foreach half $halves half_point $half_points side {0 1} {
    lassign $half_point half_x half_y
    set net [tree_leg $root_net $root_x $root_y $half_x $half_y $master slice_clock_h${side}_leg $leg_um]
    lassign [tree_buffer $master slice_clock_h$side $half_x $half_y $net] buffer half_net
    foreach point $half column {0 1} {
      lassign $point x y items
      set net [tree_leg $half_net $half_x $half_y $x $y $master slice_clock_h${side}c${column}_leg $leg_um]
      lassign [tree_buffer $column_master slice_clock_h${side}c$column $x $y $net] buffer column_net
      # Each slice pin takes a buffer of its own beside it: the column buffer that drove both pins across
      # the spine, 52 um each way, read 94.3 ps at SS on a BUFx24 (run cluster-clock-7)
      foreach item $items index {0 1} {
        lassign $item pin pin_x pin_y
        lassign [tree_buffer $column_master slice_clock_h${side}c${column}p$index $pin_x $pin_y $column_net] \
          buffer pin_net
        $pin disconnect
        $pin connect $pin_net
      }
    }
  }
  return $root
}

proc slice_pins_arrival { slice_clocks } {
  set values [lmap entry $slice_clocks { pin_arrival [[lindex $entry 0] getInst] [[[lindex $entry 0] getMTerm] getName] }]
  return [list [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

set slice_root [build_slice_tree $slice_clocks $slice_master_cell [[ord::get_db] findMaster $slice_column_buffer]]
set slice_root_pin [$slice_root findITerm A]

# The tree's own delay, timed from the trunk tap nearest its root
lassign [$slice_root_pin getAvgXY] found root_x root_y
set nearest ""
foreach tap $taps {
  lassign $tap net arrival x y
  set distance [expr { abs($x - $root_x) + abs($y - $root_y) }]
  if { $nearest eq "" || $distance < [lindex $nearest 0] } {
    set nearest [list $distance $net]
  }
}
$slice_root_pin connect [lindex $nearest 1]
time_clock_tree
lassign [slice_pins_arrival $slice_clocks] pins_mean pins_min pins_max
set tree_ps [expr { $pins_mean - [pin_arrival $slice_root A] }]
puts [format "Clock: slice tree %.1f ps from its root, pins from %.1f to %.1f ps" $tree_ps $pins_min $pins_max]
$slice_root_pin disconnect

# Slice chain on the trunk
# Where no tap is early enough for the slices, the chain is hung as early as the trunk allows, and the
# registers are delayed only once the gates are moved and the slews fixed. Those steps raise the registers'
# mean by about 77 ps, so the two stages that a shortfall of 19.1 ps had put ahead of every register here
# were no longer needed by the end of the stage (run cluster-clock-9).
set shortfall [expr { max(0.0, [earliest_arrival $taps $root_x $root_y] + $tree_ps - $slice_target) }]
puts [format "Clock: mean late arrival %.1f ps at SS, slice pins at %.1f ps, %.1f ps short from the trunk" \
  $mean_ps $slice_target $shortfall]
if { $shortfall > 0 } {
  set shortfall [expr { $shortfall + 1.0 }]
}
set hung [list [hang_on_tap [list $slice_root_pin] [expr { $slice_target + $shortfall - $tree_ps }] $taps \
  $slice_master_cell slice_clock_chain]]
set hung [adjust_chains $hung $slice_clock_window_ps $slice_master_cell]
lassign [slice_pins_arrival $slice_clocks] pins_mean pins_min pins_max
puts [format "Clock: slice pins from %.1f to %.1f ps, mean %.1f against a target of %.1f ps" \
  $pins_min $pins_max $pins_mean $slice_target]

# Clock gates at their leaves
# A gate near the root samples its enable a whole tree's insertion ahead of the registers that launch it,
# about 400 ps at SS. A gate whose enable has less than the margin below, or that drives registers itself,
# is copied onto every leaf below it in the place of the leaf's buffer, so its enable is due with the
# registers' own clock and each copy drives at most eight loads of a leaf. The buffers above the leaves
# then run ungated.
# The root gates of mvr_clock_gate keep their place, since the idle limit needs them there.
set gate_slack_margin_ps 100
set gate_leaf_size 8
set leaf_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gate_buffer_master [[ord::get_db] findMaster $slice_clock_buffer]

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets below a gate's output where the first sink other than a buffer hangs
proc gate_leaves { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set below {}
    set sinks 0
    foreach inst [net_loads $net] {
      if { [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL" } {
        lappend below [[$inst findITerm Y] getNet]
      } elseif { ![is_buffer $inst] } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    } else {
      lappend nets {*}$below
    }
  }
  return $leaves
}

proc leaf_gate { gate name clock x y output } {
  global leaf_gate_master
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block $leaf_gate_master $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm CLK] connect $clock
  [$copy findITerm GCLK] connect $output
  return $copy
}

proc move_gate_to_leaves { gate } {
  global gate_leaf_size gate_buffer_master
  set block [ord::get_db_block]
  set name [$gate getName]
  set clock [[$gate findITerm CLK] getNet]
  set output [[$gate findITerm GCLK] getNet]
  set copies 0
  foreach leaf [gate_leaves $output] {
    set driver [net_driver $leaf]
    if { $driver ne $gate } {
      # The leaf's loads are split by location into groups, each behind a copy of the gate, and the leaf's
      # buffer stays to drive the copies, so the net above keeps the one load that the builder sized it
      # for. One ICGx4 in the place of a 20-sink leaf drove up to 100 um of wire at 130 to 156 ps of slew
      # at TT (run cluster-clock-3). The builder's dummy loads balanced the leaf's buffer and go with it:
      # left in a copy's group, legalized 80 um away, they held copies at 85 to 107 ps at SS (run
      # cluster-clock-7).
      set items {}
      foreach iterm [$leaf getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_buffer $inst] && [[$inst findITerm Y] getNet] eq "NULL" } {
          odb::dbInst_destroy $inst
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
      }
      foreach group [cluster_pins $items $gate_leaf_size] {
        set pins [lmap item $group { lindex $item 0 }]
        lassign [sinks_centre $pins] x y
        set net [odb::dbNet_create $block ${name}_leaf_$copies]
        $net setSigType CLOCK
        foreach pin $pins {
          $pin disconnect
          $pin connect $net
        }
        leaf_gate $gate ${name}_leaf_${copies}_gate $leaf $x $y $net
        incr copies
      }
      continue
    }
    # Registers on the gate's own net, in groups of a leaf's size, each group behind a copy beside it. The
    # copies hang on a buffer in the gate's place, so that the net above carries one load as before.
    set items {}
    foreach iterm [$leaf getITerms] {
      if { [$iterm isInputSignal] && ![is_buffer [$iterm getInst]] } {
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
      }
    }
    lassign [$gate getLocation] x y
    set copies_buffer [odb::dbInst_create $block $gate_buffer_master ${name}_copies_buf]
    $copies_buffer setLocation $x $y
    $copies_buffer setPlacementStatus PLACED
    set copies_net [odb::dbNet_create $block ${name}_copies]
    $copies_net setSigType CLOCK
    [$copies_buffer findITerm A] connect $clock
    [$copies_buffer findITerm Y] connect $copies_net
    foreach group [cluster_pins $items $gate_leaf_size] {
      set pins [lmap item $group { lindex $item 0 }]
      lassign [sinks_centre $pins] x y
      set net [odb::dbNet_create $block ${name}_leaf_$copies]
      $net setSigType CLOCK
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      leaf_gate $gate ${name}_leaf_${copies}_gate $copies_net $x $y $net
      incr copies
    }
  }
  # The gate's own place takes a buffer for what is left on its net
  lassign [$gate getLocation] x y
  odb::dbInst_destroy $gate
  if { [llength [net_loads $output]] > 0 } {
    set buffer [odb::dbInst_create $block $gate_buffer_master ${name}_ungated]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $output
  } else {
    odb::dbNet_destroy $output
  }
  return $copies
}

set moved {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [string match *u_gate* [$inst getName]] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] eq "NULL" } {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  set direct 0
  foreach load [net_loads [[$inst findITerm GCLK] getNet]] {
    if { ![is_buffer $load] } {
      incr direct
    }
  }
  if { $slack < $gate_slack_margin_ps || $direct > 0 } {
    lappend moved [list $inst $slack $direct]
  }
}
set copies 0
foreach entry $moved {
  lassign $entry inst slack direct
  set name [$inst getName]
  set count [move_gate_to_leaves $inst]
  incr copies $count
  puts [format "Clock: gate %s, enable slack %.1f ps, %d registers on its own net, %d copies at its leaves" \
    $name $slack $direct $count]
}
puts "Clock: [llength $moved] gates moved to their leaves as $copies copies"
time_clock_tree
fix_clock_slews $clock_slew_limit_ss

# The gate copies and the stronger drivers move the branches under the builder's delay chains, which
# left the gated leaves 380 ps ahead of the ungated register tree at SS (run cluster-clock-6), so the
# chains are trimmed to the median again
trim_builder_chains

# Registers delayed behind the trunk
# The slice chain is set again on the register tree as the gates and slews left it. Only where the chain at
# its shortest still clocks the slices late is the register tree delayed, by stages at the end of the trunk.
time_clock_tree
for { set round 0 } { $round < 2 } { incr round } {
  if { [retune_slice_chain $slice_clock_window_ps] == 0 } {
    break
  }
  time_clock_tree
}
set late [slice_clock_error]
if { $late > $slice_clock_window_ps && [$block findInst slice_clock_chain_2_buf] eq "NULL" } {
  lassign [lindex $hung 0] pins target net x y name chain
  set tree_ps [expr { [lindex [slice_pins_arrival $slice_clocks] 0] - [pin_arrival $slice_root A] }]
  remove_chain $chain $pins
  set stages [expr { int(ceil(($late + 20.0) / 25.0)) }]
  set trunk_end [delay_registers $root_net $stages $delay_master]
  puts [format "Clock: slices %.1f ps late at their shortest chain, %d stages ahead of the registers at %s" \
    $late $stages [$trunk_end getName]]
  time_clock_tree
  set taps [ungated_taps $root_net]
  set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
  set target [expr { max($mean_ps - ($slice_clock_lead_ps * 1.05) - $tree_ps,
                         [earliest_arrival $taps $root_x $root_y] + 1.0) }]
  set hung [list [hang_on_tap [list $slice_root_pin] $target $taps $slice_master_cell slice_clock_chain]]
  set hung [adjust_chains $hung $slice_clock_window_ps $slice_master_cell]
} else {
  puts "Clock: no register delay stages"
}

# Port groups to the mean
# Each group's root buffer is hung through a chain of delay stages on the latest free tap of its own branch,
# the ungated tree or the tree below the crossbar gate, so that the group's mean lands on the mean of all
# registers at SS. Eight chains from the gate's own output moved one another's arrival by up to 60 ps as
# each was rebuilt. The groups' trees have the builder's own buffers and wires,
# so they scale over the corners as the rest of the tree does.
time_clock_tree
set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
set port_taps [ungated_taps $root_net 1]
set crossbar_taps [ungated_taps $crossbar_clock 1]
set hung {}
dict for {group pins} $port_groups {
  set root_pin [[$block findInst port_group_${group}_buf] findITerm A]
  set tree_ps [expr { [sinks_arrival $pins] - [pin_arrival [$root_pin getInst] A] }]
  set target [expr { $mean_ps - $tree_ps }]
  puts [format "Clock: port group %s %+.1f ps from the mean late arrival %.1f ps at SS, its tree %.1f ps" $group \
    [expr { [sinks_arrival $pins] - $mean_ps }] $mean_ps $tree_ps]
  set taps [expr { [string match *_crossbar_* $group] ? $crossbar_taps : $port_taps }]
  lappend hung [hang_on_tap [list $root_pin] $target $taps $delay_master port_group_${group}_chain 1]
}
set hung [adjust_chains $hung $port_group_window_ps $delay_master]

# The chains move the mean of all, so the targets are taken again once
set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
set retargeted {}
foreach entry $hung group [dict keys $port_groups] {
  lset entry 1 [expr { [lindex $entry 1] + $mean_ps - [sinks_arrival [dict get $port_groups $group]] }]
  lappend retargeted $entry
}
set hung [adjust_chains $retargeted $port_group_window_ps $delay_master]
set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
dict for {group pins} $port_groups {
  puts [format "Clock: port group %s %+.1f ps from the mean late arrival %.1f ps at SS" $group \
    [expr { [sinks_arrival $pins] - $mean_ps }] $mean_ps]
}

# Port groups at SS and FF together
# Set at SS alone, the west groups came out 36 to 55 ps early at FF (run cluster-clock-3): their path from
# the west pin is nearly all cells, which speed up more from SS to FF than the wires in the mean's paths.
# Each chain therefore takes the stage count that makes the larger of its errors at SS and FF least, in
# sign-off's own measure of the mean.
proc group_errors { port_groups } {
  lassign [::clock_arrival::measure clk_geo] name latencies means
  set errors {}
  dict for {group pins} $port_groups {
    set totals {SS 0.0 FF 0.0}
    foreach pin $pins {
      set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      if { ![dict exists $latencies $sta_pin] } {
        error "port group $group: no clock latency at [get_full_name $sta_pin]"
      }
      foreach corner {SS FF} {
        dict set totals $corner [expr { [dict get $totals $corner] + [dict get $latencies $sta_pin $corner] }]
      }
    }
    set values {}
    foreach corner {SS FF} {
      lappend values [expr { 1e12 * ([dict get $totals $corner] / [llength $pins] - [dict get $means $corner]) }]
    }
    dict set errors $group $values
  }
  return $errors
}

proc balance_port_groups { hung port_groups } {
  global delay_master
  set frozen {}
  for { set round 0 } { $round < 3 } { incr round } {
    set errors [group_errors $port_groups]
    set ratio_ff [expr { [mean_clock_arrival clk_geo FF] / [mean_clock_arrival clk_geo SS] }]
    set changed 0
    set previous {}
    set balanced {}
    foreach entry $hung group [dict keys $port_groups] {
      lassign $entry pins target net x y name chain
      lassign [dict get $errors $group] error_ss error_ff
      set stages [llength $chain]
      set stage_ss [expr { ([pin_arrival [lindex $chain end] Y] - [pin_arrival [lindex $chain 0] A]) / $stages / 1.05 }]
      set stage_ff [expr { $stage_ss * $ratio_ff }]
      set best 0
      set error [expr { max(abs($error_ss), abs($error_ff)) }]
      set best_error $error
      for { set change [expr { 1 - $stages }] } { $change <= 4 && ![dict exists $frozen $group] } { incr change } {
        set worst [expr { max(abs($error_ss + $change * $stage_ss), abs($error_ff + $change * $stage_ff)) }]
        if { $worst < $best_error - 2.0 } {
          set best $change
          set best_error $worst
        }
      }
      puts [format "Clock: %s, %d registers, %+.1f ps from the mean at SS and %+.1f at FF, %d stages %+d" $name \
        [llength [dict get $port_groups $group]] $error_ss $error_ff $stages $best]
      if { $best != 0 } {
        dict set previous $group [list $stages $error]
        remove_chain $chain $pins
        set chain [build_chain $net $x $y $pins [expr { $stages + $best }] $delay_master $name]
        incr changed
      }
      lappend balanced [list $pins $target $net $x $y $name $chain]
    }
    set hung $balanced
    time_clock_tree

    # Changes that left their group further from the mean go back
    # The stages of a chain are its repeaters too, so on a long way to its group a chain with fewer stages
    # can be later: west_0 went from +20.0 to +47.2 ps at SS one stage shorter and on to +109 at one stage
    # (run cluster-clock-12).
    if { [dict size $previous] > 0 } {
      set errors [group_errors $port_groups]
      set restored {}
      set reverted 0
      foreach entry $hung group [dict keys $port_groups] {
        lassign $entry pins target net x y name chain
        if { [dict exists $previous $group] } {
          lassign [dict get $previous $group] stages error
          lassign [dict get $errors $group] error_ss error_ff
          if { max(abs($error_ss), abs($error_ff)) > $error } {
            puts [format "Clock: %s back to %d stages from %+.1f ps at SS and %+.1f at FF" $name $stages \
              $error_ss $error_ff]
            remove_chain $chain $pins
            set chain [build_chain $net $x $y $pins $stages $delay_master $name]
            dict set frozen $group 1
            incr reverted
          }
        }
        lappend restored [list $pins $target $net $x $y $name $chain]
      }
      set hung $restored
      if { $reverted > 0 } {
        time_clock_tree
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  return $hung
}
set hung [balance_port_groups $hung $port_groups]

# Crossbar gate's enable flop
# The builder took u_xbar.gate_enable as one more ungated register and clustered it with distant ones, 240 ps
# after the mean through a slow leaf (run cluster-clock-2), so it gets a chain of its own to the mean. On the
# gate's own clock net it stood 645 ps ahead of the mean at SS, since the gate heads a tree of its own, and
# the logic into the flop then missed setup by 310 ps.
set enable_flops {}
foreach inst [$block getInsts] {
  if { [string match $crossbar_enable_pattern [$inst getName]] && [is_register [[$inst getMaster] getName]] } {
    lappend enable_flops $inst
  }
}
if { [llength $enable_flops] != 1 } {
  error "[llength $enable_flops] registers match $crossbar_enable_pattern, one expected"
}
set enable_clock [[lindex $enable_flops 0] findITerm CLK]
set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
set enable_chain [hang_on_tap [list $enable_clock] $mean_ps [ungated_taps $root_net 1] $delay_master \
  crossbar_enable_chain 1]
set enable_chain [lindex [adjust_chains [list $enable_chain] $port_group_window_ps $delay_master] 0]

fix_clock_slews $clock_slew_limit_ss

# Port groups balanced again
# The second slew step moves the groups once more. It split the four stages of west_1's chain, which had
# stood -14.2 ps from the mean at SS, and left that group 42 to 47 ps late (run cluster-clock-9). Stages
# that the balance rebuilds have their slews checked again.
set hung [balance_port_groups $hung $port_groups]
fix_clock_slews $clock_slew_limit_ss

# The port registers' stages load the trunk under the slice chain, which left the slices 50 ps late;
# the chain is set again on the finished tree
for { set round 0 } { $round < 2 } { incr round } {
  time_clock_tree
  if { [retune_slice_chain $slice_clock_window_ps] == 0 } {
    break
  }
}
time_clock_tree
slice_clock_error

# Port registers against the mean
set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
set values {}
foreach name $port_registers {
  lappend values [list [pin_arrival [$block findInst $name] CLK] $name]
}
set values [lsort -real -index 0 $values]
puts [format "Clock: port registers from %+.1f (%s) to %+.1f ps (%s) of the mean late arrival %.1f ps at SS" \
  [expr { [lindex $values 0 0] - $mean_ps }] [lindex $values 0 1] [expr { [lindex $values end 0] - $mean_ps }] \
  [lindex $values end 1] $mean_ps]

# Test controls as trees again
# Each gate copy takes its test enable from its gate's net, so the tree leaf that had driven one gate
# drove every copy across the die: their SE pins read up to 391.5 ps of slew at SS against 320 (run
# cluster-signoff-6). The trees are built again by location over all their pins.
foreach port [list $scan_enable_port $test_mode_port] {
  buffer_fanout_tree $port BUFx12f_ASAP7_75t_R 16
}

# Each tree buffer stands at its group's centre, and four of them stood under M5 pairs, where the router
# left six markers on M3 between their 16-load nets and the straps' via stacks (run cluster-route-5). A
# buffer that overlaps a strap, or comes within 0.1 um of one, moves to the nearer side of the pair.
set strap_spans [strap_spans 0.1]

# Test control tree buffers off the straps
# Each buffer is held FIRM on a free site clear of the straps through both legalizations, since rounding
# alone let the legalizer put 36 of 1,092 back on a strap or its margin (run cluster-clock-10).
collect_row_spans
set firm_cells {}
set moved_buffers 0
foreach port [list $scan_enable_port $test_mode_port] {
  foreach inst [$block getInsts] {
    if { ![string match ${port}_tree_*_buf [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [span_hit $strap_spans $x [expr { $x + [[$inst getMaster] getWidth] }]] } {
      incr moved_buffers
    }
    if { ![place_firm $inst $x $y $strap_spans] } {
      error "tree buffer [$inst getName] found no place clear of the straps"
    }
    lappend firm_cells [list [$inst getName] $strap_spans]
  }
}
puts "Clock: $moved_buffers test control tree buffers moved off the straps"

stitch_scan_chains_by_leaf $scan_in_ports 5.0
detailed_placement

# Clock driver clumps spread
# Clock drivers within 3 um of a BUFx16f or larger one are held FIRM on a grid of 5.4 um (the M5 strap
# pitch) by 1.08 um (two VDD rails) around their centre, because four gated roots stacked at one sink centre
# drew 190 uA at TT (run cluster-clock-11) through two M1 and M2 rails and read 11.97 mV of VDD drop at peak,
# against 3 to 6 mV a few um away (run cluster-signoff-8).

# Clumps as lists of {inst size x y}, centres in dbu
proc clock_clumps { reach_um } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set drivers {}
  foreach inst [$block getInsts] {
    set size [clock_driver_size $inst]
    if { $size >= 12 } {
      set box [$inst getBBox]
      lappend drivers [list $inst $size [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set drivers [lsort -integer -decreasing -index 1 $drivers]
  set taken {}
  set clumps {}
  foreach seed $drivers {
    lassign $seed seed_inst seed_size seed_x seed_y
    if { $seed_size < 16 || [dict exists $taken $seed_inst] } {
      continue
    }
    set members {}
    foreach driver $drivers {
      lassign $driver inst size x y
      if { ![dict exists $taken $inst] && abs($x - $seed_x) <= $reach && abs($y - $seed_y) <= $reach } {
        lappend members $driver
      }
    }
    if { [llength $members] < 2 } {
      continue
    }
    foreach member $members {
      dict set taken [lindex $member 0] 1
    }
    lappend clumps $members
  }
  return $clumps
}

set clump_step_x [ord::microns_to_dbu 5.4]
set clump_step_y [ord::microns_to_dbu 1.08]
set clumps [clock_clumps 3.0]
set spread 0
set spread_drivers {}
set core [$block getCoreArea]
foreach members $clumps {
  set centre_x [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] }]
  set centre_y [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]] / [llength $members] }]
  set columns [expr { int(ceil(sqrt([llength $members]))) }]
  set rows [expr { int(ceil(double([llength $members]) / $columns)) }]

  # A clump at the core's edge keeps its grid inside the core. With half of its grid beyond the west edge,
  # the 23 drivers of a clump at x = 3.3 um took whatever sites were free, and port group west_0 then stood
  # 72 to 185 ps late at SS whatever its chain (run cluster-clock-12).
  set half_x [expr { round(($columns - 1) / 2.0 * $clump_step_x) + [ord::microns_to_dbu 2.0] }]
  set half_y [expr { round(($rows - 1) / 2.0 * $clump_step_y) + [ord::microns_to_dbu 1.08] }]
  set centre_x [expr { min(max($centre_x, [$core xMin] + $half_x), [$core xMax] - $half_x) }]
  set centre_y [expr { min(max($centre_y, [$core yMin] + $half_y), [$core yMax] - $half_y) }]
  # Grid rows by y and columns by x, so that each driver moves the least
  set ordered {}
  set by_y [lsort -integer -index 3 $members]
  for { set first 0 } { $first < [llength $by_y] } { incr first $columns } {
    lappend ordered {*}[lsort -integer -index 2 [lrange $by_y $first [expr { $first + $columns - 1 }]]]
  }
  set index 0
  set names {}
  foreach member $ordered {
    set inst [lindex $member 0]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr { $centre_x - $width / 2 + round(($index % $columns - ($columns - 1) / 2.0) * $clump_step_x) }]
    set y [expr { $centre_y - $height / 2 + round(($index / $columns - ($rows - 1) / 2.0) * $clump_step_y) }]
    incr index
    if { ![place_firm $inst $x $y] } {
      puts "Clock: no free site for [$inst getName] in its clump, left in place"
      continue
    }
    lappend firm_cells [list [$inst getName] {}]
    lappend names [$inst getName]
    lappend spread_drivers [$inst getName]
    incr spread
  }
  puts [format "Clock: clump at (%.1f, %.1f) um spread: %s" [ord::dbu_to_microns $centre_x] \
    [ord::dbu_to_microns $centre_y] [join $names {, }]]
}
puts "Clock: $spread clock drivers in [llength $clumps] clumps spread"

# Slews after the spread
# Spread up to 31 um from the loads that they were built for, 27 more clock nets read 50 to 63 ps at SS
# in a trial (run cluster-clock-11), so their drivers are resized or split again, and the held cells take
# fresh sites since a stronger driver is wider.
fix_clock_slews $clock_slew_limit_ss
hold_firm_cells $firm_cells
detailed_placement

# Leaves of a tree on one stage count
# A split in the slew step puts a stage ahead of the registers of one leaf. The builder stood the 13 leaf
# buffers of the bc_west registers' gate (_29943_) 30 to 50 um east of their registers, nine of the leaves
# were split and four were not, and the 80 registers of those four, bc_west_last among them, were clocked
# 40 ps ahead of the other 177 at SS, bc_west_last at -73.9 ps from the mean (run cluster-route-8). Where
# most of a tree's registers stand behind a split, its other leaves are split too.
proc match_leaf_stages { } {
  set block [ord::get_db_block]
  set trees {}
  foreach net [$block getNets] {
    if { ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] || [string match *_split_* $tree] } {
      continue
    }
    set direct 0
    set behind 0
    foreach load [net_loads $net] {
      if { [string match [$net getName]_split_*_buf [$load getName]] } {
        incr behind [llength [registers_below [[$load findITerm Y] getNet]]]
      } elseif { [is_register [[$load getMaster] getName]] } {
        incr direct
      }
    }
    dict lappend trees $tree [list $net $direct $behind]
  }
  set added 0
  dict for {tree leaves} $trees {
    set direct [tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 1 }]]
    set behind [tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 2 }]]
    if { $behind <= $direct } {
      continue
    }
    foreach leaf $leaves {
      lassign $leaf net registers
      if { $registers == 0 } {
        continue
      }
      set buffers [split_clock_net $net]
      puts "Clock: leaf [$net getName] with $registers registers split into $buffers, $behind of $tree's [expr { $direct + $behind }] registers stand behind a split"
      incr added $buffers
    }
  }
  return $added
}

# Port registers off the groups
# Port registers behind a clock gate stay on the gate's own tree, and those on some gate copies' leaves stood
# up to 67 ps ahead of the mean at SS (u_xbar.g_slice[7].u_vertex.place[3][68], run cluster-route-8). The
# port registers of a leaf that stand more than a stage early are moved behind delay stages of their own on
# that leaf, as many as bring the earliest nearest the mean at SS and FF, at about 20 ps a stage at SS. The
# leaf's other registers stay where they are. Returns the stages added.
proc delay_early_leaves { registers } {
  global delay_master
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk_geo] clock latencies means
  set ratio_ff [expr { [dict get $means FF] / [dict get $means SS] }]
  set leaves {}
  foreach name $registers {
    set pin [get_pins $name/CLK]
    set offsets [lmap corner {SS FF} { expr { 1e12 * ([dict get $latencies $pin $corner] - [dict get $means $corner]) } }]
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend leaves [$iterm getNet] [list $iterm {*}$offsets]
  }
  set stage_ss 20.0
  set stage_ff [expr { $stage_ss * $ratio_ff }]
  set added 0
  dict for {net entries} $leaves {
    set error_ss [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
    set error_ff [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 2 }]]
    set stages 0
    set best [expr { max(abs($error_ss), abs($error_ff)) }]
    for { set count 1 } { $count <= 6 } { incr count } {
      set worst [expr { max(abs($error_ss + $count * $stage_ss), abs($error_ff + $count * $stage_ff)) }]
      if { $worst < $best - $stage_ss / 2 } {
        set stages $count
        set best $worst
      }
    }
    if { $stages == 0 } {
      continue
    }
    set pins [lmap entry $entries { lindex $entry 0 }]
    lassign [sinks_centre $pins] x y
    foreach pin $pins {
      $pin disconnect
    }
    set source $net
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set index 0
      while { [$block findNet [$net getName]_port_delay_$index] ne "NULL" } {
        incr index
      }
      set buffer [odb::dbInst_create $block $delay_master [$net getName]_port_delay_${index}_buf]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block [$net getName]_port_delay_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      set source $output
    }
    foreach pin $pins {
      $pin connect $source
    }
    puts [format "Clock: %s, %d port registers from %+.1f ps at SS and %+.1f at FF, %d delay stages of their own" \
      [$net getName] [llength $pins] $error_ss $error_ff $stages]
    incr added $stages
  }
  return $added
}

# Late port registers to an earlier leaf
# A port register that the slew step put two splits below its leaf stands a stage or two after the rest of
# its group: four skid registers of port 2, 60 to 100 um west of their group's leaves, and bc_credit[5]
# stood 50 to 65 ps late at SS (run cluster-clock-13). Each port register more than the given offset from
# the mean, and from its group's mean, moves to the clock net within 40 um, behind the same gate enable or
# none, whose registers stand nearest the mean at SS and FF, or else from below a split to the split's
# input, if that brings it nearer by half a stage. A net takes eight such registers at most, since the
# whole of west_1, late on its chain, once went to one net of west_3. Returns the registers moved.
proc clock_domain { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return port
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [list [[[$driver findITerm ENA] getNet] getName] [[[$driver findITerm SE] getNet] getName]]
    }
    if { ![string match BUF* $master] } {
      return [list other [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc advance_late_registers { registers groups offset_ps } {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk_geo] clock latencies means
  set offsets {}
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set offsets $inst [lmap corner {SS FF} { expr { 1e12 * ([dict get $corners $corner] - [dict get $means $corner]) } }]
  }
  set reach [ord::microns_to_dbu 40.0]
  set stage_ps 20.0
  set nets {}
  foreach net [$block getNets] {
    if { [string match *_chain_* [$net getName]] } {
      continue
    }
    set loaded {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [dict exists $offsets $inst] } {
        lappend loaded $inst
      }
    }
    if { [llength $loaded] > 0 } {
      lappend nets [list $net $loaded]
    }
  }
  # A group's own offset is its chain's to mend
  set group_offsets {}
  dict for {group pins} $groups {
    set sum_ss 0.0
    set sum_ff 0.0
    foreach pin $pins {
      lassign [dict get $offsets [$pin getInst]] pin_ss pin_ff
      set sum_ss [expr { $sum_ss + $pin_ss }]
      set sum_ff [expr { $sum_ff + $pin_ff }]
    }
    foreach pin $pins {
      dict set group_offsets [[$pin getInst] getName] \
        [list [expr { $sum_ss / [llength $pins] }] [expr { $sum_ff / [llength $pins] }]]
    }
  }
  set moved {}
  set taken {}
  foreach name $registers {
    set inst [$block findInst $name]
    if { ![dict exists $offsets $inst] } {
      continue
    }
    lassign [dict get $offsets $inst] error_ss error_ff
    set error [expr { max(abs($error_ss), abs($error_ff)) }]
    if { $error <= $offset_ps } {
      continue
    }
    if { [dict exists $group_offsets $name] } {
      lassign [dict get $group_offsets $name] group_ss group_ff
      if { max(abs($error_ss - $group_ss), abs($error_ff - $group_ff)) <= $offset_ps } {
        continue
      }
    }
    set pin [$inst findITerm CLK]
    set own [$pin getNet]
    set domain [clock_domain $own]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach entry $nets {
      lassign $entry net loaded
      if { $net eq $own } {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      if { abs($driver_x - $x) + abs($driver_y - $y) > $reach } {
        continue
      }
      set others [lsearch -all -inline -not -exact $loaded $inst]
      if { [llength $others] == 0 || ([dict exists $taken $net] && [dict get $taken $net] >= 8) ||
           [clock_domain $net] ne $domain } {
        continue
      }
      set sum_ss 0.0
      set sum_ff 0.0
      foreach other $others {
        lassign [dict get $offsets $other] other_ss other_ff
        set sum_ss [expr { $sum_ss + $other_ss }]
        set sum_ff [expr { $sum_ff + $other_ff }]
      }
      set worst [expr { max(abs($sum_ss / [llength $others]), abs($sum_ff / [llength $others])) }]
      if { $best eq "" || $worst < [lindex $best 1] } {
        set best [list $net $worst]
      }
    }
    # Failing that, a register below a split moves up to the split's input
    if { $best eq "" || [lindex $best 1] > $error - $stage_ps / 2 } {
      set split ""
      foreach iterm [$own getITerms] {
        if { [$iterm isOutputSignal] && [string match *_split_*_buf [[$iterm getInst] getName]] } {
          set split [$iterm getInst]
        }
      }
      if { $split ne "" } {
        set step_ps [expr { [pin_arrival $split Y] - [pin_arrival $split A] }]
        set worst [expr { max(abs($error_ss - $step_ps), abs($error_ff - $step_ps * [dict get $means FF] / [dict get $means SS])) }]
        if { $worst <= $error - $stage_ps / 2 } {
          set best [list [[$split findITerm A] getNet] $worst]
        }
      }
    }
    if { $best eq "" || [lindex $best 1] > $error - $stage_ps / 2 } {
      puts [format "Clock: %s %+.1f ps at SS and %+.1f at FF, no earlier leaf within 40 um" $name $error_ss $error_ff]
      continue
    }
    lassign $best net worst
    dict incr taken $net
    $pin disconnect
    $pin connect $net
    # A split buffer left with no load goes
    if { [llength [net_loads $own]] == 0 } {
      foreach iterm [$own getITerms] {
        if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set buffer [$iterm getInst]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $own
          break
        }
      }
    }
    puts [format "Clock: %s %+.1f ps at SS and %+.1f at FF, moved to %s, whose registers stand within %.1f ps" \
      $name $error_ss $error_ff [$net getName] $worst]
    lappend moved $name
  }
  return $moved
}

# Clock drivers stacked again
# New and resized clock drivers are legalized beside spread ones as readily as anywhere. Each driver that
# shares a rail with a BUFx16f or larger clock driver less than 3 um away, and is not held itself, goes FIRM
# to the nearest free site with no such neighbour. Returns the drivers moved.
proc unstack_clock_drivers { held reach_um } {
  global row_spans
  set block [ord::get_db_block]
  set movers {}
  foreach pair [rail_neighbours $reach_um] {
    set name [lindex $pair 0]
    if { [lsearch -exact $held $name] < 0 && [lsearch -exact $movers $name] < 0 } {
      lappend movers $name
    }
  }
  if { [llength $movers] == 0 } {
    return {}
  }
  collect_row_spans
  set reach [ord::microns_to_dbu $reach_um]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if { [clock_driver_size $inst] >= 12 && [lsearch -exact $movers [$inst getName]] < 0 } {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      foreach row_y [list [expr { [$box yMin] - $height }] [$box yMin] [expr { [$box yMin] + $height }]] {
        lappend row_spans($row_y) [list [expr { $x - $reach }] [expr { $x + $reach }]]
      }
    }
  }
  set moved {}
  foreach name $movers {
    set inst [$block findInst $name]
    if { [place_firm $inst {*}[$inst getLocation]] } {
      lappend moved $name
    } else {
      puts "Clock: $name found no free site off the rails of its neighbours"
    }
  }
  return $moved
}

# Clock figures of the tree
# Each chain's group in sign-off's measure of the mean at SS and FF, the port registers against the
# specification's limit and the slices against their target. Returns the chains outside their window, the
# port registers beyond the limit and the slices' error.
proc report_clock_balance { chains groups } {
  global port_registers port_group_window_ps port_register_limit_ps
  set errors [group_errors $groups]
  set outside {}
  foreach entry $chains group [dict keys $groups] {
    lassign $entry pins target net x y name chain
    lassign [dict get $errors $group] error_ss error_ff
    puts [format "Clock: %s, %d registers, %+.1f ps from the mean at SS and %+.1f at FF, %d stages" $name \
      [llength [dict get $groups $group]] $error_ss $error_ff [llength $chain]]
    if { max(abs($error_ss), abs($error_ff)) > $port_group_window_ps } {
      lappend outside $name
    }
  }
  lassign [::clock_arrival::measure clk_geo] clock latencies means
  set beyond {}
  foreach corner {SS FF} {
    set values {}
    foreach name $port_registers {
      set pin [get_pins $name/CLK]
      set offset [expr { 1e12 * ([dict get $latencies $pin $corner] - [dict get $means $corner]) }]
      lappend values [list $offset $name]
      if { abs($offset) > $port_register_limit_ps } {
        lappend beyond $name
      }
    }
    set values [lsort -real -index 0 $values]
    puts [format "Clock: port registers at %s from %+.1f (%s) to %+.1f ps (%s) of the mean" $corner \
      {*}[lindex $values 0] {*}[lindex $values end]]
  }
  set beyond [lsort -unique $beyond]
  puts "Clock: [llength $beyond] port registers beyond $port_register_limit_ps ps of the mean [join $beyond {, }]"
  return [list $outside $beyond [slice_clock_error]]
}

# Port registers beyond the limit on a chain of their own
# A move to an earlier leaf can leave a register later still, since the slew step then splits that leaf and
# adds a stage for every register on it. The flags of the crossbar's vertex skids, 70 to 100 um west of
# their group's tree root at the east edge, went from +50.9 to +128.1 ps at SS over two rounds of moves,
# and five stayed beyond the limit (run cluster-clock-14). The registers still beyond the limit after a
# round of moves leave their groups: by location, at most 16 at a time, each set takes a root buffer at its
# centre hung on a chain from a tap of its own branch, the ungated tree or the tree below the crossbar
# gate, as a port group is. Returns {name pins entry} for each new group, its entry as hang_on_tap gives
# it; registers below any other gate are left where they are.
proc hang_stragglers { names } {
  global delay_master port_group_buffer port_group_gap_um root_net crossbar_clock
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_group_buffer]
  set root_domain [clock_domain $root_net]
  set crossbar_domain [clock_domain $crossbar_clock]
  set by_branch {}
  foreach name $names {
    set pin [[$block findInst $name] findITerm CLK]
    set domain [clock_domain [$pin getNet]]
    if { $domain eq $crossbar_domain } {
      set branch crossbar
    } elseif { $domain eq $root_domain } {
      set branch port
    } else {
      puts "Clock: $name beyond the limit below another gate, left on its leaf"
      continue
    }
    lassign [$pin getAvgXY] found x y
    dict lappend by_branch $branch [list $pin $x $y]
  }
  set built {}
  set old_nets {}
  dict for {branch items} $by_branch {
    foreach cluster [cluster_pins $items 16] {
      foreach part [split_at_gaps $cluster $port_group_gap_um] {
        set pins [lmap item $part { lindex $item 0 }]
        set index 0
        while { [$block findInst port_group_straggler_${index}_buf] ne "NULL" } {
          incr index
        }
        set name straggler_$index
        lassign [sinks_centre $pins] x y
        set buffer [odb::dbInst_create $block $master port_group_${name}_buf]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block port_group_$name]
        $net setSigType CLOCK
        # The root buffer hangs on the first register's leaf until its chain is built, so that its tree is timed
        [$buffer findITerm A] connect [[lindex $pins 0] getNet]
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
          lappend old_nets [$pin getNet]
          $pin disconnect
          $pin connect $net
        }
        lappend built [list $name $pins $branch [$buffer findITerm A]]
      }
    }
  }
  if { [llength $built] == 0 } {
    return {}
  }
  time_clock_tree
  set mean_ps [expr { [mean_clock_arrival clk_geo SS] * 1.05 }]
  set taps [dict create port [ungated_taps $root_net 1] crossbar [ungated_taps $crossbar_clock 1]]
  set groups {}
  foreach entry $built {
    lassign $entry name pins branch root_pin
    set tree_ps [expr { [sinks_arrival $pins] - [pin_arrival [$root_pin getInst] A] }]
    puts [format "Clock: port group %s, %d registers beyond the limit on the %s branch, %+.1f ps from the mean at SS" \
      $name [llength $pins] $branch [expr { [sinks_arrival $pins] - $mean_ps }]]
    set hung [hang_on_tap [list $root_pin] [expr { $mean_ps - $tree_ps }] [dict get $taps $branch] $delay_master \
      port_group_${name}_chain 1]
    lappend groups [list $name $pins $hung]
  }
  # Leaves and split buffers left with no load go
  foreach net [lsort -unique $old_nets] {
    while { [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0 } {
      set driver [net_driver $net]
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if { $input eq "NULL" } {
        break
      }
      set net $input
    }
  }
  set hung [adjust_chains [lmap group $groups { lindex $group 2 }] $::port_group_window_ps $delay_master]
  return [lmap group $groups entry $hung { list [lindex $group 0] [lindex $group 1] $entry }]
}

# Tree balanced after the spread
# The spread and its slew step raised the mean of all registers by 32 ps at SS and left 12 of 13 port
# groups outside their window, the slices 12.6 ps early and the enable flop 45.4 ps early at FF, with
# nothing measured after them (run cluster-route-8). The leaves and the builder's chains are set again,
# then in each round the port groups and the enable flop at SS and FF and the slice chain, the slews,
# legalization and the figures, until the figures lie within their windows or a round changes no chain. In
# each round but the last of four, the port registers beyond the limit leave their groups for chains of their
# own.
match_leaf_stages
trim_builder_chains
time_clock_tree
set balance_groups $port_groups
dict set balance_groups enable_flop [list $enable_clock]
set chains [concat $hung [list $enable_chain]]
set grouped {}
dict for {group pins} $balance_groups {
  foreach pin $pins {
    dict set grouped [[$pin getInst] getName] 1
  }
}
set off_groups {}
foreach name $port_registers {
  if { ![dict exists $grouped $name] } {
    lappend off_groups $name
  }
}
set balance_rounds 4
for { set round 0 } { $round < $balance_rounds } { incr round } {
  set stages [lmap entry $chains { llength [lindex $entry 6] }]
  set leaf_stages [delay_early_leaves $off_groups]
  if { $leaf_stages > 0 } {
    time_clock_tree
  }
  set chains [balance_port_groups $chains $balance_groups]
  set slice_stages [retune_slice_chain $slice_clock_window_ps]
  if { $slice_stages != 0 } {
    time_clock_tree
  }
  set advanced [llength [advance_late_registers $port_registers $balance_groups 30.0]]
  if { $advanced > 0 } {
    time_clock_tree
  }
  fix_clock_slews $clock_slew_limit_ss
  hold_firm_cells $firm_cells
  detailed_placement
  set moved [unstack_clock_drivers [lmap entry $firm_cells { lindex $entry 0 }] 3.0]
  if { [llength $moved] > 0 } {
    detailed_placement
    foreach name $moved {
      lappend firm_cells [list $name {}]
    }
  }
  puts "Clock: balance round $round, [llength $moved] clock drivers moved off a stack"
  time_clock_tree
  lassign [report_clock_balance $chains $balance_groups] outside beyond slice_error
  if { [llength $outside] == 0 && [llength $beyond] == 0 && abs($slice_error) <= $slice_clock_window_ps } {
    break
  }
  # After a round of moves, the registers still beyond the limit leave their groups for chains of their own,
  # which the next round balances with the rest. A group keeps at least one register.
  if { [llength $beyond] > 0 && $round < $balance_rounds - 1 } {
    set leaving {}
    set leaving_pins {}
    foreach name $beyond {
      set pin [[$block findInst $name] findITerm CLK]
      set keep 1
      dict for {group pins} $balance_groups {
        if { [lsearch -exact $pins $pin] < 0 } {
          continue
        }
        set left 0
        foreach member $pins {
          if { $member ne $pin && [lsearch -exact $leaving_pins $member] < 0 } {
            incr left
          }
        }
        if { $left == 0 } {
          set keep 0
        }
      }
      if { $keep } {
        lappend leaving $name
        lappend leaving_pins $pin
      }
    }
    set stragglers [hang_stragglers $leaving]
    foreach straggler $stragglers {
      lassign $straggler name pins entry
      dict for {group members} $balance_groups {
        foreach pin $pins {
          set members [lsearch -all -inline -not -exact $members $pin]
        }
        dict set balance_groups $group $members
      }
      dict set balance_groups $name $pins
      lappend chains $entry
      foreach pin $pins {
        set off_groups [lsearch -all -inline -not -exact $off_groups [[$pin getInst] getName]]
      }
    }
    if { [llength $stragglers] > 0 } {
      continue
    }
  }
  if { $stages eq [lmap entry $chains { llength [lindex $entry 6] }] && $slice_stages == 0 && $leaf_stages == 0 &&
       $advanced == 0 } {
    puts "Clock: balance round $round changed no chain"
    break
  }
}
foreach name $outside {
  puts "Clock: $name left outside its $port_group_window_ps ps window"
}
if { abs($slice_error) > $slice_clock_window_ps } {
  puts [format "Clock: slice pins left %+.1f ps from their target, outside the %d ps window" $slice_error \
    $slice_clock_window_ps]
}

report_rail_stacks Clock $spread_drivers
puts "Clock: tree placed"

# Port budgets from the built tree
time_clock_tree
puts "Clock: tree timed"
report_corner_slack $reports/cts_before_repair.rpt $corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/cts_before_repair_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports/cts_before_repair_hold.rpt
write_db $out/cts_tree.odb

# A port register beyond the limit fails sign-off whatever the repair does, so the stage stops here with the
# tree's database written. Groups, the enable flop and the slices outside their windows go on to repair,
# which times them as they stand: a chain stage, about 27 ps at SS for the groups and 32 ps for the slices,
# is coarser than those windows and than the gap between a group's errors at SS and FF.
if { [llength $beyond] > 0 } {
  error [format "clock tree: %d port registers beyond %.1f ps of the mean" [llength $beyond] $port_register_limit_ps]
}

# Repair at both corners
# Setup repair works on the worst paths of each endpoint group only (-repair_tns 20): with every violating
# endpoint it ran for over 15 minutes on 750 endpoints without a pass, and routing repairs again.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 20
repair_timing -hold -hold_margin $hold_margin_ps

# Spread drivers and test control buffers held
# They leave the stage FIRM, and the routing stage holds them through its own legalizations.
hold_firm_cells $firm_cells
detailed_placement
set moved [unstack_clock_drivers [lmap entry $firm_cells { lindex $entry 0 }] 3.0]
if { [llength $moved] > 0 } {
  detailed_placement
}
puts "Clock: [llength $moved] clock drivers moved off a stack after the repair"
set over_straps 0
foreach port [list $scan_enable_port $test_mode_port] {
  foreach inst [$block getInsts] {
    if { [string match ${port}_tree_*_buf [$inst getName]] &&
         [span_hit $strap_spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]] } {
      incr over_straps
    }
  }
}
puts "Clock: $over_straps test control tree buffers on a strap or its margin after the repair"
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack $reports/cts_slack.rpt $corners
report_timing_summary $reports/cts_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/cts_hold.rpt
report_clock_skew -setup -digits 1 > $reports/cts_clock.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_clock.rpt
report_clock_latency -digits 1 >> $reports/cts_clock.rpt
report_utilization $reports/cts_utilization.rpt
report_vt_mix $reports/cts_vt.rpt

# Clock figures after the repair
report_clock_balance $chains $balance_groups
report_rail_stacks Clock $spread_drivers

set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "Clock: $hold_buffers hold buffers"
write_db $out/cts.odb
