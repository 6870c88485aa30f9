# SUPPLY NETS
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# GRID
# Rails on met1 and straps on met4. The straps are the block's supply pins,
# which the top's met5 straps cross and join.
define_pdn_grid -name core_grid -voltage_domains Core -pins met4
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.60 -offset 6.90 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
