# Checks that stop the flow at placement: constraints, macros and supplies

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
set failures 0

# every endpoint constrained and every register clocked
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $setup_text
# Only the check's own findings count, not the notes that the partitions' models print beside them.
if {[regexp -line {^Warning:} $setup_text]} {
  puts "placed checks: unconstrained endpoints or unclocked registers"
  incr failures
}

# macros and partitions fixed, inside the die and apart
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "placed checks: macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "placed checks: macro [$inst getName] reaches past the die"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "placed checks: macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}

# Every supply joined: the grid and the macros' pins, since cells are not on their rows before
# detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "placed checks: $message"
    incr failures
  }
}

if {$failures} {
  error "placed checks: $failures failed"
}
puts "placed checks: passed"
