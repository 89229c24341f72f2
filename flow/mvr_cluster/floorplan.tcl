# mvr_cluster floorplan stage: outline, slices, rows, taps, pins, power grid and scan flops

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/mvr_cluster/views.tcl

read_cluster_physical_views
read_cluster_timing_views SS
read_verilog $out/synth.v
link_design $design
insert_scan_flops $scan_enable_port

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Slices by index
set slice_names {}
foreach inst [instances_of $slice_master] {
  lappend slice_names [$inst getName]
}
set slice_names [lsort -dictionary $slice_names]
set slice_count [llength $slice_names]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
puts [format "Floorplan: %d slices of %.2f x %.2f um" $slice_count $slice_width $slice_height]

# Wires along the spine
# Every net that reaches a slice runs east-west in the spine: each slice's own signals once per slice, and the
# broadcast once per half, each half's copy reaching only its own four slices. A cut through the spine crosses
# every slice's own nets, which run to the distributor at the west end or the crossbar at the east end, and
# the broadcast copy of its own half, so the larger copy bounds every cut.
set slice_nets [dict create]
set index 0
foreach name $slice_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" &&
         [[$iterm getMTerm] getName] ne $clock_port } {
      dict lappend slice_nets [$net getName] $index
    }
  }
  incr index
}
set own_nets 0
set shared_nets [dict create west 0 east 0]
dict for {net slices} $slice_nets {
  if { [llength $slices] == 1 } {
    incr own_nets
  } else {
    dict incr shared_nets [expr { [lindex $slices 0] < [llength $slice_names] / 2 ? "west" : "east" }]
  }
}
set spine_wires [expr { $own_nets + max([dict get $shared_nets west], [dict get $shared_nets east]) }]

# Spine height from the wires
# Only 30% of the bus layers' tracks are counted on. The spine's own logic, the turns down to the slice pins
# and the supply vias to the top's cells take the rest.
set bus_layers {M2 M4 M6}
set bus_track_share 0.30
set tracks_per_um 0.0
foreach layer $bus_layers {
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
  set tracks_per_um [expr { $tracks_per_um + 1.0 / $pitch }]
  puts [format "Floorplan: %s track pitch %.3f um" $layer $pitch]
}
set spine_for_wires [expr { $spine_wires / ($tracks_per_um * $bus_track_share) }]
puts [format "Floorplan: %d spine wires over %.1f tracks/um at %.0f%% usable need %.1f um of spine" \
  $spine_wires $tracks_per_um [expr { 100 * $bus_track_share }] $spine_for_wires]

# Outline, a 2:1 rectangle
# Slice origins sit on a 1.728 um grid, the least common multiple of the site width and the M1, M3, M5 and M7
# pitches, so every slice pin lands on a track of the top. Channels are 10 um or the next step of that grid,
# and the outer slices keep at least one step to the west and east edges.
set slice_grid 1.728
set channel 10.0
set edge_margin $slice_grid
set columns [expr { ($slice_count + 1) / 2 }]
set column_pitch [expr { ceil(($slice_width + $channel) / $slice_grid) * $slice_grid }]
set row_width [expr { ($columns - 1) * $column_pitch + $slice_width }]
set die_height [expr { max(2 * $slice_height + $spine_for_wires, ($row_width + 2 * $edge_margin) / 2) }]
set die_height [expr { ceil($die_height / (2 * $row_height)) * 2 * $row_height }]
set die_width [expr { 2 * $die_height }]
set spine_low $slice_height
set spine_high [expr { floor(($die_height - $slice_height) / $row_height) * $row_height }]
puts [format "Floorplan: die %.2f x %.2f um, spine %.2f um high from y = %.2f" \
  $die_width $die_height [expr { $spine_high - $spine_low }] $spine_low]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Slices in two rows facing the spine
