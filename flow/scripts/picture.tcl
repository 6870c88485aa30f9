# PICTURE
# The placed top from its DEF, without the routing tracks and the grid.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 800 -display_option {{Tracks/Pref} false} -display_option {{Tracks/Non Pref} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} $::env(PICTURE)
