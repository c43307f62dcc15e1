# Clock insertion, skew and clock-net transition of one level, one corner a session

# The design is read as for flat timing: netlists, parasitics of every copy, functional constraints.
set ::timing_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set level $::env(TIMING_TOP)
set corner $::env(TIMING_CORNER)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set transition_max $::env(CLOCK_TRANSITION_MAX)
set partition_insertion_max $::env(CLOCK_PARTITION_INSERTION_MAX)
set partition_skew_max $::env(CLOCK_PARTITION_SKEW_MAX)

# sinks
# Every clock pin of a register or a macro is a sink, whether or not a clock reaches it. Clock
# gates are part of the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] register
}
foreach macro [get_cells -hierarchical -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}

# Loads of a net, down into partitions and up out of them
proc loads {pin} {
    set found {}
    set nets [list [get_nets -of_objects $pin]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_full_name $load] eq [get_full_name $pin]} continue
            if {[get_property $load is_hierarchical]} {
                if {[get_property $load direction] eq "input"} {
                    lappend ::entered $load
                    lappend nets [get_nets [get_full_name $load]]
                }
            } elseif {[get_property $load direction] eq "input"} {
                lappend found $load
            }
        }
        set port [get_pins -quiet -filter "direction == output" $name]
        if {$port ne "" && [get_property $port is_hierarchical]} {
            lappend nets [get_nets -of_objects $port]
        }
    }
    return $found
}

