source $::env(LAYOUT_SCRIPTS)/tie_padding.tcl
source $::env(LAYOUT_SCRIPTS)/corridor_trunks.tcl
source $::env(LAYOUT_SCRIPTS)/column_plates.tcl
