# BAND MEMBERSHIP
# A cell outside every group takes the band of the registers that it feeds:
# the fan-in cones of a band's members join it first, so that the wires
# between bands are register outputs. Cells left over (those that feed only
# blocks or ports) take the group of their nearest member, counted in nets:
# first over nets of up to 40 pins, so that resets and enables join no unit
# to another, then over any net for the buffers of those. Placed cells that
# no member reaches, such as repair buffers between a partition and its
# SRAMs, join the band nearest to them. Repair and tie cells are added so
# before each legalization, since the placer keeps cells outside the groups
# out of the band regions, which leaves them almost no room. Cells that the
# floorplan fixed, such as the core clock mux, join no band.
proc band_candidate { inst } {
  set master [$inst getMaster]
  return [expr { [$inst getGroup] eq "NULL" && ![$master isBlock] && ![$inst isFixed]
                 && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} }]
}

proc join_bands { } {
  set block [ord::get_db_block]
  foreach band {north centre south} {
    if { [$block findGroup ${band}_units] eq "NULL" } {
      utl::error FLW 951 "The design has no group ${band}_units."
    }
  }

  # Members of every group lead, the capture registers' too, so that the
  # buffers between an SRAM and its capture registers stay in the read gap.
  set frontier {}
  foreach group [$block getGroups] {
    lappend frontier {*}[$group getInsts]
  }

  set joined 0

  # Fan-in cones
  set next $frontier
  while { $next != {} } {
    set current $next
    set next {}
    foreach inst $current {
      set group [$inst getGroup]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]
             || [llength [$net getITerms]] > 40 } {
          continue
        }
        foreach pin [$net getITerms] {
          set driver [$pin getInst]
          if { [$pin isOutputSignal] && [band_candidate $driver] } {
            $group addInst $driver
            lappend next $driver
            lappend frontier $driver
            incr joined
          }
        }
      }
    }
  }

  # Nearest member
  foreach largest_net {40 1000000} {
    set visited [dict create]
    set next $frontier
    while { $next != {} } {
      set current $next
      set next {}
      foreach inst $current {
        set group [$inst getGroup]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $visited [$net getName]] } {
            continue
          }
          dict set visited [$net getName] 1
          set pins [$net getITerms]
          if { [llength $pins] > $largest_net } {
            continue
          }
          foreach pin $pins {
            set neighbour [$pin getInst]
            if { [band_candidate $neighbour] } {
              $group addInst $neighbour
              lappend next $neighbour
              incr joined
            }
          }
        }
      }
      lappend frontier {*}$next
    }
  }
  # Placed cells that no member reaches
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { ![band_candidate $inst] || ![$inst isPlaced] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest {}
    foreach band {north centre south} {
      set group [$block findGroup ${band}_units]
      foreach box [[$group getRegion] getBoundaries] {
        set dx [expr { max([$box xMin] - $x, 0, $x - [$box xMax]) }]
        set dy [expr { max([$box yMin] - $y, 0, $y - [$box yMax]) }]
        set distance [expr { $dx + $dy }]
        if { $nearest == {} || $distance < [lindex $nearest 0] } {
          set nearest [list $distance $group]
        }
      }
    }
    [lindex $nearest 1] addInst $inst
    incr joined
  }

  foreach band {north centre south} {
    set count [llength [[$block findGroup ${band}_units] getInsts]]
    utl::info FLW 950 "$count cells in the $band band."
  }
  utl::info FLW 952 "$joined cells joined a band."
}
