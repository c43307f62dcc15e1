# Slew and load limits of one level at one corner, on the layout tool's extraction of the routed
# layout. The top is timed with its partitions as their Liberty views, as sign-off times it, so that
# each partition pin keeps the limit of its view.
#
# Environment: EL_TOP, EL_NETLIST, EL_SPEF, EL_LIBS, EL_SDC, EL_CORNER, EL_REPORT.
# Prints "electrical LEVEL CORNER: ..." and exits 1 on any pin over its limit, and on anything that
# keeps the check from reading the design or its report.

proc fail {message} {
  puts "FAIL electrical: $message"
  exit 1
}

foreach lib $::env(EL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(EL_NETLIST)
link_design $::env(EL_TOP)
read_sdc $::env(EL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EL_SPEF)

# every driver of a load must carry parasitics, or the slews are guesses; outputs that drive nothing
# (an adder's unused carry, say) have no wire to extract
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "unread driver in the annotation report: $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] drivers of loads without parasitics, such as [lrange $bare 0 4]"
}
puts "parasitics: $unannotated drivers without parasitics, none of them with a load"

# the timer's own counts, and its report of each pin over, which must agree
set slew_over [sta::max_slew_violation_count]
set load_over [sta::max_capacitance_violation_count]
set worst_slew_slack [sta::max_slew_check_slack]
with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
set out [open $::env(EL_REPORT) w]
puts $out $report
close $out

set listed 0
set worst_pin ""
set worst_slack 0.0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    incr listed
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin "$pin [format %.1f $value] against [format %.1f $limit]"
    }
  } elseif {[string match *VIOLATED* $line]} {
    fail "unread report line: $line"
  }
}
set over [expr {$slew_over + $load_over}]
if {$listed != $over} {
  fail "the report lists $listed pins over, the counts say $slew_over slew and $load_over load"
}
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
set summary "electrical $::env(EL_TOP) $::env(EL_CORNER): $slew_over pins over their slew limit, $load_over over their load limit"
if {$over > 0} {
  append summary ", worst $worst_pin"
} else {
  append summary [format ", least slew margin %.1f ps" $worst_slew_slack]
}
puts "$summary: $verdict"
exit [expr {$over == 0 ? 0 : 1}]
