source $::env(LAYOUT_SCRIPTS)/scan_utils.tcl
source $::env(SCAN_PLAN)
set block [ord::get_db_block]

# FIRST PLACEMENT
# Chains are ordered by location. The flow skips its own first pass when
# every pin is placed, so this one gives the cells their places.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density $::env(PLACE_DENSITY) -skip_io
}

# FLOPS BY DOMAIN
set domain_of [dict create]
foreach {clock_name bits} $scan_domains {
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    if { [dict exists $domain_of $inst] } {
      utl::error FLW 920 "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock_name."
    }
    dict set domain_of $inst $clock_name
  }
}
set unassigned {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of $inst] } {
    lappend unassigned [$inst getName]
  }
}
if { $unassigned != {} } {
  utl::error FLW 921 "[llength $unassigned] scan flops have no chain clock, such as [lindex $unassigned 0]."
}

# SYNCHRONIZERS
# A first stage drives only its second stage, also along the chain, so the
# two go into a chain as one unit.
set follower [dict create]
foreach inst [dict keys $domain_of] {
  set name [$inst getName]
  foreach pattern $synchronizer_patterns {
    if { ![regexp $pattern $name] } {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || [dict get $domain_of [lindex $loads 0]] ne [dict get $domain_of $inst] } {
      utl::error FLW 922 "Synchronizer stage $name does not drive exactly one flop of its domain."
    }
    dict set follower $inst [lindex $loads 0]
  }
}
set followers [dict values $follower]

# CHAIN ORDER
# The flops of a domain are split by x into as many columns as it has chains.
# Each chain runs north up the west half of its column and back south down
# the east half, in bands of 20 um, so both ends lie near the south edge
# where the scan ports are.
set band 20.0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock_name bits} $scan_domains {
  set units {}
  foreach inst [dict keys $domain_of] {
    if { [dict get $domain_of $inst] ne $clock_name || [lsearch -exact $followers $inst] >= 0 } {
      continue
    }
    set members [list $inst]
    while { [dict exists $follower [lindex $members end]] } {
      lappend members [dict get $follower [lindex $members end]]
    }
    lassign [inst_centre $inst] x y
    lappend units [list $x $y $members]
  }
  set units [lsort -real -index 0 $units]
  set chains [llength $bits]
  set per_chain [expr { int(ceil([llength $units] / double($chains))) }]

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set column [lrange $units [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
    set half [expr { [llength $column] / 2 }]
    set keyed {}
    foreach unit [lrange $column 0 [expr { $half - 1 }]] {
      lassign $unit x y
      set row [expr { int($y / $band) }]
      lappend keyed [list [expr { 2 * $row }] [expr { $row % 2 ? -$x : $x }] $unit]
    }
    foreach unit [lrange $column $half end] {
      lassign $unit x y
      set row [expr { int($y / $band) }]
      lappend keyed [list [expr { 1000000 - 2 * $row }] [expr { $row % 2 ? $x : -$x }] $unit]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set bit [lindex $bits $chain]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    foreach entry $keyed {
      foreach inst [lindex $entry 2 2] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
        incr length
      }
    }
    drive_port "scan_out\[$bit\]" $previous sky130_fd_sc_hd__buf_2
    puts $report "chain $bit clock $clock_name flops $length"
  }
}
close $report
global_connect
