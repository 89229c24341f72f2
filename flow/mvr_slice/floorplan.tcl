# mvr_slice floorplan: the spine edge is north, the SRAMs stand on the south edge

# Outline
# The netlist's own figure: scan-swapped cells and macros at the specification's 52%
# utilization, less the share that taps take, in the plan's aspect ratio (four slices and
# three channels across the cluster's width)
lassign [block_area] cell_area macro_area
set aspect_ratio [expr { 155.0 / 116.0 }]
set tap_width 0.108
set tap_distance 25.0
set netlist_core_area [expr { ($cell_area + $macro_area) / ($utilization - $tap_width / $tap_distance) }]

# The outline itself, from the frozen routed cell area of the settings
set core_area [expr { ($frozen_cell_area + $macro_area) / $utilization }]

# The height is kept a multiple of 2.16 um, the common pitch of rows and M4 tracks, and the
# width is rounded up to the site so that the routed cells stay within 52%
set macro_grid 2.16
set margin 2.16
foreach {name area} [list netlist $netlist_core_area frozen $core_area] {
  set height [expr { $macro_grid * round(sqrt($area / $aspect_ratio) / $macro_grid) }]
  set width [expr { $site_width * ceil($area / $height / $site_width - 1e-6) }]
  puts [format "Floorplan: %s core %.0f um2, %.2f x %.2f um, die %.2f x %.2f um" $name $area \
    $width $height [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
}
set core_width $width
set core_height $height
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "Floorplan: cells %.1f um2 in the netlist, %.1f um2 frozen, macros %.1f um2" \
  $cell_area $frozen_cell_area $macro_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# The four attribute banks stand in two pairs from the west corner, each pair mirrored so
# that its pins face across one channel. The backs of the pairs abut. The triangle store
# stands east of them with its pins facing the logic.
set channel 10.8
set attribute_banks [instances_of fakeram_256x128]
set triangle_store [lindex [instances_of fakeram7_128x64] 0]
set bank_width [ord::dbu_to_microns [[[lindex $attribute_banks 0] getMaster] getWidth]]

# The macros' 16.72 um width is no multiple of the site, so each one is moved east onto it
proc on_site_grid { x } {
  global margin site_width
  return [expr { $margin + $site_width * ceil(($x - $margin) / $site_width - 1e-6) }]
}

set x $margin
foreach {west east} $attribute_banks {
  place_macro -macro_name [$west getName] -location [list $x $margin] -orientation MY
  set x [on_site_grid [expr { $x + $bank_width + $channel }]]
  place_macro -macro_name [$east getName] -location [list $x $margin] -orientation R0
  set x [on_site_grid [expr { $x + $bank_width }]]
  puts "Floorplan: pair [$west getName] (MY) and [$east getName] (R0)"
}
place_macro -macro_name [$triangle_store getName] -location [list $x $margin] -orientation MY
puts "Floorplan: triangle store [$triangle_store getName] (MY) at x = $x um"

# Pins
# Every signal pin is on the north edge, on M5: the broadcast from the west end, test and
# status around clk_geo and rst_n at the centre, and the returns to the east end.
proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] eq "SIGNAL" } {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set west_pins [ports_matching {bc_wake bc_valid bc_last bc_data* bc_credit}]
set centre_pins [ports_matching {mbist_en mbist_ce mbist_we mbist_addr* mbist_data mbist_cmp mbist_clear
  scan_en test_mode scan_in* clk_geo rst_n scan_out* mbist_fail* st_done}]
set east_pins [ports_matching {rv_ready rv_valid rv_view* rv_slot* rv_last rv_empty rv_data*
  rt_ready rt_valid rt_view* rt_last rt_empty rt_data*}]
set pin_count [expr { [llength $west_pins] + [llength $centre_pins] + [llength $east_pins] }]
set all_ports [llength [ports_matching *]]
if { $pin_count != $all_ports } {
  error "pin groups hold $pin_count of $all_ports signal ports"
}

# The centre group keeps the narrowest pitch, and each side spreads over what is left of
# its half, so the broadcast reaches the west corner and the returns the east corner.
set track 0.048
set track_offset 0.012
set centre_tracks 5
set clock_index [lsearch $centre_pins clk_geo]
set centre_track [expr { round(($die_width / 2 - $track_offset) / $track) }]
set first_centre [expr { $centre_track - $clock_index * $centre_tracks }]
set last_centre [expr { $first_centre + ([llength $centre_pins] - 1) * $centre_tracks }]
set west_end [expr { round(($margin - $track_offset) / $track) }]
set east_end [expr { round(($die_width - $margin - $track_offset) / $track) }]
set west_tracks [expr { ($first_centre - $west_end) / [llength $west_pins] }]
set east_tracks [expr { ($east_end - $last_centre) / [llength $east_pins] }]
puts [format "Floorplan: %d signal pins on the north edge, M5" $pin_count]
foreach {group count tracks} [list west [llength $west_pins] $west_tracks centre [llength $centre_pins] $centre_tracks \
    east [llength $east_pins] $east_tracks] {
  puts [format "Floorplan: %-6s %3d pins, pitch %.3f um (%d tracks)" $group $count [expr { $tracks * $track }] $tracks]
}

proc place_pin_row { pins first_track tracks y } {
  global track track_offset
  set number 0
  foreach pin $pins {
    set x [expr { $track_offset + ($first_track + $number * $tracks) * $track }]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.3} -force_to_die_boundary
    incr number
  }
}

set pin_y [expr { $die_height - 0.15 }]
place_pin_row $west_pins [expr { $first_centre - [llength $west_pins] * $west_tracks }] $west_tracks $pin_y
place_pin_row $centre_pins $first_centre $centre_tracks $pin_y
place_pin_row $east_pins [expr { $last_centre + $east_tracks }] $east_tracks $pin_y

# Taps, with row ends beside the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# Power grid
# M1 and M2 rails, M5 straps every 2.7 um, M6 every 5.4 um and M7 every 5.4 um as the
# slice's supply pins for the cluster's M8. The specification's power grid section derives
# the pitches from the drop of each layer.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# At an offset of 1.0 um the VSS strap of the channel between the second pair of banks fell
# within the macros' keep-out and was cut. Its rails then ran 2.3 um to the next strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays break the cut spacing of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins are M4 stripes across each macro, reached by M5 straps of their own.
# Sign-off draws a macro's whole current from the middle of its supply stripes, so the offset
# puts a VSS and a VDD strap either side of the middle of every macro (8.36 um from its edge).
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.87
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
