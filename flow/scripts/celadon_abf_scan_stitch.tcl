source $::env(LAYOUT_SCRIPTS)/scan_stitch.tcl

# SCAN OUTPUT GATES
# Each scan output, the partitions' chains too, passes an AND gate with
# scan_en, so that outside shift the ports are held low and functional
# timing needs no exception on them. A buffer stands between the gate and
# the port.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    utl::error FLW 950 "scan_out\[$bit\] has no driver."
  }
  set driver_inst [$driver getInst]
  if { [string match *_driver [$driver_inst getName]] && [[$driver_inst getMaster] getName] eq "sky130_fd_sc_hd__buf_2" } {
    set chain_end [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
  } else {
    set chain_end [odb::dbNet_create $block scan_out_${bit}_chain]
    $driver disconnect
    $driver connect $chain_end
  }
  set gated [odb::dbNet_create $block scan_out_${bit}_gated]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2] scan_out_${bit}_gate]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_${bit}_driver]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net
  incr gates
}
if { $gates != 32 } {
  utl::error FLW 951 "$gates scan outputs gated, 32 expected."
}
global_connect
puts "scan output gates: $gates"
