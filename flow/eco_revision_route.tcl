# ECO revision, second step: detailed routing of the nets that the repair step routed globally

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_repair.odb eco_1_repair.sdc
set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report -verbose 1

# Nets that the router left with violations lose their wires and are routed again. At the top the
# first route of the ECO left 81 markers in the west strip's fan-out, where the new buffers crowd
# the beat's wires (run-06 database).
for {set round 1} {$round <= 2} {incr round} {
  set names [lsort -unique [regexp -all -inline {net:\S+} [exec cat $report]]]
  if {[llength $names] == 0} break
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $names] nets with violations routed again"
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report -verbose 1
}

write_db $::env(RESULTS_DIR)/eco_2_route.odb
