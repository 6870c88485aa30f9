source $::env(LAYOUT_SCRIPTS)/tie_padding.tcl
source $::env(LAYOUT_SCRIPTS)/band_join.tcl
join_bands
