# PARTITION VIEWS
# One corner loaded, so that the model holds that corner's delays only.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# The model must not carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUT)/$::env(LEVEL)_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef
