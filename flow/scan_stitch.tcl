# Scan chains stitched by location after a first placement, within one clock domain each

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# The flow skips its placement without pins when every pin is placed, so place here.
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {!$placed} {
  global_placement -density [place_density_with_lb_addon]
}

# Chain units: a synchronizer's first stage is followed by its own second stage, so no chain ends on
# it and its output reaches nothing but the second stage.
set first_stages {}
set followers {}
foreach inst [$block getInsts] {
  if {[scan::is_scan_flop $inst] && [regexp $::env(SCAN_SYNC_FIRST_STAGE) [string map {\\ {}} [$inst getName]]]} {
    set net [[scan::pin $inst QN] getNet]
    set second {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[scan::is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend second $load
      }
      if {![$load isBlock] && ![[$load getMaster] isSequential]} {
        foreach output [$load getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach next [[$output getNet] getITerms] {
            if {[scan::is_scan_flop [$next getInst]] && [[$next getMTerm] getName] eq "D"} {
              lappend second [$next getInst]
            }
          }
        }
      }
    }
    if {[llength $second] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $second] registers"
    }
    dict set first_stages [$inst getName] [lindex $second 0]
    dict set followers [[lindex $second 0] getName] 1
  }
}

set units {}
foreach inst [$block getInsts] {
  if {![scan::is_scan_flop $inst] || [dict exists $followers [$inst getName]]} continue
  set members [list $inst]
  if {[dict exists $first_stages [$inst getName]]} {
    lappend members [dict get $first_stages [$inst getName]]
  }
  lassign [scan::center $inst] x y
  dict lappend units [scan::clock_root $inst] [list $x $y $members]
}

# With SCAN_PIN_EDGE set, a chain's pins move along that edge (west or east) to the free M4 tracks
# nearest its first and last registers, so that neither port reaches across the die. A chain of the
# top's own, ending 300 um from its pin on the south edge, missed the test ports' functional budget
# by 247 ps in flat timing (run 06).
if {[info exists ::env(SCAN_PIN_EDGE)]} {
  source [file join [file dirname [info script]] pins.tcl]
  set ::scan_pin_taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      dict set ::scan_pin_taken [pins::to_um [expr {([$box yMin] + [$box yMax]) / 2}]] 1
    }
  }
  set ::scan_pin_tracks [pins::tracks M4 y 1.0 [expr {[pins::to_um [[$block getDieArea] yMax]] - 1.0}]]
}

proc follow_chain {bit first last} {
  foreach port {scan_in scan_out} inst [list $first $last] {
    lassign [scan::center $inst] x y
    set slot [pins::nearest_free $::scan_pin_tracks ::scan_pin_taken [pins::to_um $y]]
    pins::place $::env(SCAN_PIN_EDGE) [list "$port\[$bit\]"] [list $slot]
  }
}

# SCAN_CHAINS: {clock first_port_bit chains} for each clock domain
set band [expr {2 * [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
foreach {clock first chains} $::env(SCAN_CHAINS) {
  if {![dict exists $units $clock]} {
    error "scan: no registers on $clock"
  }
  set ordered [scan::serpentine [dict get $units $clock] $band]
  set total 0
  foreach unit $ordered {
    incr total [llength [lindex $unit 2]]
  }
  set chain 0
  set flops {}
  set done 0
  set last [expr {[llength $ordered] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set members [lindex $ordered $index 2]
    lappend flops {*}$members
    incr done [llength $members]
    if {$done >= ($chain + 1) * double($total) / $chains || $index == $last} {
      set bit [expr {$first + $chain}]
      if {[llength $flops] > 512} {
        error "scan: chain $bit has [llength $flops] registers"
      }

      # scan_in to the first, each register to the next
      set previous [scan::port_net "scan_in\[$bit\]"]
      if {[llength [scan::loads $previous]]} {
        error "scan: scan_in\[$bit\] already drives logic"
      }
      foreach flop $flops {
        [scan::pin $flop SI] connect $previous
        set output [scan::pin $flop QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
        }
        set previous [$output getNet]
      }

      # The last register drives scan_out through a buffer of its own, in place of the tie-off.
      set port_net [scan::port_net "scan_out\[$bit\]"]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          scan::remove_unloaded $driver
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation {*}[[lindex $flops end] getLocation]
      $buffer setPlacementStatus PLACED
      puts "scan: chain $bit on $clock, [llength $flops] registers"
      if {[info exists ::env(SCAN_PIN_EDGE)]} {
        follow_chain $bit [lindex $flops 0] [lindex $flops end]
      }

      incr chain
      set flops {}
    }
  }
  if {$chain != $chains} {
    error "scan: $chain chains on $clock for $chains"
  }
}
