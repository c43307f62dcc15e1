# Hold uncertainty and data transition of one ECO constraint file, as the timer applies them

set sdc $::env(ECO_SDC)
set hold_ps 10.0
set transition_ps 65.0
set failures 0

proc fail {kind text} {
    puts "FAIL $::sdc: $kind: $text"
    incr ::failures
}

# design and constraints
foreach lib $::env(ECO_SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_SDC_NETLIST)
link_design $::env(ECO_SDC_TOP)
if {[catch {source $sdc} message]} {
    puts "FAIL $sdc: read: $message"
    exit 1
}

# The timer has no query for a clock's uncertainty, so the constraints are written out as applied
# and read back. A line of either command in any other form fails, so a pin or inter-clock value,
# which would override the clock's own, cannot slip past.
set applied $::env(ECO_SDC_APPLIED)
write_sdc -digits 4 $applied
set unit_ps [expr {[sta::time_ui_sta 1] / 1e-12}]
set number {([0-9.eE+-]+)}

set hold {}
set design_transition {}
set file [open $applied]
foreach line [split [read $file] \n] {
    if {[regexp {^set_clock_uncertainty } $line]} {
        if {![regexp "^set_clock_uncertainty (-setup |-hold )?$number \{?(\[^ \{\}\]+)\}?\$" $line -> which value clock]} {
            fail unparsed $line
        } elseif {$which ne "-setup "} {
            dict set hold $clock [expr {$value * $unit_ps}]
        }
    } elseif {[regexp {^set_max_transition } $line]} {
        if {[regexp "^set_max_transition $number \\\[current_design\\\]\$" $line -> value]} {
            lappend design_transition [expr {$value * $unit_ps}]
        } elseif {![regexp "^set_max_transition -clock_path $number \\\[get_clocks " $line]} {
            fail unparsed $line
        }
    }
}
close $file

# every clock
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
    fail hold "no clock is created"
}
foreach clock $clocks {
    if {![dict exists $hold $clock]} {
        fail hold "$clock has no hold uncertainty"
    } elseif {abs([dict get $hold $clock] - $hold_ps) > 0.001} {
        fail hold "$clock has [format %.3f [dict get $hold $clock]] ps of hold uncertainty, not $hold_ps"
    } else {
        puts "PASS $sdc: hold: $clock [format %.3f [dict get $hold $clock]] ps"
    }
}

# the design
if {[llength $design_transition] != 1} {
    fail transition "[llength $design_transition] design-wide limits, not one"
} elseif {abs([lindex $design_transition 0] - $transition_ps) > 0.001} {
    fail transition "[format %.3f [lindex $design_transition 0]] ps, not $transition_ps"
} else {
    puts "PASS $sdc: transition: [format %.3f [lindex $design_transition 0]] ps"
}

exit [expr {$failures > 0}]