# Even slices take the bottom row as drawn and odd ones the top row mirrored, so each pair faces across the
# spine and every slice's pins lie on the spine edge.
set edge_west [expr { floor(($die_width - $row_width) / 2 / $slice_grid) * $slice_grid }]
set previous_east {}
set index 0
foreach name $slice_names {
  set column [expr { $index / 2 }]
  set x [expr { $edge_west + $column * $column_pitch }]
  if { $index % 2 == 0 } {
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $spine_high] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
  if { $index % 2 == 0 } {
    if { $previous_east ne "" } {
      puts [format "Floorplan: channel of %.3f um west of %s" [expr { $x - $previous_east }] $name]
    }
    set previous_east [expr { $x + $slice_width }]
  }
  incr index
}
if { [check_macros] > 0 } {
  error "slice placement failed its checks"
}

# Rows in the spine only
# The top's logic all lies in the spine, so the channels and the strips beside the outer slices get no rows
# and need no straps of their own. Rows keep 2 um from the slices' pin edges.
set row_low [expr { $spine_low + 2 }]
set row_high [expr { $spine_high - 2 }]
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if { $y < $row_low || $y + $row_height > $row_high } {
    odb::dbRow_destroy $row
  }
}

# Taps
# The kit's tap cell serves as end cap too, and taps stand 25 um apart.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Power grid
source flow/mvr_cluster/pdn.tcl

# Edge keep-outs
# At the west end the first M5 pair's via stacks stand about 2 um from the 346 stream, test and clock pins, and
# the input and hold buffers that filled the rows beneath them left the router a VSS short on M3 at
# (2.17, 184.14) um (run cluster-route-3). Cells therefore stay 0.5 um clear of the outermost pair at both
# ends, which leaves that strip to the pins' wires.
set m5_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
        lappend m5_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
set strap_west [tcl::mathfunc::min {*}[lmap box $m5_boxes { lindex $box 0 }]]
set strap_east [tcl::mathfunc::max {*}[lmap box $m5_boxes { lindex $box 1 }]]
set west_pair_end 0
set east_pair_start $die_width
foreach box $m5_boxes {
  lassign $box x_min x_max
  if { $x_min < $strap_west + 1.0 } {
    set west_pair_end [expr { max($west_pair_end, $x_max) }]
  }
  if { $x_max > $strap_east - 1.0 } {
    set east_pair_start [expr { min($east_pair_start, $x_min) }]
  }
}
set edge_keepout [expr { ceil(($west_pair_end + 0.5) / $site_width) * $site_width }]
set east_keepout [expr { ceil(($die_width - $east_pair_start + 0.5) / $site_width) * $site_width }]
set edge_keepout [expr { max($edge_keepout, $east_keepout) }]
# The blockages begin inside the row-end caps, which sit on the edge: under a blockage, check_placement
# takes every cap as out of its row (DPL-0004 on 712 caps).
set endcap_width [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
foreach {west east} [list $endcap_width $edge_keepout [expr { $die_width - $edge_keepout }] \
                       [expr { $die_width - $endcap_width }]] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu $spine_low] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $spine_high]
}
puts [format "Floorplan: no cells within %.3f um of the west and east edges" $edge_keepout]

# End-zone keep-outs
# Inside the end zones the straps stand 2.7 um apart, and the router's 13 markers near the ends lay on M3
# beside stacks under which cells had been placed (run cluster-route-5). There no cell stands under a strap:
# each M5 strap of the end zones gets a blockage that reaches 0.1 um beyond it, about a third of the zones'
# width, which placement filled to 15% (same run). With them the router left no marker (run cluster-route-6).
set end_zone_width [expr { $spine_offset + ($end_zone_pairs + 0.5) * $spine_pitch + 1.0 }]
set strap_ranges {}
foreach box $m5_boxes {
  lassign $box x_min x_max
  if { $x_max <= $edge_keepout || $x_min >= $die_width - $edge_keepout } {
    continue
  }
  if { $x_max > $end_zone_width && $x_min < $die_width - $end_zone_width } {
    continue
  }
  set range [list [expr { floor(($x_min - 0.1) / $site_width) * $site_width }] \
    [expr { ceil(($x_max + 0.1) / $site_width) * $site_width }]]
  if { $range ni $strap_ranges } {
    lappend strap_ranges $range
  }
}
# A tap under a keep-out counts as out of its row in check_placement (DPL-0004 on 364 taps), so each such
# tap moves out to the keep-out's west side, or its east side where the west is taken.
set moved_taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R" } {
    continue
  }
  set box [$inst getBBox]
  set tap_west [ord::dbu_to_microns [$box xMin]]
  set tap_east [ord::dbu_to_microns [$box xMax]]
  set tap_width [expr { $tap_east - $tap_west }]
  foreach range $strap_ranges {
    lassign $range west east
    if { $tap_west < $east && $tap_east > $west } {
      set target [expr { $west - $tap_width }]
      foreach other $strap_ranges {
        if { $target < [lindex $other 1] && $target + $tap_width > [lindex $other 0] } {
          set target $east
        }
      }
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [ord::microns_to_dbu $target] [$box yMin]
      $inst setPlacementStatus $status
      incr moved_taps
      break
    }
  }
}
foreach range $strap_ranges {
  lassign $range west east
  odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu $spine_low] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $spine_high]
}
puts "Floorplan: $moved_taps taps moved out of the end-zone keep-outs"
puts "Floorplan: [llength $strap_ranges] end-zone straps kept free of cells"

# Pins
# The input stream enters the west end of the spine and the view ports leave its east end. clk_geo enters at
# the middle of the west end, where the clock trunk starts, and the TAP and the top's own scan pins take the
# rest of the west end.
set spine_middle [expr { ($spine_low + $spine_high) / 2 }]
set pin_low [expr { $spine_low + 2 }]
set pin_high [expr { $spine_high - 2 }]
set track 0.048
set track_offset 0.012
set clock_y [expr { $track_offset + round(($spine_middle - $track_offset) / $track) * $track }]
place_pin -pin_name $clock_port -layer M4 -location [list 0 $clock_y] -pin_size {0.084 0.024} \
  -force_to_die_boundary

# rst_n at the middle of the north edge
# The reset forces in_ready at the west end and every vp*_valid at the east end through the synchronizer at
# the middle of the spine, on a path bounded to 518 ps at the view ports. From a pin beside clk_geo that way
# was 705 um long and took 640 ps at SS after the clock stage's repair (run cluster-clock-13). In the channel
# between the two middle columns of the north row the pin is about 130 um from the synchronizer. It takes
# the M5 track nearest the channel's centre that keeps 0.2 um clear of every M5 strap.
set channel_west [[[$block findInst [lindex $slice_names 3]] getBBox] xMax]
set channel_east [[[$block findInst [lindex $slice_names 5]] getBBox] xMin]
set channel_centre [ord::dbu_to_microns [expr { ($channel_west + $channel_east) / 2 }]]
set strap_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
        lappend strap_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
set reset_x ""
for { set step 0 } { $step < 100 && $reset_x eq "" } { incr step } {
  foreach sign {1 -1} {
    set x [expr { $track_offset + (round(($channel_centre - $track_offset) / $track) + $sign * $step) * $track }]
    set clear 1
    foreach range $strap_boxes {
      lassign $range west east
      if { $x > $west - 0.2 && $x < $east + 0.2 } {
        set clear 0
      }
    }
    if { $clear && $reset_x eq "" } {
      set reset_x $x
    }
  }
}
if { $reset_x eq "" } {
  error "no M5 track clear of the straps for rst_n near x = $channel_centre um"
}
place_pin -pin_name rst_n -layer M5 -location [list $reset_x $die_height] -pin_size {0.024 0.084} \
  -force_to_die_boundary
puts [format "Floorplan: rst_n on the north edge at x = %.3f um, channel from %.3f to %.3f um" $reset_x \
  [ord::dbu_to_microns $channel_west] [ord::dbu_to_microns $channel_east]]

# Each slice's scan pins go to the end of the spine nearer the slice's own scan pins. All at the west end,
# slice 7's scan_out[0] crossed 540 um of the spine to scan_out[28] and missed setup by 98.6 ps in the
# functional mode (run cluster-signoff-6).
set west_pins [get_ports {in_data[*]}]
set east_pins {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set side west
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if { [[$iterm getInst] getMaster] eq $master } {
      lassign [$iterm getAvgXY] found x y
      if { [ord::dbu_to_microns $x] > $die_width / 2 } {
        set side east
      }
    }
  }
  lappend ${side}_pins $port
}
puts "Floorplan: [llength $east_pins] scan pins at the east end"
set_io_pin_constraint -region left:$pin_low-$pin_high -pin_names [concat \
  {in_valid in_ready in_last tck tms tdi tdo trst_n scan_en test_mode} $west_pins]
foreach view {0 1 2 3} {
  lappend east_pins {*}[get_ports "vp${view}_*"]
}
set_io_pin_constraint -region right:$pin_low-$pin_high -pin_names $east_pins

# The grid's M6 straps run out to both ends of the spine, and view port pins placed on them shorted to the
# supplies (run cluster-route-2), so the pins keep 0.2 um clear of every strap end. Four tracks between
# pins spread the west end's 346 pins over about 35 um of the edge, where at two tracks they stood within
# 19 um and detailed routing left 835 markers there.
set die_east [[$block getDieArea] xMax]
set excludes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ni {M4 M6} } {
        continue
      }
      foreach {edge at} [list left 0 right $die_east] {
        if { [$box xMin] <= $at && [$box xMax] >= $at } {
          lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr { [ord::dbu_to_microns [$box yMin]] - 0.2 }] \
            [expr { [ord::dbu_to_microns [$box yMax]] + 0.2 }]]
        }
      }
    }
  }
}
puts "Floorplan: [expr { [llength $excludes] / 2 }] strap ends kept free of pins"
# The stream pins stay four tracks from clk_geo as from each other. place_pins had put in_data[13] on
# the track next to clk_geo, and their wires broke M4 spacing at the edge (run cluster-route-3).
lappend excludes -exclude [format "left:%.3f-%.3f" [expr { $clock_y - 0.2 }] [expr { $clock_y + 0.2 }]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 4 -min_distance_in_tracks {*}$excludes

# Registers held in place
# Some registers must sit at a given point of the spine, so the floorplan sets them in a square block there,
# at half density and centred on the spine's height, and holds them through global placement, which then
# gathers their logic around them. The placer's regions were not used: check_placement stopped on one, and
# legalization in one ran for over half an hour. Synthesis names a register that drives a unit's output
# after the wire it drives, so registers are found by those names as well as by their unit's instance name.
proc hold_registers { label prefixes centre } {
  global block site_width row_height edge_keepout
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if { [string first $prefix [$inst getName]] == 0 } {
        lappend cells $inst
        set area [expr { $area + [master_area [$inst getMaster]] }]
        break
      }
    }
  }
  if { [llength $cells] == 0 } {
    error "no registers match $prefixes"
  }

  set width [expr { ceil(sqrt(2 * $area) / $site_width) * $site_width }]
  set row_count [expr { int(ceil(2 * $area / $width / $row_height)) }]
  set margin [expr { $edge_keepout + $site_width }]
  set centre [expr { min(max($centre, $width / 2 + $margin), [ord::dbu_to_microns [[$block getDieArea] xMax]] - $width / 2 - $margin) }]
  set west [ord::microns_to_dbu [expr { round(($centre - $width / 2) / $site_width) * $site_width }]]
  set east [expr { $west + [ord::microns_to_dbu $width] }]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set first_row [expr { ([llength $rows] - $row_count) / 2 }]
  set taps {}
  foreach inst [$block getInsts] {
    if { [string match TAPCELL* [[$inst getMaster] getName]] } {
      lappend taps [$inst getBBox]
    }
  }

  set row_index $first_row
  set x $west
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    while { 1 } {
      lassign [lindex $rows $row_index] y row
      if { $x + $cell_width > $east } {
        incr row_index
        set x $west
        continue
      }
      set clear 1
      foreach tap $taps {
        if { [$tap yMin] == $y && [$tap xMin] < $x + $cell_width && $x < [$tap xMax] } {
          set clear 0
          set x [$tap xMax]
        }
      }
      # The end zones' strap keep-outs hold no register either
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if { [$box yMin] <= $y && $y < [$box yMax] && [$box xMin] < $x + $cell_width && $x < [$box xMax] } {
          set clear 0
          set x [$box xMax]
        }
      }
      if { $clear } {
        break
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $x + 2 * $cell_width }]
  }
  puts [format "Floorplan: %s, %d registers of %.1f um2 held in %d rows at x = %.1f to %.1f um" $label \
    [llength $cells] $area [expr { $row_index - $first_row + 1 }] [ord::dbu_to_microns $west] \
    [ord::dbu_to_microns $east]]
}

