# Sourced by the flow after global routing and its repairs (POST_GLOBAL_ROUTE_TCL).
global_connect
set ::dcmp_stage 5_1_grt
source $::env(DCMP_SCRIPTS)/stage_report.tcl
