# After global routing and its repairs: a full route again, then the figures on its parasitics

# The flow routes the nets that its repairs touched incrementally, which left one or two tracks of
# overflow on hundreds of edges where the first full route had almost none, so the level is routed
# again in full once the repairs are done.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

source [file join [file dirname [info script]] figures.tcl]
stage_figures 5_1_grt
