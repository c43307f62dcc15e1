# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl LEVEL OUT_DIR
lassign $argv level out_dir

# libraries
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# sources; hardened blocks stay instances
read_rtl -top $level {*}$env(SYNTH_FILES)
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# registers
# Every register of the RTL keeps its name and polarity, also the constant and equal ones,
# so that the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Sign-off counts port budgets from the registers' mean clock arrival, so the clocks are taken as ideal
# at the registers. Without a given latency gatesyn charges its estimate of the tree's depth to every
# output port and credits it to every input port, which moves about 0.2 ns from outputs to inputs.
set_clock_latency 0 [all_clocks]

# Clock gates whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.txt
write_netlist $out_dir/$level.v

# summary: standard cells apart from macros and hardened blocks
set count 0
set area 0.0
set slvt 0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    if {[get_property $cell is_macro] || [get_property $cell ref_name] in $env(SYNTH_BLACKBOXES)} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set share [expr {$count ? 100.0 * $slvt / $count : 0.0}]
set slack [worst_slack -max]
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "cells $count"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "macros $macros"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ps [expr {abs($slack) < 1e20 ? [format %.1f $slack] : "none"}]"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_pct [format %.1f $share]"
close $summary
