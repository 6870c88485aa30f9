set failures 0
set mode $::env(MODE)
set corner $::env(CORNER)
set partitions {u_rotate0 u_rotate1 u_rotate2 u_rotate3}

proc miss { text } {
  global failures
  puts "FLAT MISS $text"
  incr failures
}

# LISTED MISSES
# A budget miss listed in signoff/pending as
# flat-timing/MODE_CORNER/INSTANCE/GROUP, or a path group's miss as
# flat-timing/MODE_CORNER/CHECK/GROUP, is printed and not counted. A listed
# item that is met is counted, so that a stale row shows.
set listed [dict create]
set pending_file [file join [file dirname [info script]] .. .. signoff pending]
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if { [string match "flat-timing/${mode}_${corner}/*" $key] } {
      dict set listed [join [lrange [split $key /] 2 end] /] 0
    }
  }
  close $handle
}

proc budget_miss { instance group text } {
  global listed
  if { [dict exists $listed $instance/$group] } {
    puts "FLAT MISS $text, listed in signoff/pending"
    dict set listed $instance/$group 1
  } else {
    miss $text
  }
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  return $path
}

# PARTITION BUDGETS
# The specification's shares of each port group, in ns: the top's share as
# the delay at the pin from the mean clock arrival at the partition's
# registers, and the partition's share as the rest of the period less the
# setup uncertainty. In shift every port gives the top 20 ns.
set budgets {
  angle      in  {angle_*}                                      5.0 4.7
  pivot      out {pivot_*}                                      5.5 4.2
  feed       in  {elem_* cmd_* cell_index*}                     5.5 4.2
  report     out {beam_* done_* ecc_* scan_out*}                5.5 4.2
  sram_read  out {ram_re_rd_en ram_re_rd_addr* ram_im_rd_en ram_im_rd_addr*} 4.5 5.2
  sram_data  in  {ram_re_rd_data* ram_im_rd_data*}              5.0 4.7
  sram_write out {ram_re_wr_* ram_im_wr_*}                      5.5 4.2
  reset      in  {rst_n}                                        4.0 5.7
}
set shift_shares {20.0 19.7}
set core_clock [dict get {func core_clk shift test_clk} $mode]

proc run_flat { } {
  global mode corner partitions budgets shift_shares core_clock

  # DESIGN
  # The partition's own netlist takes the place of its timing view, and each
  # copy gets the partition's parasitics under its instance path.
  foreach lib $::env(LIBS) {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file $::env(TOP_NETLIST)]
  read_verilog [need_file $::env(PARTITION_NETLIST)]
  link_design celadon_abf
  read_spef [need_file $::env(TOP_SPEF)]
  foreach instance $partitions {
    read_spef -path $instance [need_file $::env(PARTITION_SPEF)]
  }
  set ::clock_tree_built 1
  read_sdc [need_file $::env(SDC)]
  set_propagated_clock [all_clocks]

  set report [open $::env(REPORT) w]
  puts $report "mode $mode corner $corner"
  puts $report "top [file normalize $::env(TOP_SPEF)]"
  puts $report "partition [file normalize $::env(PARTITION_SPEF)]"

  check_annotation $report

  # SLACK
  # Every endpoint once, by path group: setup and recovery late, hold and
  # removal early
  foreach { check delay } {setup max hold min} {
    puts $report ""
    puts $report [format "%-6s %-20s %10s %12s %8s" $check group wns_ns tns_ns failing]
    set groups [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
      set group [$path path_group_name]
      set slack [get_property $path slack]
      if { ![string is double -strict $slack] } {
        error "unread slack '$slack' in group $group"
      }
      if { ![dict exists $groups $group] } {
        dict set groups $group {wns {} tns 0.0 failing 0}
      }
      set entry [dict get $groups $group]
      if { [dict get $entry wns] eq {} || $slack < [dict get $entry wns] } {
        dict set entry wns $slack
      }
      if { $slack < 0.0 } {
        dict set entry tns [expr { [dict get $entry tns] + $slack }]
        dict incr entry failing
      }
      dict set groups $group $entry
    }
    if { [dict size $groups] == 0 } {
      error "no $check path found"
    }
    foreach group [lsort [dict keys $groups]] {
      set entry [dict get $groups $group]
      puts $report [format "%-6s %-20s %10.3f %12.3f %8d" $check $group [dict get $entry wns] [dict get $entry tns] [dict get $entry failing]]
      if { [dict get $entry wns] < 0.0 } {
        budget_miss $check $group "$mode $corner $check $group WNS [format %.3f [dict get $entry wns]] ns, [dict get $entry failing] endpoints"
      }
    }
  }

  # BOUNDARY PATHS
  # The edge of a partition is taken at its first cell on an input and its
  # last cell on an output, so the wire across the edge counts to the top.
  # The top's share is the late arrival there less the mean clock arrival at
  # the partition's registers; the partition's share is the rest of the
  # setup window once the slack is taken off. The early arrival there, from
  # the same mean, is held to the minimum delays of 0.
  puts $report ""
  puts $report [format "%-9s %-10s %-3s %6s %8s %6s %8s %9s %8s %9s %5s" \
    instance group dir top used part used slack_ns min_ns hold_ns pins budget]
  foreach instance $partitions {
    set mean [partition_clock_mean $instance $core_clock]
    puts $report "# $instance mean clock arrival [format %.3f $mean] ns"
    foreach { group direction patterns top_share partition_share } $budgets {
      if { $mode eq "shift" } {
        lassign $shift_shares top_share partition_share
      }
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
      }
      if { [llength $pins] == 0 } {
        error "no pin of $instance matches $patterns"
      }
      set late [boundary_figures $instance $direction $pins max $mean]
      set early [boundary_figures $instance $direction $pins min $mean]
      if { [dict get $late paths] == 0 } {
        puts $report [format "%-9s %-10s %-3s %6.1f %8s %6.1f %8s %9s %8s %9s %5d %s" \
          $instance $group $direction $top_share - $partition_share - - - - [llength $pins] "no timed path"]
        continue
      }
      set top_used -
      if { [dict get $late top] > -1e8 } {
        set top_used [format %.3f [dict get $late top]]
      }
      set verdict ok
      if { ($top_used ne "-" && $top_used > $top_share) || [dict get $late partition] > $partition_share || [dict get $early low] < 0.0 } {
        set verdict MISS
        budget_miss $instance $group [format "%s %s %s %s: top %s of %.1f ns, partition %.3f of %.1f ns, early %.3f ns" \
          $mode $corner $instance $group $top_used $top_share [dict get $late partition] $partition_share [dict get $early low]]
      }
      puts $report [format "%-9s %-10s %-3s %6.1f %8s %6.1f %8.3f %9.3f %8.3f %9.3f %5d %s" \
        $instance $group $direction $top_share $top_used $partition_share [dict get $late partition] \
        [dict get $late slack] [dict get $early low] [dict get $early slack] [llength $pins] $verdict]
    }
  }
  close $report
}

