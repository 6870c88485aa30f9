read_db $::env(DB)
write_verilog $::env(NETLIST)

# PARASITICS
# The kit's extraction rules, maximum for the slow corner, minimum for the
# fast one and nominal for the typical one, the sets that sign-off takes.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach { corner set } {SLOW max FAST min TYPICAL nom} {
  define_process_corner -ext_model_index 0 $set
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$set.calibre
  write_spef $::env(SPEF_$corner)
}
