set failures 0

# LISTED MISSES
# A miss listed in signoff/pending as PREFIX/LEVEL/ITEM is printed and not
# counted. A listed item that passes is counted, so a stale row shows.
set listed [dict create]
set pending_file [file join [file dirname [info script]] .. .. signoff pending]
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if { [string match "$prefix/$level/*" $key] } {
      dict set listed [lindex [split $key /] 2] 1
    }
  }
  close $handle
}

# VERDICTS
# Each unlisted miss makes the run exit 1, and so does a check that cannot run.

proc pass { name detail } {
  global failures listed
  if { [dict exists $listed $name] } {
    puts "CHECK $name: pass but listed in signoff/pending ($detail)"
    incr failures
  } else {
    puts "CHECK $name: pass ($detail)"
  }
}

proc fail { name detail } {
  global failures listed
  if { [dict exists $listed $name] } {
    puts "CHECK $name: FAIL, listed in signoff/pending ($detail)"
  } else {
    puts "CHECK $name: FAIL ($detail)"
    incr failures
  }
}

proc expect { name condition detail } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $name $detail
  } else {
    fail $name $detail
  }
}
