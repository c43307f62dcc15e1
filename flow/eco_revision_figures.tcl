# Figures of an ECO step: setup at the slow corner, hold at both, and the transition misses

proc eco_failing_ends {corner} {
  llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}

proc eco_figures {label} {
  set reports $::env(REPORTS_DIR)
  set out [open $reports/eco_figures.rpt a]
  puts $out [format "%s setup_wns_ps %.1f" $label [worst_slack -max -corner slow]]
  puts $out [format "%s setup_tns_ps %.1f" $label [total_negative_slack -max -corner slow]]
  foreach corner {slow fast} {
    puts $out [format "%s hold_wns_%s_ps %.1f" $label $corner [worst_slack -min -corner $corner]]
    puts $out [format "%s hold_tns_%s_ps %.1f" $label $corner [total_negative_slack -min -corner $corner]]
    puts $out [format "%s hold_failing_%s %d" $label $corner [eco_failing_ends $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_${label}_electrical.rpt
  set misses [regexp -all -line {\(VIOLATED\)$} [exec cat $reports/eco_${label}_electrical.rpt]]
  puts $out "$label electrical_misses $misses"
  close $out
  puts "eco figures $label:\n[exec grep "^$label " $reports/eco_figures.rpt]"
}
