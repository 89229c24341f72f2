# mvr_cluster power grid from the bump map down to the rails and the slices' M7 straps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump map
# Bumps stand on a 50 um grid centred on the die, each 16 um pad wholly inside it, in columns that alternate
# VDD and VSS from the west.
set bump_pitch 50.0
set bump_pad 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_columns [expr { int(($die_width - $bump_pad) / $bump_pitch) + 1 }]
set bump_rows [expr { int(($die_height - $bump_pad) / $bump_pitch) + 1 }]
set bump_west [expr { ($die_width - ($bump_columns - 1) * $bump_pitch) / 2 }]
set bump_south [expr { ($die_height - ($bump_rows - 1) * $bump_pitch) / 2 }]
puts [format "Power grid: %d x %d bumps, first at (%.2f, %.2f) um" $bump_columns $bump_rows $bump_west $bump_south]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Spine straps
# The M1 rails are 0.018 um wide, about 70 ohm/um, and most of the spine's drop lies on them between a cell and
# the next M5 strap. M5 picks up the rails every 5.4 um, the slice's own pitch. The pairs are centred on the
# die, which puts the outer ones within 4.2 um of the spine's ends, where the stream registers and the
# view-port buffers sit. At this pitch a 0.312 um strap is wide enough, and its via stacks down to the rails
# are a third narrower on M2 to M4 than those of a 0.504 um strap.
set spine_pitch 5.4
set spine_offset [expr { ($die_width - $spine_pitch * floor(($die_width - 1.8) / $spine_pitch)) / 2 }]
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.096 -pitch $spine_pitch -offset $spine_offset

# M6 carries a pair every 10.8 um along the spine, which takes about 6% of its tracks and cuts none of the
# buses, and no M5 strap carries current more than 5.4 um. M7 stands over every M5 strap, so the current
# goes straight down through M6 instead of along it.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch $spine_pitch -offset $spine_offset

# End zones
# The port groups' clock root buffers stand at the spine's ends, beside the stream registers in the west and
# the view-port registers in the east, and their current ran up to 2.7 um along the rails to the next M5
# strap. The outer eight pitches at each end, 43 um, therefore carry a second M5 and M7 pair midway between
# the spine's pairs, which halves that run.
set end_zone_pairs 8
set spine_pairs [expr { int(floor(($die_width - 1.8) / $spine_pitch)) }]
foreach first [list 0 [expr { $spine_pairs - $end_zone_pairs }]] {
  set offset [expr { $spine_offset + ($first + 0.5) * $spine_pitch }]
  add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.096 -pitch $spine_pitch -offset $offset \
    -number_of_straps $end_zone_pairs
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch $spine_pitch -offset $offset \
    -number_of_straps $end_zone_pairs
}

# M8 across the whole cluster
# Straps under 0.5 um may stand 0.12 um apart in the kit's deck, and wider ones need 0.5 to 1 um, so narrow
# straps cover the most of the layer, 80%.
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.12 -pitch 1.2 -offset 0.6 -extend_to_boundary

# M9 under each bump column
# Each column carries a 44 um bundle of straps, 14 um wider than the pad on either side, so that M8 spreads
# the current over at most 28 um to the midpoint between two columns of one net. The straps take the layer's
# widest 2 um at the 1 um spacing that width needs, which puts five straps, and so five feed points, under
# each pad. pdngen drops a strap that stands close to a strap of the same net from another stripe, so each
# bundle is one stripe of its own net, clipped at the die edges.
set m9_width 2.0
set m9_pitch 3.0
set m9_bundle 44.0
set m9_straps [expr { int(($m9_bundle - $m9_width) / $m9_pitch) + 1 }]

# Spine ends
# Each end of the spine lies about 55 um from the nearest bundle of one net, VSS in the west and VDD in the
# east, and its load reached that bundle over the M8 straps at its own height (cluster-signoff-6: VDD 2.32%
# at x = 701.95 um, VSS 2.21% at x = 4.70 um). So the outer bundles give up their two straps on the edge side,
# outside the pad, and two straps of the far net stand over each end instead, which spread the end's current
# over the M8 straps of the whole die height. pdngen dropped such straps at 1 and 2 um from a strap of the
# other net, so they keep 5 um.
set end_straps 2
set end_gap 5.0
set west_bundle [expr { $bump_west - ($m9_straps - 1) / 2.0 * $m9_pitch + $end_straps * $m9_pitch }]
set east_bundle [expr { $bump_west + ($bump_columns - 1) * $bump_pitch + ($m9_straps - 1) / 2.0 * $m9_pitch \
  - $end_straps * $m9_pitch }]
set west_end [expr { $west_bundle - $m9_width - $end_gap - ($end_straps - 1) * $m9_pitch }]
set east_end [expr { $east_bundle + $m9_width + $end_gap }]