# The stream's input registers, the skid's output registers (named head_* after the wires they drive) and
# the in_ready register stand at the west end by the in_* pins, and the view-port registers at the
# east end by the vp* pins, so that the port budgets are spent on the boundary and both ends' registers sit
# at the ends of the clock trunk. The BIST controller, the TAP, the configuration registers, the reset
# generator and the spine's retiming registers serve both ends and every slice, so they are held at the
# middle. The distributor and the crossbar follow their port registers.
hold_registers "stream input" {u_distributor.u_input. u_distributor.head_ stream_ready} 0
hold_registers "middle" {u_bist. u_tap. u_config. u_reset. u_spine. west_ mbist_result sync_rst_n core_rst_n} \
  [expr { $die_width / 2 }]

# Broadcast copies
# Each half's copy of the broadcast, with the valid and wake registers of its four slices, stands midway
# between the broadcast pins of its two columns. One copy at the middle had to reach the west slices' pins
# about 340 um away, and flat timing read -66.4 ps into slice 1 (run flat-timing-1).
set half_count [expr { $slice_count / 2 }]
foreach half {west east} slices [list [lrange $slice_names 0 $half_count-1] [lrange $slice_names $half_count end]] \
    first [list 0 $half_count] {
  set pin_xs {}
  foreach name $slices {
    foreach iterm [[$block findInst $name] getITerms] {
      if { [string match {bc_data*} [[$iterm getMTerm] getName]] } {
        set box [$iterm getBBox]
        lappend pin_xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set pin_xs [lsort -integer $pin_xs]
  set centre [ord::dbu_to_microns [expr { ([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2 }]]
  set prefixes [list bc_${half}_]
  for { set slice $first } { $slice < $first + $half_count } { incr slice } {
    lappend prefixes [format {bc_valid\[%d\]} $slice] [format {bc_wake\[%d\]} $slice]
  }
  puts [format "Floorplan: %s broadcast copy at x = %.2f um, pins from %.2f to %.2f um" $half $centre \
    [ord::dbu_to_microns [lindex $pin_xs 0]] [ord::dbu_to_microns [lindex $pin_xs end]]]
  hold_registers "$half broadcast" $prefixes $centre
}
hold_registers "view ports" {vp0_ vp1_ vp2_ vp3_} $die_width

global_connect
if { [check_supplies -floorplanning] > 0 } {
  error "supply pins off the grid"
}

report_utilization $reports/floorplan_utilization.rpt
write_db $out/floorplan.odb
