# REPAIR BEHIND THE TREE
# The port budgets count from the tree's mean arrival, which the constraints
# find only once the tree is built, so they are read again before setup and
# hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# SCAN INPUTS
# The functional constraints hold the scan inputs at 0, so their paths into
# the first flop of each chain got no hold repair and missed hold in shift
# at sign-off. They are timed here as in shift: no earlier than the mean
# clock arrival. Their setup belongs to shift, with 20 ns of the 40 ns
# period, so the late delay is left at 0.
if { [info exists ::env(SCAN_INPUTS)] } {
  set scan_inputs [get_ports $::env(SCAN_INPUTS)]
  set scan_clock [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
  unset_case_analysis $scan_inputs
  set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
  set_input_delay {*}$scan_clock -max 0.0 $scan_inputs
}

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so the setup repair sees no
# path through its buffer tree and may take buffers out, and no later repair
# buffers a constant net. Once that left one buffer driving 266 scan enables
# at 3.4 ns against the 1.5 ns limit. The tree stays as placement built it.
proc hold_buffer_tree { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          hold_buffer_tree [$output getNet]
        }
      }
    }
  }
}
hold_buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
