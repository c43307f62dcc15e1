# Timing of the block with every partition copy in place, one mode and one corner a session

# A reading fault ends the session with status 2, so that it never passes for a timing result.
proc refuse {message} {
    puts "FAIL: $message"
    exit 2
}

# libraries
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
    refuse "the constraints are in ps, and the first library sets another time unit"
}

# netlists, linked flat
foreach netlist $::env(TIMING_NETLISTS) {
    if {![file readable $netlist]} {
        refuse "no netlist $netlist"
    }
    read_verilog $netlist
}
set top $::env(TIMING_TOP)
if {![link_design -no_black_boxes $top]} {
    refuse "$top does not link: a cell is in no netlist or library"
}

# parasitics
# The top's own file is read at the top, and each partition's file once for every copy of that
# partition, under the copy's instance name.
set spefs $::env(TIMING_SPEFS)
foreach {module spef} $spefs {
    if {![file readable $spef]} {
        refuse "no parasitics $spef for $module"
    }
    set header [open $spef]
    set design ""
    for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} break
    }
    close $header
    if {$design ne $module} {
        refuse "$spef describes '$design', not $module"
    }
}
if {![dict exists $spefs $top]} {
    refuse "no parasitics for $top"
}
read_spef [dict get $spefs $top]
set copies {}
foreach instance [get_cells *] {
    if {![get_property $instance is_hierarchical]} continue
    set module [get_property $instance ref_name]
    if {![dict exists $spefs $module]} {
        refuse "no parasitics for [get_full_name $instance] ($module)"
    }
    read_spef -path [get_full_name $instance] [dict get $spefs $module]
    dict lappend copies $module [get_full_name $instance]
}
foreach module [dict keys $spefs] {
    if {$module ne $top && ![dict exists $copies $module]} {
        refuse "$top has no instance of $module"
    }
}

# unannotated drivers
# A driver whose net has no load (an unused adder carry, an input port read by nothing) has no wire
# in any extraction, so only loaded nets count.
proc has_load {driver} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne [get_full_name $driver]} {
            return 1
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_full_name $port] ne [get_full_name $driver]} {
            return 1
        }
    }
    # an inner net that leaves its partition through a port of the same name
    expr {[get_pins -quiet [get_full_name $net]] ne ""}
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial 0
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) partially unannotated} $line -> partial]} {
        set listing 0
    } elseif {[regexp {Found \d+ unannotated} $line]} {
        set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
        set name [string trim $line]
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq "" || [has_load $driver]} {
            lappend unannotated $name
        }
    }
}
set unannotated_max $::env(TIMING_UNANNOTATED_MAX)
if {[llength $unannotated] + $partial > $unannotated_max} {
    refuse "[llength $unannotated] loaded drivers without parasitics and $partial in part, more than\
        $unannotated_max: [lrange $unannotated 0 19]"
}

# constraints, on the built tree
set ::clock_tree_built 1
if {![file readable $::env(TIMING_SDC)]} {
    refuse "no constraints $::env(TIMING_SDC)"
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The top's constraints see each partition as a block, so they can't carry the partitions' extra
# derate on macros that have a typical view only. It is set here as the partitions set it.
foreach library $::env(TIMING_TYPICAL_LIBS) {
    set cells [get_lib_cells -quiet [file rootname [file tail $library]]/*]
    if {$cells eq ""} {
        refuse "no cells of $library"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# Loads set after the parasitics are timed wrongly until these are read again; only the top's own
# file holds port nets.
read_spef [dict get $spefs $top]

# registers that no clock reaches
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set clocked([get_full_name $pin]) 1
    }
}
set unclocked [lmap pin [all_registers -clock_pins] {
    if {[info exists clocked([get_full_name $pin])]} continue
    set pin
}]
if {[llength $unclocked]} {
    refuse "[llength $unclocked] register clock pins without a clock:\
        [lmap pin [lrange $unclocked 0 9] { get_full_name $pin }]"
}

if {[info exists ::timing_read_only] && $::timing_read_only} {
    return
}

# figures
proc figure {command} {
    with_output_to_variable text { {*}$command }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
        refuse "no figure from '$command': [string trim $text]"
    }
    return $value
}
set setup_wns [figure {report_worst_slack -max -digits 1}]
set setup_tns [figure {report_tns -max -digits 1}]
set hold_wns [figure {report_worst_slack -min -digits 1}]
set hold_tns [figure {report_tns -min -digits 1}]
set verdict PASS
foreach slack [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {$slack < 0} {
        set verdict FAIL
    }
}

# report
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
set output [open $report w]
puts $output "Flat timing of $top, mode $mode, corner $corner (written by scripts/flat_timing.tcl)"
if {$::env(TIMING_NOTE) ne ""} {
    puts $output "note: $::env(TIMING_NOTE)"
}
puts $output ""
puts $output "constraints  $::env(TIMING_SDC)"
foreach netlist $::env(TIMING_NETLISTS) {
    puts $output "netlist      $netlist"
}
puts $output "parasitics   $top: [dict get $spefs $top]"
dict for {module instances} $copies {
    puts $output "parasitics   [join $instances {, }]: [dict get $spefs $module]"
}
puts $output "leaf cells   $cells"
puts $output "unannotated  [llength $unannotated] loaded drivers, $partial in part (at most $unannotated_max)"
puts $output ""
puts $output [format "%-6s %12s %12s" check "WNS (ps)" "TNS (ps)"]
puts $output [format "%-6s %12.1f %12.1f" setup $setup_wns $setup_tns]
puts $output [format "%-6s %12.1f %12.1f" hold $hold_wns $hold_tns]
puts $output ""
puts $output "Five worst setup paths of each path group"
close $output
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
set output [open $report a]
puts $output ""
puts $output "Five worst hold paths of each path group"
close $output
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report

set summary [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d cells, %d unannotated: %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $cells [expr {[llength $unannotated] + $partial}] $verdict]
if {$::env(TIMING_NOTE) ne ""} {
    append summary " ($::env(TIMING_NOTE))"
}
set output [open $report a]
puts $output ""
puts $output "summary: $summary"
close $output
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
