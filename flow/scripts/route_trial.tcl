source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# A trial global route of the placed design, to judge congestion before the tree. The
# clock nets are routed as plain nets here, which overstates their share.
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_trial_congestion.rpt
