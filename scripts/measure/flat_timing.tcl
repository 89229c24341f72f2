# Flat timing of the cluster with each slice copy's own netlist and parasitics (sta)

source scripts/measure/verdict.tcl

set out $::env(FLAT_OUT)
file mkdir $out

# Slack figures are kept in ps
proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# Endpoints by the slice copy that holds them, or the top
proc region_of { pin_name regions } {
  foreach region $regions {
    if { [string first "$region/" $pin_name] == 0 } {
      return $region
    }
  }
  return top
}

# at_mean_arrival sees only the top's own registers, as in the top's sign-off, while the script runs
proc with_top_registers { script } {
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers { args } {
    lmap object [flat_all_registers {*}$args] {
      if { [region_of [get_full_name $object] $::copies] ne "top" } {
        continue
      }
      set object
    }
  }
  set code [catch { uplevel 1 $script } value options]
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
  return -options $options $value
}

# Worst slack and TNS of each region, and the worst endpoint. Pin slacks are in ps.
proc endpoint_figures { side regions } {
  foreach region [concat top $regions] {
    set worst($region) ""
    set total($region) 0.0
    set failing($region) 0
  }
  set worst_pin ""
  set worst_slack ""
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    # Endpoints that no clock reaches have no finite slack
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
      continue
    }
    set name [get_full_name $pin]
    set region [region_of $name $regions]
    if { $worst($region) eq "" || $slack < $worst($region) } {
      set worst($region) $slack
    }
    if { $slack < 0.0 } {
      set total($region) [expr { $total($region) + $slack }]
      incr failing($region)
    }
    if { $worst_slack eq "" || $slack < $worst_slack } {
      set worst_slack $slack
      set worst_pin $name
    }
  }
  set lines {}
  foreach region [concat top $regions] {
    set figure [expr { $worst($region) eq "" ? "none" : [format %.1f $worst($region)] }]
    lappend lines [list region $side $region $figure [format %.1f $total($region)] $failing($region)]
  }
  return [list $lines $worst_pin]
}

proc is_tie { pin_name } {
  set pin [sta::find_pin $pin_name]
  return [expr { $pin ne "NULL" && [string match TIE* [get_property [$pin instance] ref_name]] }]
}

# SPEF nets by name, each {connections caps resistors total}, from one file, and the file's units
# of capacitance and resistance in farads and ohms. Names of a name map are written out in full.
proc read_spef_nets { path keep } {
  set stream [open [require_file $path SPEF]]
  set lines [split [read $stream] "\n"]
  close $stream
  set names [dict create]
  set nets [dict create]
  set section ""
  set units [dict create]
  foreach line $lines {
    if { $section eq "skip" } {
      if { $line eq "*END" } {
        set section ""
      }
    } elseif { [regexp {^\*(C|R)_UNIT ([0-9.]+) (\S+)$} $line -> kind number unit] } {
      set scales [dict create FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3]
      if { ![dict exists $scales $unit] } {
        error "unknown unit in $path: $line"
      }
      dict set units $kind [expr { $number * [dict get $scales $unit] }]
    } elseif { [regexp {^\*NAME_MAP} $line] } {
      set section map
    } elseif { [regexp {^\*D_NET (\S+) (\S+)} $line -> net total] } {
      set section conn
      set net [spef_name $names $net]
      set entry [dict create conn {} cap {} res {} total $total]
    } elseif { $section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> index name] } {
      dict set names $index $name
    } elseif { $section eq "conn" && $line eq "*CONN" } {
      continue
    } elseif { $section eq "conn" && $line eq "*CAP" } {
      # Nets that are not kept are passed over once their connections are known
      set section [expr { [{*}$keep $entry] ? "cap" : "skip" }]
    } elseif { $section eq "cap" && $line eq "*RES" } {
      set section res
    } elseif { $section in {conn cap res} && $line eq "*END" } {
      if { [{*}$keep $entry] } {
        dict set nets $net $entry
      }
      set section ""
    } elseif { $section eq "conn" && [regexp {^\*([IP]) (\S+) (.*)$} $line -> kind node rest] } {
      dict lappend entry conn [list $kind [spef_name $names $node] $rest]
    } elseif { $section in {cap res} && [regexp {^\d+ (.*)$} $line -> fields] } {
      # Fields are split on spaces, never read as a Tcl list, which would drop the escapes
      dict lappend entry $section [lmap field [regexp -all -inline {\S+} $fields] { spef_name $names $field }]
    } elseif { $section in {conn cap res} && [string trim $line] ne "" } {
      error "unparsed line in $path: $line"
    }
  }
  if { [dict size $units] != 2 } {
    error "$path gives no units of capacitance and resistance"
  }
  return [list $units $nets]
}

