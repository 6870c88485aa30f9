source $::env(LAYOUT_SCRIPTS)/scan_utils.tcl

# SCAN FLOPS
# Synthesis leaves plain flops. Each becomes the kit's scan twin of the same
# drive (df* to sdf*) under its own name, with its enable on scan_en. The
# database cannot swap masters whose pins differ, so each flop is rebuilt.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "The design has no scan_en net."
}

set plain_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]] } {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {__df} $master_name {__sdf}]]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "$master_name has no scan twin in the kit."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![is_supply $iterm] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

utl::info FLW 912 "Swapped $swapped flops for their scan twins."
