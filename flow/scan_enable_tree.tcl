# Buffer tree on scan_en, built by location once the cells are placed

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set fanout $::env(SCAN_ENABLE_FANOUT)
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set band [expr {4 * [$block getDbUnitsPerMicron]}]

# The tree hangs below the port's own input buffer, if the flow gave it one.
set root [scan::port_net scan_en]
set loads [scan::loads $root]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root [[scan::pin $port_buffer Y] getNet]
  }
}

# Placement's repair strings buffers and inverters on scan_en as a chain and an uneven tree. They go,
# and every load returns to the root, which must then carry scan_en itself and not its complement.
set front [list [list $root 0]]
set removed {}
set sinks {}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net inverted
    foreach iterm [scan::loads $net] {
      set cell [$iterm getInst]
      set cell_master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell_master]} {
        lappend removed $cell
        lappend next [list [[scan::pin $cell Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $cell_master]}]]
      } else {
        if {$inverted} {
          error "scan: [$cell getName] takes scan_en inverted"
        }
        lappend sinks $iterm
      }
    }
  }
  set front $next
}
foreach iterm $sinks {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $root
}
set outputs [lmap cell $removed { [scan::pin $cell Y] getNet }]
foreach cell $removed {
  odb::dbInst_destroy $cell
}
foreach net $outputs {
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Each level groups the loads of the root net by location, a buffer a group at its centre.
set level 0
while {[llength [scan::loads $root]] > $fanout} {
  set items {}
  foreach iterm [scan::loads $root] {
    lassign [scan::center [$iterm getInst]] x y
    lappend items [list $x $y $iterm]
  }
  set items [scan::serpentine $items $band]
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  set size [expr {double([llength $items]) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $items [expr {int($group * $size)}] [expr {int(($group + 1) * $size) - 1}]]
    set name "scan_en_tree_${level}_$group"
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach item $members {
      lassign $item item_x item_y iterm
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $item_x}]
      set y [expr {$y + $item_y}]
    }
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set x [expr {$x / [llength $members] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $members] - [$master getHeight] / 2}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  puts "scan: scan_en tree level $level, $groups buffers"
  incr level
}
puts "scan: [llength $removed] buffers and inverters taken off scan_en for the tree"
