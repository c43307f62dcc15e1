# Figures of a stage for the run table: setup at the slow corner, hold at the fast one, area,
# utilization, clock latency and skew, and the worst paths

proc stage_figures {stage} {
  set reports $::env(REPORTS_DIR)
  set block [ord::get_db_block]

  # Cells apart from fillers and taps, macros apart, over the core and over the rows
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set hold_buffers 0
  set hold_buffer_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_buffer_area [expr {$hold_buffer_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set out [open $reports/${stage}_figures.rpt w]
  puts $out "stage $stage"
  puts $out [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
  puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
  puts $out [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
  puts $out [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]
  puts $out [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]
  puts $out "cells $cells"
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "rows_full_pct %.1f" [expr {100 * $cell_area / $row_area}]]
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $out "hold_buffers $hold_buffers"
  puts $out [format "hold_buffer_area_pct %.2f" [expr {100 * $hold_buffer_area / max($cell_area, 1)}]]
  close $out

  # clock arrival at the pins of hardened partitions, without their inner latency
  set out [open $reports/${stage}_figures.rpt a]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::env(CTS_SRAM_MASTERS)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts $out [format "partition_clock_arrival_ps %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  close $out

  # A hardened partition's clock pin counts with the latency inside it, from its view.
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $reports/${stage}_figures.rpt
    report_clock_skew -include_internal_latency -corner $corner -digits 1 >> $reports/${stage}_figures.rpt
  }
  report_checks -path_delay max -corner slow -group_path_count 100 -format end -digits 1 \
    > $reports/${stage}_setup_ends.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  puts "figures: [exec cat $reports/${stage}_figures.rpt]"
}