proc spef_name { names token } {
  if { [regexp {^(\*\d+)(:.*)?$} $token -> index suffix] && [dict exists $names $index] } {
    return "[dict get $names $index]$suffix"
  }
  return $token
}

# An instance name as the copies list gives it: extraction escapes the hierarchy's dots in a SPEF
# (g_slice\[0\]\.u_slice), a placement estimate's SPEF does not
proc spef_instance { token } {
  return [string map {"\\." "."} $token]
}

proc crosses_slice { copies entry } {
  foreach connection [dict get $entry conn] {
    if { [lindex $connection 0] eq "I" && [spef_instance [lindex [split [lindex $connection 1] :] 0]] in $copies } {
      return 1
    }
  }
  return 0
}

proc has_port { entry } {
  return [expr { "P" in [lmap connection [dict get $entry conn] { lindex $connection 0 }] }]
}

# A slice node seen from the top: its ports are the copy's pins, its cells and nets lie below the copy
proc slice_node { copy ports node } {
  if { $node in $ports } {
    return "$copy:$node"
  }
  return "$copy/$node"
}

# Each net that crosses a slice's edge is one net of the top's wire and every copy's own, joined at
# the copy's pin. The timer keeps the wire of such a net under the top's name, also where a slice
# drives it, and otherwise times each level's part with the other part's loads left out.
proc join_boundary_nets { top_spef slice_spef copies path } {
  set escaped [lmap copy $copies { string map {[ \\[ ] \\]} $copy }]
  lassign [read_spef_nets $top_spef [list crosses_slice $escaped]] top_units top_nets
  lassign [read_spef_nets $slice_spef has_port] slice_units slice_nets
  set cap_scale [expr { [dict get $slice_units C] / [dict get $top_units C] }]
  set res_scale [expr { [dict get $slice_units R] / [dict get $top_units R] }]
  set ports [dict create]
  dict for {net entry} $slice_nets {
    foreach connection [dict get $entry conn] {
      if { [lindex $connection 0] eq "P" } {
        dict set ports [lindex $connection 1] $net
      }
    }
  }
  set port_names [dict keys $ports]

  # The top's header, down to its units
  set stream [open $top_spef]
  set header {}
  while { [gets $stream line] >= 0 } {
    lappend header $line
    if { [string match "\*L_UNIT *" $line] } {
      break
    }
  }
  close $stream
  if { ![string match "\*L_UNIT *" [lindex $header end]] } {
    error "$top_spef has no units in its header"
  }

  set stream [open $path w]
  puts $stream "[join $header \n]\n"
  set unwired 0
  dict for {net entry} $top_nets {
    set connections {}
    set caps [dict get $entry cap]
    set resistors [dict get $entry res]
    set total [dict get $entry total]
    foreach connection [dict get $entry conn] {
      lassign $connection kind node rest
      lassign [split $node :] instance port
      if { $kind ne "I" || [spef_instance $instance] ni $escaped } {
        lappend connections $connection
        continue
      }
      # A port that nothing inside the slice reads has no wire there
      if { ![dict exists $ports $port] } {
        incr unwired
        continue
      }
      set slice_entry [dict get $slice_nets [dict get $ports $port]]
      foreach slice_connection [dict get $slice_entry conn] {
        lassign $slice_connection slice_kind slice_node slice_rest
        if { $slice_kind eq "I" } {
          lappend connections [list I [slice_node $instance $port_names $slice_node] $slice_rest]
        }
      }
      foreach cap [dict get $slice_entry cap] {
        lappend caps [concat [lmap node [lrange $cap 0 end-1] { slice_node $instance $port_names $node }] \
          [expr { [lindex $cap end] * $cap_scale }]]
      }
      foreach resistor [dict get $slice_entry res] {
        lappend resistors [concat [lmap node [lrange $resistor 0 1] { slice_node $instance $port_names $node }] \
          [expr { [lindex $resistor 2] * $res_scale }]]
      }
      set total [expr { $total + [dict get $slice_entry total] * $cap_scale }]
    }
    puts $stream "*D_NET $net $total\n*CONN"
    foreach connection $connections {
      puts $stream "*[join $connection { }]"
    }
    puts $stream "*CAP"
    set index 0
    foreach cap $caps {
      puts $stream "[incr index] [join $cap { }]"
    }
    puts $stream "*RES"
    set index 0
    foreach resistor $resistors {
      puts $stream "[incr index] [join $resistor { }]"
    }
    puts $stream "*END\n"
  }
  close $stream
  return [list [dict size $top_nets] $unwired]
}