for { set column 0 } { $column < $bump_columns } { incr column } {
  set first [expr { $bump_west + $column * $bump_pitch - ($m9_straps - 1) / 2.0 * $m9_pitch }]
  set count $m9_straps
  while { $first < $m9_width / 2 } {
    set first [expr { $first + $m9_pitch }]
    incr count -1
  }
  while { $first + ($count - 1) * $m9_pitch > $die_width - $m9_width / 2 } {
    incr count -1
  }
  if { $column == 0 } {
    set first [expr { $first + $end_straps * $m9_pitch }]
    incr count -$end_straps
  }
  if { $column == $bump_columns - 1 } {
    incr count -$end_straps
  }
  add_pdn_stripe -grid top -layer M9 -nets [expr { $column % 2 ? "VSS" : "VDD" }] -width $m9_width \
    -spacing 1.0 -pitch $m9_pitch -offset $first -number_of_straps $count -extend_to_boundary
}
add_pdn_stripe -grid top -layer M9 -nets VSS -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $west_end \
  -number_of_straps $end_straps -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -nets [expr { $bump_columns % 2 ? "VSS" : "VDD" }] -width $m9_width -spacing 1.0 \
  -pitch $m9_pitch -offset $east_end -number_of_straps $end_straps -extend_to_boundary

# The rails are M1 alone, which leaves every M2 track to the spine's wiring, and reach M5 by stacked vias
# under each strap.
add_pdn_connect -grid top -layers {M1 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo {2 2 2 2} -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M7 M8}

# The spine's straps stay in the spine, clear of the slices' own M7 straps, so both rows of slices are blocked
# on M5 to M7 while the grid is built. The blockages reach at least 1 um into the spine, so that no strap end
# stands in front of a slice pin on M5, and end midway between two M8 straps: an M7 strap that ended inside an
# M8 strap got a via array hanging off its end (V7.AUX.1 near (340, 122) um, run cluster-signoff-2).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set blockages {}
set spine_low_edge [expr { ceil(($spine_low + 1) / 1.2) * 1.2 }]
set spine_high_edge [expr { floor(($spine_high - 1) / 1.2) * 1.2 }]
foreach layer {M5 M6 M7} {
  foreach {low high} [list 0 $spine_low_edge $spine_high_edge $die_height] {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      0 [ord::microns_to_dbu $low] [$die xMax] [ord::microns_to_dbu $high]]
  }
}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Rail via end caps
# The kit's via rule leaves only 2 nm of M2 beyond the end cuts of each M1 to M2 array under an M5 strap, and the
# deck then wants 30 nm corner to corner from such a cut to any other V1 without a cap. Cells' own V1 and the
# router's came closer at 171 places (V1.S.3, run cluster-signoff-4), so each array's M2 is drawn 8 nm longer at
# both ends. In the slice the M2 rails cover every cut.
set rail_cap [ord::microns_to_dbu 0.008]
set m2 [$tech findLayer M2]
set capped 0
foreach net {VDD VSS} {
  set caps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
        continue
      }
      if { [[[$box getBlockVia] getBottomLayer] getName] eq "M1" } {
        lappend caps [list $swire [expr { [$box xMin] - $rail_cap }] [$box yMin] [expr { [$box xMax] + $rail_cap }] \
          [$box yMax]]
      }
    }
  }
  foreach cap $caps {
    lassign $cap swire x_min y_min x_max y_max
    odb::dbSBox_create $swire $m2 $x_min $y_min $x_max $y_max NONE
    incr capped
  }
}
if { $capped == 0 } {
  error "no M1 to M2 rail vias found to cap"
}
puts "Power grid: $capped rail via arrays capped on M2"

# Feed points for sign-off's drop analysis
# Each bump feeds the M9 straps under its pad, one point a strap at the bump's centre.
set pad_straps [expr { int(($bump_pad - $m9_width) / $m9_pitch) + 1 }]
set m9_boxes [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        dict lappend m9_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set points [dict create VDD {} VSS {}]
for { set column 0 } { $column < $bump_columns } { incr column } {
  set net [expr { $column % 2 ? "VSS" : "VDD" }]
  set bump_x [expr { $bump_west + $column * $bump_pitch }]
  for { set row 0 } { $row < $bump_rows } { incr row } {
    set bump_y [expr { $bump_south + $row * $bump_pitch }]
    for { set strap 0 } { $strap < $pad_straps } { incr strap } {
      set x [expr { $bump_x + ($strap - ($pad_straps - 1) / 2.0) * $m9_pitch }]
      set dbu_x [ord::microns_to_dbu $x]
      set dbu_y [ord::microns_to_dbu $bump_y]
      set covered 0
      foreach box [dict get $m9_boxes $net] {
        lassign $box x_min y_min x_max y_max
        if { $dbu_x >= $x_min && $dbu_x <= $x_max && $dbu_y >= $y_min && $dbu_y <= $y_max } {
          set covered 1
        }
      }
      if { !$covered } {
        error [format "no %s M9 strap under the bump point (%.3f, %.3f)" $net $x $bump_y]
      }
      dict lappend points $net [format {["M9", %.3f, %.3f]} $x $bump_y]
    }
  }
}
set stream [open $out/power_sources.toml w]
puts $stream "# Bump feed points for sign-off's drop analysis, written by flow/mvr_cluster/pdn.tcl"
foreach net {VDD VSS} {
  puts $stream "power.sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $stream
puts [format "Power grid: %d VDD and %d VSS feed points in %s" \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]] $out/power_sources.toml]
