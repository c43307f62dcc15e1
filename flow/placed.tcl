# After global placement: the scan_en tree, density blockages cleared, and the placed figures

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Blockages with a density limit only steer the global placer. Legalizing would count the taps under
# them as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

if {[info exists ::env(PORT_BUFFER_PINS)] || [info exists ::env(PORT_BUFFER_OUTPUT_PINS)]} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}

set reports $::env(REPORTS_DIR)

# timing at the slow corner and area
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# congestion from a global route of the placed cells
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt
