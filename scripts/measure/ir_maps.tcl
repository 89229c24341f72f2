# Drop of each rail through both levels at 1.25 times peak, against the specification's limit (tclsh)

source scripts/measure/verdict.tcl

set out $::env(IR_OUT)
set limit_total 3.0
set slice_master mvr_slice

set figures_file [require_file $out/figures.txt "figures of ir_maps.py"]
set stream [open $figures_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream

# Figures of each level and rail, and each slice copy's drop at its pins in the cluster
set levels {}
set copies [dict create VDD {} VSS {}]
foreach line $lines {
  switch -- [lindex $line 0] {
    level {
      if { [llength $line] != 11 } {
        error "unparsed line in $figures_file: $line"
      }
      lassign $line - level folder - power_mw - supply - odb - feed
      dict set levels $level [dict create folder $folder power_mw $power_mw odb $odb feed $feed]
    }
    drop {
      if { [llength $line] != 9 } {
        error "unparsed line in $figures_file: $line"
      }
      lassign $line - level net percent millivolts place x y pins
      dict set levels $level drop $net [list $percent $millivolts $place $x $y $pins]
    }
    map {
      lassign $line - level net path
      require_file $path "map of $level $net"
      dict set levels $level map $net $path
    }
    block {
      if { [llength $line] != 7 } {
        error "unparsed line in $figures_file: $line"
      }
      lassign $line - level net name master percent millivolts
      if { $level eq "mvr_cluster" && $master eq $slice_master } {
        dict lappend copies $net [list $name $percent $millivolts]
      }
    }
    default {
      error "unparsed line in $figures_file: $line"
    }
  }
}

foreach level {mvr_slice mvr_cluster} {
  if { ![dict exists $levels $level] } {
    error "$figures_file has no figures of $level"
  }
  set figures [dict get $levels $level]
  foreach net {VDD VSS} {
    foreach key {drop map} {
      if { ![dict exists $figures $key $net] } {
        error "$figures_file has no $key of $level $net"
      }
    }
    lassign [dict get $figures drop $net] percent millivolts place x y pins
    puts [format "IR %s %s: %.2f%% (%.2f mV) at %s (%s, %s) um over %d pins, at 1.25 times %.1f mW, map %s" \
      $level $net $percent $millivolts $place $x $y $pins [dict get $figures power_mw] [dict get $figures map $net]]
  }
  puts "IR $level: run of [dict get $figures folder] on the database [dict get $figures odb], [dict get $figures feed]"
}

# The levels' drops add. Every copy of the slice has the slice's own worst drop, on top of the
# cluster's drop at that copy's pins, and the worst copy sets the total. With the cluster's own worst
# in place of the copy's, the sum is an upper bound, printed beside it.
foreach net {VDD VSS} {
  set item total_[string tolower $net]
  if { [llength [dict get $copies $net]] == 0 } {
    result $item 0 "the cluster's figures have no copy of $slice_master"
    continue
  }
  lassign [dict get $levels mvr_slice drop $net] slice_percent - slice_place
  lassign [dict get $levels mvr_cluster drop $net] cluster_percent - cluster_place
  set worst_copy [lindex [lsort -real -decreasing -index 1 [dict get $copies $net]] 0]
  lassign $worst_copy copy copy_percent
  set total [expr { $slice_percent + $copy_percent }]
  set bound [expr { $slice_percent + $cluster_percent }]
  result $item [expr { $total <= $limit_total }] \
    [format "%.2f%% in %s (the slice's %.2f%% at %s, the cluster's %.2f%% at its pins), at most %.1f%%; %.2f%% with the cluster's worst %.2f%% at %s" \
      $total $copy $slice_percent $slice_place $copy_percent $limit_total $bound $cluster_percent $cluster_place]
}

finish ir_maps "[dict get $levels mvr_slice folder] and [dict get $levels mvr_cluster folder] at 1.25 times peak"
