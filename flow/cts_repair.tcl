# Clock tree, once built: SRAMs onto the register tree, constraints against it, timing repair

source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a net, through buffers and an even count of inverters; empty behind a clock
# gate or any other cell.
proc clock_port_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Feeds of the register leaves: nets that drive the buffers at register clock pins, straight from a
# clock port, each with the places of the leaf buffers on it
set feeds {}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set leaf [driver_of [$iterm getNet]]
  if {$leaf eq "NULL" || [[$leaf getInst] findITerm A] eq "NULL"} continue
  set feed [[[$leaf getInst] findITerm A] getNet]
  if {$feed eq "NULL" || [dict exists $leaves [$leaf getInst]]} continue
  dict set leaves [$leaf getInst] 1
  if {![dict exists $feeds [$feed getName]]} {
    set port [clock_port_of $feed]
    if {$port eq "" || [driver_of $feed] eq "NULL"} continue
    dict set feeds [$feed getName] [list $port {}]
  }
  lassign [dict get $feeds [$feed getName]] port taps
  lappend taps [center_of [[$leaf getInst] findITerm A]]
  dict set feeds [$feed getName] [list $port $taps]
}

# An SRAM clock pin loads 25 fF, a register's under 1 fF. Each SRAM clock pin gets a leaf buffer of
# its own beside it, fed from the feed of the nearest register leaf, so that it stands at the
# registers' depth of the tree with a leaf's load. One buffer for both pins of an SRAM (50 fF) had
# clocked it 50 ps after the registers, and fed from a level higher, the long feed wires broke the
# 50 ps clock slew limit. Four SRAMs on one feed still broke it by 5 ps, and two by 2 to 5 ps on
# routed wires, so the SRAMs spread over the feeds: each SRAM already on a feed counts as 20 um more
# of distance, and a feed takes two SRAMs at most. The driver of a feed takes the largest buffer,
# since the SRAM buffers load it beyond what the tree builder sized it for. Feed wires that are
# still too long get buffers of their own.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(MACRO_FEED_BUFFER)]
set sharing_cost [expr {20 * [$block getDbUnitsPerMicron]}]
set count 0
set used {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name port
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center_of $iterm] x y
  set best ""
  set best_distance inf
  dict for {feed value} $feeds {
    lassign $value feed_port taps
    if {$feed_port ne $port} continue
    set sharing 0
    if {[dict exists $used $feed] && $inst_name ni [dict get $used $feed]} {
      set sharing [llength [dict get $used $feed]]
    }
    if {$sharing >= 2} continue
    set near inf
    foreach tap $taps {
      lassign $tap tap_x tap_y
      set near [expr {min($near, abs($tap_x - $x) + abs($tap_y - $y))}]
    }
    set distance [expr {$near + $sharing * $sharing_cost}]
    if {$distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no feed of register leaves from $port for $inst_name/$pin_name"
  }
  if {![dict exists $used $best] || $inst_name ni [dict get $used $best]} {
    dict lappend used $best $inst_name
  }
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name/$pin_name on clkbuf_macro_$count, fed from $best"
  incr count
}
foreach name [dict keys $used] {
  set driver [driver_of [$block findNet $name]]
  if {[[[$driver getInst] getMaster] getName] ne [$feed_master getName]} {
    [$driver getInst] swapMaster $feed_master
  }
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# constraints against the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_figures 4_1_cts_tree

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_figures 4_1_cts
