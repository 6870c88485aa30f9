read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FEED POINTS
# Each via from the top's met5 down to a partition's met4 supply pins feeds
# that partition. Its place is written in the partition's own frame, one
# file for each instance and net.
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rotate_cell" } {
    continue
  }
  incr partitions
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach net_name {vccd1 vssd1} {
    set feeds {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via [$swire getWires] {
        if { ![$via isVia] } {
          continue
        }
        set definition [$via getTechVia]
        if { $definition eq "NULL" } {
          set definition [$via getBlockVia]
        }
        if { [[$definition getBottomLayer] getName] ne "met4" || [[$definition getTopLayer] getName] ne "met5" } {
          continue
        }
        set x [expr { ([$via xMin] + [$via xMax]) / 2 }]
        set y [expr { ([$via yMin] + [$via yMax]) / 2 }]
        if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
          continue
        }
        set local_x [expr { $orient in {MY R180} ? [$box xMax] - $x : $x - [$box xMin] }]
        set local_y [expr { $orient in {MX R180} ? [$box yMax] - $y : $y - [$box yMin] }]
        lappend feeds [format "%.3f, %.3f, %.3f" [expr { $local_x / double($dbu) }] [expr { $local_y / double($dbu) }] \
          [expr { min([$via getDX], [$via getDY]) / double($dbu) }]]
      }
    }
    if { [llength $feeds] == 0 } {
      error "no met5 via feeds $net_name of [$inst getName]"
    }
    set file [open $::env(OUT)/feeds_[$inst getName]_$net_name.txt w]
    puts $file [join $feeds "\n"]
    close $file
    puts "[$inst getName] $net_name: [llength $feeds] feed points"
  }
}
if { $partitions != 4 } {
  error "$partitions partitions in $::env(DB), 4 expected"
}
