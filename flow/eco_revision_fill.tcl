# ECO revision, last step: fill again; the flow's final report then extracts and times the layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_1_repair.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
