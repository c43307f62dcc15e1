# Scan helpers shared by the scan hooks

namespace eval scan {}

proc scan::is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan::pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc scan::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# the clock port behind a register's clock pin, through buffers, inverters and clock gates
proc scan::clock_root {inst} {
  set net [[pin $inst CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set next NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  error "scan: no clock port behind [$inst getName]"
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items in serpentine order over horizontal bands, south to north, alternating west and east.
# Each item is {x y payload}.
proc scan::serpentine {items band} {
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int([lindex $item 1] / $band)}] $item
  }
  set ordered {}
  foreach key [lsort -integer [dict keys $bands]] {
    set direction [expr {$key % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 0 [dict get $bands $key]]
  }
  return $ordered
}

# A cell whose outputs drive nothing goes, and with it the tie cells and buffers that fed only it.
proc scan::remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      remove_unloaded [$driver getInst]
    }
  }
}
