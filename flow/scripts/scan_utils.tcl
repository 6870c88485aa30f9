proc inst_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Number of pins and ports on a net besides its driver
proc other_connections { net } {
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
}

# Removes a cell whose outputs drive nothing, then any driver that this
# leaves without loads, such as the tie behind a buffer.
proc remove_unloaded { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [is_supply $iterm] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [other_connections $net] > 0 } {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Buffer from a net to an output port, in place of the port's present driver
proc drive_port { port_name source_net buffer_master } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set name [regsub -all {[\[\]]} "${port_name}_driver" {_}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $port_net
  return $buffer
}

# Net on a flop's Q, made if the flop uses only its other output
proc output_net { inst } {
  set iterm [$inst findITerm Q]
  if { [$iterm getNet] eq "NULL" } {
    set name [regsub -all {[\[\]\$\\.]} "[$inst getName]_q" {_}]
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

proc is_supply { iterm } {
  return [expr { [[$iterm getMTerm] getSigType] in {POWER GROUND} }]
}