# A session with FLAT_MODE and FLAT_CORNER times one mode at one corner and writes its figures.
# Without them, the figures of every session are judged against zero slack and set beside each
# level's own final figures.
if { [info exists ::env(FLAT_MODE)] } {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set started [clock milliseconds]
  set figures {}

  source flow/lib/platform.tcl
  source flow/mvr_slice/setup.tcl

  # Libraries of one corner: cells and the SRAMs. The slice is linked from its netlist, never from
  # its timing view.
  # OpenSTA passes no rising edge through an ASAP7 clock gate whose enable or test enable is held at 1,
  # which in shift and bist (test_mode at 1) leaves every register behind the root gates untimed. The
  # sequential Liberty is therefore read from a copy whose gate outputs have no when condition.
  foreach lib [concat [cell_libs $corner $vts] [macro_libs $macros]] {
    if { [string match *_SEQ_* [file tail $lib]] } {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      set dropped [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
      if { $dropped == 0 } {
        error "$lib has no clock gate condition to drop"
      }
      set lib $out/[file tail $lib]
      set stream [open $lib.new w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $lib.new $lib
    }
    read_liberty $lib
  }

  read_verilog [require_file $::env(FLAT_SLICE_NETLIST) "slice netlist"]
  read_verilog [require_file $::env(FLAT_CLUSTER_NETLIST) "cluster netlist"]
  link_design mvr_cluster

  set copies {}
  set copy_cells [dict create]
  foreach cell [get_cells *] {
    if { [get_property $cell ref_name] eq "mvr_slice" } {
      lappend copies [get_full_name $cell]
      dict set copy_cells [get_full_name $cell] $cell
    }
  }
  if { [llength $copies] == 0 } {
    error "the cluster netlist holds no mvr_slice instance"
  }

  # Parasitics: the slice's SPEF on every copy, the top's SPEF at the top, and the nets across the
  # slices' edges joined by the first session of a run. A missing SPEF leaves those nets without
  # wires, and the verdict then fails.
  set slice_spef $::env(FLAT_SLICE_SPEF)
  set top_spef $::env(FLAT_CLUSTER_SPEF)
  if { [file isfile $slice_spef] } {
    foreach copy $copies {
      read_spef -path $copy $slice_spef
    }
  } else {
    lappend figures [list missing "slice SPEF $slice_spef"]
  }
  if { [file isfile $top_spef] } {
    read_spef $top_spef
  } else {
    lappend figures [list missing "cluster SPEF $top_spef"]
  }
  if { [file isfile $slice_spef] && [file isfile $top_spef] } {
    set boundary_spef $out/boundary.spef
    if { ![file isfile $boundary_spef] } {
      lassign [join_boundary_nets $top_spef $slice_spef $copies $boundary_spef.new] joined unwired
      file rename -force $boundary_spef.new $boundary_spef
      puts "Joined $joined nets across the slices' edges into $boundary_spef, $unwired slice pins without a wire inside"
    }
    read_spef $boundary_spef
  }

  # Port budgets count from the register nearest the mean clock arrival of the top's own registers,
  # as in the top's sign-off, where at_mean_arrival leaves the slices out as hardened blocks. Over the flat
  # netlist it would choose a slice register, 31 ps earlier at SS (run flat-timing-4), so at_mean_arrival
  # sees only the top's registers while the constraints are read.
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  with_top_registers {
    read_sdc [require_file constraints/mvr_cluster/$mode.sdc "$mode constraints"]
  }
  set_propagated_clock [all_clocks]

  # Reference register of the port budgets
  set references [lmap key [lsort [array names ::clock_arrival::chosen clk_geo,*]] { set ::clock_arrival::chosen($key) }]
  if { [llength $references] != 1 } {
    error "the $mode constraints chose [llength $references] clk_geo reference registers, not one"
  }
  set reference [lindex $references 0]
  if { [region_of [get_full_name $reference] $copies] ne "top" } {
    error "the port budgets count from [get_full_name $reference], which is not one of the top's registers"
  }

  # The slice's SRAMs have a typical view only and take the slice's own 10% derate, which the cluster's
  # constraints do not set since the top has no macros
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

  # A bad case edits the design in this session before it is timed
  if { [info exists ::env(FLAT_EDIT)] } {
    source $::env(FLAT_EDIT)
  }

  # The SDC's port loads are timed right only once the SPEF is read after them
  if { [file isfile $top_spef] } {
    read_spef $top_spef
  }
  if { [info exists boundary_spef] } {
    read_spef $boundary_spef
  }

  # Drivers without parasitics, and drivers whose wire misses some loads, those across a slice's
  # edge apart. A driver whose net has lost every load counts too, as a leftover the flow must remove.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set counts [dict create unannotated 0 within 0 boundary 0]
  set partial [dict create]
  set section ""
  set driver ""
  set headers 0
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section] } {
      incr headers
    } elseif { [regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated" && $driver ne "" } {
      if { [dict exists $partial $driver] &&
           [region_of [string map {\\ {}} $load] $copies] eq [region_of [string map {\\ {}} $driver] $copies] } {
        dict set partial $driver 0
      }
    } elseif { [regexp {^ (\S+)$} $line -> pin] && $section eq "partially unannotated" } {
      set driver $pin
      # Tie cells drive constants, whose wires are never timed
      if { ![is_tie $pin] } {
        dict set partial $driver 1
      }
    } elseif { [regexp {^ (\S+)$} $line -> pin] && $section eq "unannotated" } {
      set pin_object [sta::find_pin $pin]
      if { $pin_object eq "NULL" || ([$pin_object net] ne "NULL" && ![is_tie $pin]) } {
        dict incr counts unannotated
      }
    } elseif { [string trim $line] ne "" } {
      error "unparsed line in the parasitic annotation report: $line"
    }
  }
  if { $headers != 2 } {
    error "unreadable parasitic annotation report: $annotation"
  }
  dict for {pin crosses} $partial {
    dict incr counts [expr { $crosses ? "boundary" : "within" }]
  }
  dict for {kind count} $counts {
    lappend figures [list parasitics $kind $count]
  }

  foreach side {max min} {
    set check [expr { $side eq "max" ? "setup" : "hold" }]
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    lassign [endpoint_figures $side $copies] lines worst_pin
    lappend figures [list $check [ps $wns] [ps $tns] $failing $worst_pin]
    lappend figures {*}$lines

    # Register to register, where neither a port budget nor its reference register enters
    set internal [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $side \
      -group_path_count 1 -sort_by_slack]
    if { [llength $internal] == 0 } {
      error "no $check path from register to register"
    }
    set path_end [lindex $internal 0]
    lappend figures [list internal $check [ps [$path_end slack]] [get_full_name [$path_end pin]]]
  }

  # Reference registers: the top's, which the constraints use, and the one that at_mean_arrival chooses
  # over every register of the flat netlist, slice copies and their SRAMs included
  set flat_reference [lindex [at_mean_arrival clk_geo] 3]
  set top_mean [with_top_registers { mean_clock_arrival clk_geo }]
  set flat_mean [mean_clock_arrival clk_geo]
  foreach group {top flat} pin [list $reference $flat_reference] mean [list $top_mean $flat_mean] {
    set early($group) [get_property $pin arrival_min_rise]
    set late($group) [get_property $pin arrival_max_rise]
    lappend figures [list reference $group [get_full_name $pin] [format %.1f $early($group)] \
      [format %.1f $late($group)] [format %.1f $mean]]
  }

  # Port paths against the top's reference, and against the flat one by the difference in arrival.
  # Setup counts from the reference's late arrival and hold from its early one, at inputs and
  # outputs alike.
  set moved(in,max) [expr { $late(top) - $late(flat) }]
  set moved(in,min) [expr { $early(flat) - $early(top) }]
  set moved(out,max) [expr { $late(flat) - $late(top) }]
  set moved(out,min) [expr { $early(top) - $early(flat) }]
  foreach side {max min} {
    set check [expr { $side eq "max" ? "setup" : "hold" }]
    foreach kind {in out} {
      if { $kind eq "in" } {
        set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 -sort_by_slack]
      }
      set worst ""
      foreach path_end $ends {
        set clock [expr { $kind eq "in" ? [get_property $path_end startpoint_clock] : [$path_end target_clk] }]
        if { $clock eq "" || $clock eq "NULL" || [get_name $clock] ne "clk_geo" } {
          continue
        }
        if { $worst eq "" || [$path_end slack] < [$worst slack] } {
          set worst $path_end
        }
      }
      if { $worst eq "" } {
        error "no $check path of clk_geo at the $kind ports"
      }
      set slack [expr { [$worst slack] * 1e12 }]
      lappend figures [list port $check $kind [format %.1f $slack] [format %.1f [expr { $slack + $moved($kind,$side) }]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
    }
  }

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out/${mode}_${corner}_hold.rpt

  # Broadcast into each slice copy
  # Each copy is timed through its own bc_* input pins, since every slice takes the broadcast at its
  # own west end, away from the spine's retiming registers. A copy without such a pin or path gets a
  # line with no figure, which the verdict fails.
  set broadcast_started [clock milliseconds]
  foreach copy $copies {
    set through {}
    set ports {}
    foreach pin [get_pins -of_objects [dict get $copy_cells $copy]] {
      set port [string range [get_full_name $pin] [string length $copy/] end]
      if { [regexp {^(bc_valid|bc_data|bc_last|bc_wake)(\[\d+\])?$} $port -> name] && [get_property $pin direction] eq "input" } {
        lappend through $pin
        lappend ports $name
      }
    }
    set absent {}
    foreach name {bc_valid bc_data bc_last bc_wake} {
      if { $name ni $ports } {
        lappend absent $name
      }
    }
    foreach side {max min} {
      set check [expr { $side eq "max" ? "setup" : "hold" }]
      if { [llength $absent] > 0 } {
        lappend figures [list broadcast $copy $check none "no input pin [join $absent {, }]"]
        continue
      }
      set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1 -sort_by_slack]
      if { [llength $paths] == 0 } {
        lappend figures [list broadcast $copy $check none "no path through its [llength $through] broadcast pins"]
        continue
      }
      set path_end [lindex $paths 0]
      lappend figures [list broadcast $copy $check [ps [$path_end slack]] [get_full_name [$path_end pin]] \
        [get_full_name [get_property $path_end startpoint]]]
    }
  }
  puts [format "Broadcast paths into %d slice copies took %.1f s" [llength $copies] \
    [expr { ([clock milliseconds] - $broadcast_started) / 1000.0 }]]

  lappend figures [list seconds [expr { ([clock milliseconds] - $started) / 1000.0 }]]
  set stream [open $out/${mode}_${corner}.txt w]
  puts $stream [list session $mode $corner [llength $copies]]
  foreach line $figures {
    puts $stream $line
  }
  close $stream
  puts "FLAT $mode $corner: [join $figures {; }]"
  exit 0
}

