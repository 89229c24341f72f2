# Results and verdict of a measurement script, with the open items of signoff/pending

set results {}

proc result { item passed text } {
  global results
  lappend results [list $item $passed $text]
}

# A missing input stops the script, so that it fails and never reads as a pass
proc require_file { path what } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "$what is missing: $path"
  }
  return $path
}

# Rows keyed SCRIPT.ITEM in signoff/pending hold a miss open. A row whose item passes must go.
# PENDING_FILE names another list: the bad cases take an empty one, since a row held open for the
# design's own miss would turn their expected FAIL into OPEN.
proc finish { script subject } {
  global results
  set open_rows [dict create]
  set pending_file signoff/pending
  if { [info exists ::env(PENDING_FILE)] } {
    set pending_file $::env(PENDING_FILE)
  }
  if { [file exists $pending_file] } {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
      if { [regexp "^[string map {. \\.} $script]\\.(\\S+)\\s+(.+)$" [string trim $line] -> item reason] } {
        dict set open_rows $item $reason
      }
    }
    close $stream
  }

  set verdict PASS
  if { [llength $results] == 0 } {
    puts "FAIL $script: nothing was measured"
    set verdict FAIL
  }
  foreach entry $results {
    lassign $entry item passed text
    if { $passed && [dict exists $open_rows $item] } {
      puts "FAIL $item: $text, so the row $script.$item in $pending_file covers nothing and must go"
      set verdict FAIL
    } elseif { $passed } {
      puts "PASS $item: $text"
    } elseif { [dict exists $open_rows $item] } {
      puts "OPEN $item: $text (pending: [dict get $open_rows $item])"
      if { $verdict eq "PASS" } {
        set verdict OPEN
      }
    } else {
      puts "FAIL $item: $text"
      set verdict FAIL
    }
  }
  puts "[string toupper [string map {_ " "} $script]] $verdict: $subject"
  exit [expr { $verdict eq "FAIL" }]
}