# Latest and earliest arrival of an edge of a clock at a pin, less the edge's time
proc arrival {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set times {}
    foreach line [split $text \n] {
        if {![regexp "^\\($clock \\$mark\\) r (\\S+) f (\\S+)" $line -> rise fall]} continue
        foreach window [list $rise $fall] {
            if {[scan $window %f:%f early late] == 2} {
                lappend times $early $late
            }
        }
    }
    if {![llength $times]} {
        return {}
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set offset [expr {$edge eq "rise" ? [lindex $waveform 0] : [lindex $waveform 1]}]
    list [expr {[tcl::mathfunc::min {*}$times] - $offset}] [expr {[tcl::mathfunc::max {*}$times] - $offset}]
}

# trees, from each clock's source
# Each tree is walked from its source port through buffers, inverters and clock gates to the sinks.
# The walk collects every pin of the tree for the transition limit, and the clock pin of each partition
# copy that it enters.
set results {}
set failed 0
set reached {}
set network {}
set entries {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set falling {}
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        dict set falling [get_full_name $pin] 1
    }
    set queue [get_property $clock sources]
    set source [lindex $queue 0]
    set ::entered {}
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        if {![get_property $driver is_port]} {
            lappend network $driver
        }
        foreach load [loads $driver] {
            set pin_name [get_full_name $load]
            if {[dict exists $visited $pin_name]} continue
            dict set visited $pin_name 1
            lappend network $load
            if {[dict exists $sinks $pin_name]} {
                dict lappend reached $name $pin_name
                continue
            }
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_clock_gate]} {
                if {![get_property $load is_clock]} continue
            } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
                # a clock on a data pin ends there
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue $output
            }
        }
    }
    dict set entries $name {}
    foreach pin $::entered {
        dict set entries $name [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    dict set results $name source [get_full_name $source]
    dict set results $name root [arrival $source $name rise]
    dict set results $name falling $falling
}

set report [open $::env(TIMING_REPORT) w]
puts $report "Clock tree of $level, corner $corner (written by scripts/clock_tree_check.tcl)"
if {$::env(TIMING_NOTE) ne ""} {
    puts $report "note: $::env(TIMING_NOTE)"
}
puts $report ""
puts $report "Insertion and skew are taken from the arrival of the active clock edge at every sink, with the"
puts $report "late derate for insertion. Skew is the wider spread of the late and of the early arrivals."
puts $report ""

proc line {report label value limit {where ""}} {
    set result [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr ::failed
    }
    puts $report [format "%-34s %8.1f ps  limit %5.1f ps  %s  %s" $label $value $limit $result $where]
}

# sinks that no clock reaches
set all_reached {}
dict for {name pins} $reached {
    foreach pin $pins {
        dict set all_reached $pin 1
    }
}
set unclocked [lmap pin [dict keys $sinks] { if {[dict exists $all_reached $pin]} continue; set pin }]
puts $report [format "%-34s %8d" "sinks" [dict size $sinks]]
puts $report [format "%-34s %8d  %s  %s" "sinks that no clock reaches" [llength $unclocked] \
    [expr {[llength $unclocked] ? "FAIL" : "PASS"}] [lrange $unclocked 0 4]]
if {[llength $unclocked]} {
    incr failed
}

set summary_parts {}
dict for {name pins} $reached {
    set falling [dict get $results $name falling]
    lassign [dict get $results $name root] root_early root_late
    set late_times {}
    set early_times {}
    set without {}
    set inside {}
    foreach pin $pins {
        set edge [expr {[dict exists $falling $pin] ? "fall" : "rise"}]
        set times [arrival [get_pins $pin] $name $edge]
        if {$times eq ""} {
            lappend without $pin
            continue
        }
        lassign $times early late
        dict set late_times $pin [expr {$late - $root_late}]
        dict set early_times $pin [expr {$early - $root_early}]
        foreach instance [dict keys [dict get $entries $name]] {
            if {[string first "$instance/" $pin] == 0} {
                dict lappend inside $instance $pin
            }
        }
    }
    set macros [llength [lmap pin $pins { if {[dict get $sinks $pin] ne "macro"} continue; set pin }]]
    puts $report ""
    puts $report "Clock $name from [dict get $results $name source]: [llength $pins] sinks ($macros macro clock pins)"
    puts $report [format "%-34s %8d  %s  %s" "sinks without an arrival" [llength $without] \
        [expr {[llength $without] ? "FAIL" : "PASS"}] [lrange $without 0 4]]
    if {[llength $without]} {
        incr failed
    }
    if {![dict size $late_times]} continue

    set ranked [lsort -real -stride 2 -index 1 $late_times]
    set early_ranked [lsort -real -stride 2 -index 1 $early_times]
    set insertion [lindex $ranked end]
    set late_spread [expr {$insertion - [lindex $ranked 1]}]
    set early_spread [expr {[lindex $early_ranked end] - [lindex $early_ranked 1]}]
    set skew [expr {max($late_spread, $early_spread)}]
    puts $report [format "%-34s %8.1f ps  at %s" "earliest sink (late arrival)" [lindex $ranked 1] [lindex $ranked 0]]
    line $report "insertion, source to latest sink" $insertion $insertion_max [lindex $ranked end-1]
    line $report "skew over the sinks" $skew $skew_max \
        [format "(late %.1f, early %.1f)" $late_spread $early_spread]
    puts $report [format "%-34s %8.1f ps  (latest late less earliest early, not checked)" "spread with both derates" \
        [expr {$insertion - [lindex $early_ranked 1]}]]
    lappend summary_parts [format "%s insertion %.1f ps skew %.1f ps" $name $insertion $skew]

    # each partition copy, from its own clock pin
    if {[dict size $inside]} {
        puts $report ""
        puts $report [format "%-22s %10s %10s %10s %10s" "partition copy" "pin (ps)" "inside" "skew" "sinks"]
        dict for {instance copy_pins} $inside {
            lassign [arrival [get_pins [dict get $entries $name $instance]] $name rise] pin_early pin_late
            set copy_late [lmap pin $copy_pins { expr {[dict get $late_times $pin] + $root_late - $pin_late} }]
            set copy_early [lmap pin $copy_pins { expr {[dict get $early_times $pin] + $root_early - $pin_early} }]
            set copy_insertion [tcl::mathfunc::max {*}$copy_late]
            set copy_skew [expr {max($copy_insertion - [tcl::mathfunc::min {*}$copy_late],
                [tcl::mathfunc::max {*}$copy_early] - [tcl::mathfunc::min {*}$copy_early])}]
            set copy_result "PASS"
            if {$copy_insertion > $partition_insertion_max || $copy_skew > $partition_skew_max} {
                set copy_result "FAIL"
                incr failed
            }
            puts $report [format "%-22s %10.1f %10.1f %10.1f %10d  %s" $instance [expr {$pin_late - $root_late}] \
                $copy_insertion $copy_skew [llength $copy_pins] $copy_result]
        }
        puts $report [format "limits inside a partition: insertion %.1f ps, skew %.1f ps" \
            $partition_insertion_max $partition_skew_max]
    }

    puts $report ""
    puts $report "Latest sinks"
    foreach {pin time} [lrange [lsort -real -decreasing -stride 2 -index 1 $late_times] 0 19] {
        puts $report [format "  %8.1f  %s" $time $pin]
    }
    puts $report "Earliest sinks"
    foreach {pin time} [lrange $ranked 0 19] {
        puts $report [format "  %8.1f  %s" $time $pin]
    }
}

# transition on every pin of the trees
set slews {}
foreach pin $network {
    dict set slews [get_full_name $pin] [get_property $pin slew_max]
}
set over [dict filter $slews script {pin slew} { expr {$slew > $transition_max} }]
set ranked [lsort -real -decreasing -stride 2 -index 1 $slews]
puts $report ""
puts $report "Transition on [dict size $slews] clock-network pins"
line $report "transition, worst clock-net pin" [lindex $ranked 1] $transition_max [lindex $ranked 0]
puts $report [format "%-34s %8d" "pins over the limit" [dict size $over]]
foreach {pin slew} [lrange $ranked 0 19] {
    puts $report [format "  %8.1f  %s" $slew $pin]
}
lappend summary_parts [format "transition %.1f ps" [lindex $ranked 1]]

set result [expr {$failed ? "FAIL" : "PASS"}]
set summary "clock $level $corner: [join $summary_parts {, }]: $result"
if {$::env(TIMING_NOTE) ne ""} {
    append summary " ($::env(TIMING_NOTE))"
}
puts $report ""
puts $report "summary: $summary"
close $report
puts $summary
exit [expr {$failed ? 1 : 0}]