# Each level's own final figures, in ps by corner
proc level_figures { path what } {
  set stream [open [require_file $path "$what final slack report"]]
  set rows [dict create]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(SS|TT|FF)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> corner \
          setup_wns setup_tns hold_wns hold_tns] } {
      dict set rows $corner [dict create setup $setup_wns hold $hold_wns]
    } elseif { [string trim $line] ne "" && ![string match "corner *" $line] } {
      error "unparsed line in $path: $line"
    }
  }
  close $stream
  foreach corner {SS FF} {
    if { ![dict exists $rows $corner] } {
      error "$path has no $corner row"
    }
  }
  return $rows
}

set levels [dict create]
set level_text {}
foreach {level variable} {slice FLAT_SLICE_REPORT top FLAT_CLUSTER_REPORT} {
  if { [catch { dict set levels $level [level_figures $::env($variable) $level] } message] } {
    result levels 0 $message
  } else {
    lappend level_text "$level from $::env($variable)"
  }
}

set sessions {}
foreach mode {func shift bist} {
  foreach corner {SS FF} {
    lappend sessions ${mode}_$corner
  }
}
if { [info exists ::env(FLAT_SESSIONS)] } {
  set sessions $::env(FLAT_SESSIONS)
}

set parasitics [dict create unannotated 0 within 0 boundary 0]
set missing {}
set seconds 0.0
foreach session $sessions {
  set path $out/$session.txt
  if { ![file isfile $path] } {
    result [string map {_ " "} $session] 0 "no figures: $path is missing"
    continue
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set header [lindex $lines 0]
  if { [lindex $header 0] ne "session" || "[lindex $header 1]_[lindex $header 2]" ne $session } {
    error "$path does not begin with its session line"
  }
  lassign $header -> mode corner copies
  array unset found
  array unset regions
  array unset broadcast
  foreach line [lrange $lines 1 end] {
    switch -- [lindex $line 0] {
      missing {
        lappend missing "[lindex $line 1] ($session)"
      }
      parasitics {
        lassign $line -> kind count
        dict set parasitics $kind [expr { max([dict get $parasitics $kind], $count) }]
      }
      setup - hold {
        set found([lindex $line 0]) [lrange $line 1 end]
      }
      internal {
        set found(internal,[lindex $line 1]) [lrange $line 2 end]
      }
      reference {
        set found(reference,[lindex $line 1]) [lrange $line 2 end]
      }
      port {
        set found(port,[lindex $line 1],[lindex $line 2]) [lrange $line 3 end]
      }
      region {
        lassign $line -> side region worst total failing
        set regions($side,$region) [list $worst $total $failing]
      }
      broadcast {
        lassign $line -> copy check
        set broadcast($copy,$check) [lrange $line 3 end]
      }
      seconds {
        set seconds [expr { $seconds + [lindex $line 1] }]
      }
      default {
        error "unparsed line in $path: $line"
      }
    }
  }

  foreach group {top flat} {
    if { ![info exists found(reference,$group)] } {
      error "$path has no $group reference line"
    }
  }
  foreach check {setup hold} side {max min} {
    if { ![info exists found($check)] || ![info exists found(internal,$check)] ||
         ![info exists found(port,$check,in)] || ![info exists found(port,$check,out)] } {
      error "$path has no $check lines"
    }
    lassign $found($check) wns tns failing worst_pin
    set slice_worst ""
    set slice_copy ""
    foreach key [array names regions $side,*] {
      set region [lindex [split $key ,] 1]
      set worst [lindex $regions($key) 0]
      if { $region eq "top" || $worst eq "none" } {
        continue
      }
      if { $slice_worst eq "" || $worst < $slice_worst } {
        set slice_worst $worst
        set slice_copy $region
      }
    }
    set top_worst [lindex $regions($side,top) 0]
    set alone {}
    foreach level {slice top} {
      if { [dict exists $levels $level $corner $check] } {
        lappend alone "$level alone [dict get $levels $level $corner $check]"
      } else {
        lappend alone "$level alone not read"
      }
    }
    set worst_region [region_of $worst_pin [lmap key [array names regions $side,*] { lindex [split $key ,] 1 }]]
    lassign $found(reference,top) pin early late mean
    set text [format "WNS %s ps, TNS %s ps, %d endpoints failing, worst %s in %s; slice copies %s ps (%s), top %s ps (%s); register to register %s ps; ports in %s ps, out %s ps from %s (%s / %s ps), nearest the mean of the top's registers (%s ps)" \
      $wns $tns $failing $worst_pin $worst_region $slice_worst $slice_copy $top_worst [join $alone ", "] \
      [lindex $found(internal,$check) 0] [lindex $found(port,$check,in) 0] [lindex $found(port,$check,out) 0] \
      $pin $early $late $mean]

    # The same port paths against the register nearest the mean of every register, which judges nothing
    lassign $found(reference,flat) pin early late mean
    puts [format "FLAT_MEAN %s %s %s: ports in %s ps, out %s ps from %s (%s / %s ps), nearest the mean of every register (%s ps)" \
      $mode $corner $check [lindex $found(port,$check,in) 1] [lindex $found(port,$check,out) 1] $pin $early $late $mean]
    result ${check}_$session [expr { $wns >= 0.0 }] $text
  }

  # Broadcast into each slice copy, a line each. These figures judge nothing, but every copy must
  # have them.
  set broadcast_copies [lsort -unique [lmap key [array names broadcast] { lindex [split $key ,] 0 }]]
  set unmeasured {}
  if { [llength $broadcast_copies] != $copies } {
    lappend unmeasured "[llength $broadcast_copies] of $copies slice copies"
  }
  foreach copy [lsort -dictionary $broadcast_copies] {
    set text {}
    foreach check {setup hold} {
      if { ![info exists broadcast($copy,$check)] } {
        lappend unmeasured "$copy $check no line"
        lappend text "$check none"
        continue
      }
      lassign $broadcast($copy,$check) slack endpoint startpoint
      if { ![string is double -strict $slack] } {
        lappend unmeasured "$copy $check $endpoint"
        lappend text "$check none ($endpoint)"
        continue
      }
      lappend text [format "%s %+.1f ps at %s from %s" $check $slack $endpoint $startpoint]
    }
    puts "BROADCAST $mode $corner $copy [join $text {, }]"
  }
  if { [llength $unmeasured] > 0 } {
    result broadcast_$session 0 "no broadcast figures for [join $unmeasured {; }]"
  }
}

# Every net needs its wires, and the comparison needs both levels' own figures
set wires [format "%d drivers without parasitics, %d with loads missing within a level and %d across a slice's edge" \
  [dict get $parasitics unannotated] [dict get $parasitics within] [dict get $parasitics boundary]]
if { [llength $missing] > 0 } {
  result parasitics 0 "no SPEF read: [join [lsort -unique $missing] {, }]; $wires"
} else {
  result parasitics [expr { [tcl::mathop::+ {*}[dict values $parasitics]] == 0 }] $wires
}
if { [dict size $levels] == 2 } {
  result levels 1 "[join $level_text {, }]"
}

puts [format "FLAT sessions took %.0f s in all" $seconds]
finish flat_timing "[llength $sessions] sessions in $out"