# Drivers whose net has loads but no parasitics
proc check_annotation { report } {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      error "unread line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend loaded $name
    }
  }
  puts $report "unannotated loaded drivers [llength $loaded] [lrange $loaded 0 4]"
  if { [llength $loaded] > 0 } {
    miss "[llength $loaded] driven nets without parasitics, first [lindex $loaded 0]"
  }
}

# Mean of the early and late clock arrival at the rising-edge registers of
# one partition
proc partition_clock_mean { instance clock_name } {
  set clock [get_clocks $clock_name]
  set head "($clock_name ^) r "
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { ![string match $instance/* [get_full_name $pin]] } {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
      error "unread clock arrival at [get_full_name $pin]: $text"
    }
    set sum [expr { $sum + ($early + $late) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    error "no register of $instance on $clock_name"
  }
  return [expr { $sum / $count }]
}

# Worst figures over the paths through a group of partition pins: late
# shares and slack, or the earliest arrival at the edge and the hold slack
proc boundary_figures { instance direction pins delay mean } {
  set figures [dict create paths 0 top -1e9 partition -1e9 low 1e9 slack 1e9]
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set inside {}
    foreach point $points {
      lappend inside [string match $instance/* [get_full_name [get_property $point pin]]]
    }
    if { $direction eq "in" } {
      set index [lsearch -exact $inside 1]
      set crosses [expr { $index > 0 }]
    } else {
      set index [expr { [lsearch -exact $inside 0] - 1 }]
      set crosses [expr { $index >= 0 && [lindex $inside 0] == 1 }]
    }
    if { !$crosses } {
      continue
    }
    set arrival [get_property [lindex $points $index] arrival]
    set slack [get_property $path slack]
    dict incr figures paths
    dict set figures slack [expr { min([dict get $figures slack], $slack) }]
    if { $delay eq "min" } {
      dict set figures low [expr { min([dict get $figures low], $arrival - $mean) }]
      continue
    }

    # Setup window: the period less the uncertainty, in ns
    set seconds [expr { [$path target_clk_time] - ([$path target_clk_arrival] + [$path crpr] - [$path margin] - [$path data_required_time]) }]
    set window [expr { $seconds * 1e9 }]
    if { $direction eq "in" } {
      set top [expr { $arrival - $mean }]
      set partition [expr { $window - $top - $slack }]
    } else {
      set partition [expr { $arrival - $mean }]
      set top [expr { $window - $partition - $slack }]
    }
    dict set figures partition [expr { max([dict get $figures partition], $partition) }]

    # A path that starts or ends at a port of the chip, such as a scan chain
    # between a partition and the chip's scan pins, spends the rest of its
    # window under the chip's own port budget, so its top share is not
    # judged here.
    set far [expr { $direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint] }]
    if { [string first / [get_full_name $far]] >= 0 } {
      dict set figures top [expr { max([dict get $figures top], $top) }]
    }
  }
  return $figures
}

if { [catch run_flat message] } {
  puts "FLAT MISS run: $message"
  incr failures
} else {
  dict for {key seen} $listed {
    if { !$seen } {
      miss "$mode $corner $key: listed in signoff/pending, but within its budget"
    }
  }
}
puts "FLAT $mode $corner: $failures misses"
exit [expr { $failures > 0 }]
