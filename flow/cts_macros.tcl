# Clock tree, before it is built: wire values of the tree's layers, ungated SRAM clock pins held aside

# The platform estimates clock wires at 51 ohm/um, a lower layer's value; the tree runs on M5 and
# above at 19 ohm/um, and the repair after the tree would otherwise see too much insertion.
set_wire_rc -clock -layer M5

# SRAM clock pins behind their own clock gates stay on the tree, which balances each gate's branch
# against the registers. On a clock port's net, the tree builder would put the SRAMs on a macro tree
# of their own, whose latency lands apart from the registers'. Such pins leave the clock nets while
# the register tree is built, and the hook after the tree hangs each on the register tree near it.
# Hardened partitions stay on the net: their views give the tree their inner latency.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_ports [[$bterm getNet] getName] [$bterm getName]
    }
  }
}
set ::macro_clock_pins {}
set gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_SRAM_MASTERS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[dict exists $clock_ports [$net getName]]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $clock_ports [$net getName]]]
      $iterm disconnect
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        incr gated
      }
    }
  }
}
puts "clock tree: $gated macro clock pins behind clock gates stay on the tree, [llength $::macro_clock_pins] held off"
