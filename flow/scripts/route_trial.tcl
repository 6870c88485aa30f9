# GLOBAL ROUTE TRIAL
# The placed database routed globally with the platform's layer settings,
# before the clock tree, to judge routability at placement.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT)/reports/congestion.rpt
