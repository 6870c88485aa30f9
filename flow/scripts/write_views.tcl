# PARTITION VIEWS
# One corner loaded, so that the model holds that corner's delays only, from
# the routed database with its wires extracted by that corner's rules.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction reaches timing only through a SPEF read back.
set spef $::env(OUT)/views/$::env(LEVEL)_$::env(CORNER).spef
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# TIMING MODEL
# The model must not carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUT)/$::env(LEVEL)_$::env(CORNER).lib

# ABSTRACT
# From the routed database the abstract states each signal pin's gate and
# diffusion area and the partition's own metal on it, so that the top's
# antenna check sees what lies behind the pin. Every pin whose net reaches a
# gate or a diffusion inside must state them; unread inputs reach neither.
set lef $::env(OUT)/$::env(LEVEL).lef
write_abstract_lef -bloat_occupied_layers $lef

set stated {}
set pin ""
set source [open $lef r]
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    continue
  }
  if { $pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s} $line] } {
    lappend stated $pin
    set pin ""
  }
}
close $source

set reached {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm hasDefaultAntennaModel] || [llength [$mterm getDiffArea]] > 0 } {
      lappend reached [$bterm getName]
      break
    }
  }
}
set missing {}
foreach name $reached {
  if { $name ni $stated } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  error "abstract: [llength $missing] pins without antenna areas, such as [lindex $missing 0]"
}
puts "abstract: [llength $stated] pins with antenna areas, [llength $reached] reach a gate or diffusion"
