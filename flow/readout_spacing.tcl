# Far read-out spacing, on the top's routed database: every wire between slice 0 or 3 and the
# delivery that runs beside another M7 wire at one pitch for more than READOUT_SPACING_LIMIT um is
# routed again with far_m7 spacing, so that it keeps a free track on either side.
#
# The sign-off's extraction lumps a wire's coupling at its far end. At one pitch from a neighbour
# along a 94 um wire that is 11 fF, and every far read-out pin with 11 fF or more read over 65 ps in
# the ECO revision, none with 5 fF; with neighbours on both sides, 22 fF read 99.9 ps (run 12).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPACING_IN_DB) $::env(SPACING_IN_SDC)
source [file join [file dirname [info script]] plan.tcl]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::plan::m7_tracks m7_offset m7_pitch
set pitch [expr {round($m7_pitch * $dbu)}]
set limit [expr {$::env(READOUT_SPACING_LIMIT) * $dbu}]

# M7 wires of every routed net, by their centre line
proc m7_runs {net} {
  set runs {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $runs
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
    if {[$shape getDY] <= [$shape getDX]} continue
    lappend runs [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
  }
  return $runs
}

# far read-out wires: from a far slice's read-out pin to the delivery, or its grant back. The shared
# beat's repeats drive 55 um wires, which pass at one pitch.
proc far_wire {net} {
  set far 0
  set delivery 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "reasm_delivery"} {
      set delivery 1
    } elseif {$master eq "reasm_slice" && [regexp {^g_slice\\?\[([03])\\?\]} [$inst getName]]} {
      set far 1
    }
  }
  return [expr {$far && $delivery}]
}

# far wires beside another M7 wire at one pitch for more than the limit, leaving out those that
# carry the rule already or lost it
proc crowded_far_wires {block pitch limit skip} {
  set columns [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach run [m7_runs $net] {
      lassign $run x low high
      dict lappend columns $x [list $low $high [$net getName]]
    }
  }
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![far_wire $net]} continue
    set name [$net getName]
    if {$name in $skip} continue
    foreach run [m7_runs $net] {
      lassign $run x low high
      foreach side [list [expr {$x - $pitch}] [expr {$x + $pitch}]] {
        set beside 0
        if {[dict exists $columns $side]} {
          foreach other [dict get $columns $side] {
            lassign $other other_low other_high other_name
            if {$other_name eq $name} continue
            set beside [expr {$beside + max(0, min($high, $other_high) - max($low, $other_low))}]
          }
        }
        if {$beside > $limit && $name ni $chosen} {
          lappend chosen $name
        }
      }
    }
  }
  return $chosen
}

if {[$block findNonDefaultRule far_m7] eq "NULL"} {
  create_ndr -name far_m7 -spacing [list M7 $::plan::far_spacing] -width {M7 0.032}
}
set rule [$block findNonDefaultRule far_m7]

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M7 0.10

# A spaced wire moves to free tracks and can end beside another far wire, so the search runs again
# on the new wires. Where a spaced wire lands on a neighbour's track, the router kept both on it
# through every iteration, and routed again with the rule they met the same way (two pairs of
# read-out nets, each short along 92 um of M7 beside a strap, first trial): the nets of each
# violation lose their wires and the rule, and are routed again.
set report $::env(REPORTS_DIR)/readout_spacing_drc.rpt
set iterations $::env(READOUT_SPACING_ITERATIONS)
set spaced {}
set unspaced {}
for {set pass 1} {$pass <= $::env(READOUT_SPACING_PASSES)} {incr pass} {
  set chosen [crowded_far_wires $block $pitch $limit [concat $spaced $unspaced]]
  puts "readout spacing: pass $pass, [llength $chosen] far wires run beside a wire at one pitch"
  if {[llength $chosen] == 0} break
  global_route -start_incremental
  foreach name $chosen {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    odb::dbWire_destroy [$net getWire]
    lappend spaced $name
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report -droute_end_iter $iterations -verbose 1
  for {set round 1} {$round <= 2} {incr round} {
    set names [lsort -unique [regexp -all -inline {net:\S+} [exec cat $report]]]
    if {[llength $names] == 0} break
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getNonDefaultRule] ne "NULL" && [$net getName] in $spaced} {
        $net setNonDefaultRule NULL
        lappend unspaced [$net getName]
        puts "readout spacing: [$net getName] routed without spacing"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "readout spacing: [llength $names] nets with violations routed again"
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $report -droute_end_iter $iterations -verbose 1
  }
}

set out [open $::env(REPORTS_DIR)/readout_spacing_nets.txt w]
puts $out [join [lmap name $spaced {expr {$name in $unspaced ? "$name unspaced" : $name}}] \n]
close $out
write_db $::env(SPACING_OUT_DB)
