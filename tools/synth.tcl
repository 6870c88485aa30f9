# Words: top, output folder, constraints file, file list, then any number of
# "-blackbox MODULE" and "-lib LIBERTY" pairs for the boxes' views, and
# "-effort LEVEL" (medium unless given).
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set file_list [lindex $argv 3]
set boxes {}
set box_libs {}
set effort medium
foreach {option value} [lrange $argv 4 end] {
  switch -- $option {
    -blackbox { lappend boxes $value }
    -lib { lappend box_libs $value }
    -effort { set effort $value }
    default { error "synth.tcl: unknown word $option" }
  }
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cells $kit/sky130_fd_sc_hd

# LIBRARIES
# The slow corner gives the time unit, so it is read first and the macros last.
# Scan flops are barred so that the swap after the floorplan finds a plain flop
# everywhere. Enable flops are barred too, because their scan twin costs about
# 0.2 ns more on each path than a plain scan flop behind a mux. Latches and
# delay cells have no use here.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dl*
}
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
foreach lib $box_libs {
  read_liberty $lib
}
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef

# SOURCES
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $sources

# REGISTERS
# Registers keep the names and polarity of the RTL, so that the register-level
# checks against the RTL pair every flop, constant and duplicate ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set_thread_count 8
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort $effort -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
