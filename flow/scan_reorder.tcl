# Scan chains reordered once the clock tree stands: within each chain, the registers of one clock
# leaf follow each other. A shift path between two leaves needs hold buffers for the skew and OCV
# between them, which after the stitch by location was most of the chain's links.

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# The scan input pins that a net reaches, through buffers and inverter pairs that the repairs put on it
proc scan::shift_loads {net} {
  set found {}
  foreach iterm [loads $net] {
    set cell [$iterm getInst]
    if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
      lappend found {*}[shift_loads [[pin $cell Y] getNet]]
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers and inverters
proc scan::reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [loads $net] {
    set cell [$iterm getInst]
    if {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$cell getMaster] getName]] && [reaches_port [[pin $cell Y] getNet] $name]} {
      return 1
    }
  }
  return 0
}

set first_stage $::env(SCAN_SYNC_FIRST_STAGE)
set links 0
set moved 0
foreach {clock first chains} $::env(SCAN_CHAINS) {
  for {set bit $first} {$bit < $first + $chains} {incr bit} {
    # the chain as stitched, from its scan input to its scan output buffer
    set head [scan::shift_loads [scan::port_net "scan_in\[$bit\]"]]
    if {[llength $head] != 1} {
      error "scan: scan_in\[$bit\] reaches [llength $head] scan inputs"
    }
    set head_net [[lindex $head 0] getNet]
    set flops {}
    set flop [[lindex $head 0] getInst]
    while {$flop ne ""} {
      lappend flops $flop
      set next [scan::shift_loads [[scan::pin $flop QN] getNet]]
      if {[llength $next] > 1} {
        error "scan: [$flop getName] feeds [llength $next] scan inputs"
      }
      set flop [expr {[llength $next] ? [[lindex $next 0] getInst] : ""}]
    }
    # the way from the last register to the scan output: a cell input, or the port itself
    set port "scan_out\[$bit\]"
    set last_net [[scan::pin [lindex $flops end] QN] getNet]
    set tail ""
    foreach iterm [scan::loads $last_net] {
      set cell [$iterm getInst]
      if {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$cell getMaster] getName]] && [scan::reaches_port [[scan::pin $cell Y] getNet] $port]} {
        set tail $iterm
      }
    }
    if {$tail eq ""} {
      if {![scan::reaches_port $last_net $port]} {
        error "scan: chain $bit does not end at $port"
      }
      set tail [$block findBTerm $port]
    }

    # Units: a synchronizer's first stage stays ahead of its second. Leaves keep the order in which
    # the chain first reaches them, and the registers of a leaf their order along the chain.
    set order {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      set unit [list $flop]
      if {[regexp $first_stage [string map {\\ {}} [$flop getName]]]} {
        incr index
        lappend unit [lindex $flops $index]
      }
      set leaf [[[scan::pin [lindex $unit 0] CLK] getNet] getName]
      dict lappend order $leaf $unit
    }

    # The leaf of the last register goes last, so the chain ends where it did. The cells between that
    # register and the scan output can also drive functional logic (the repairs buffer both at once),
    # and moving them onto another register would change the function.
    set units [dict get $order $leaf]
    dict unset order $leaf
    dict set order $leaf $units
    set ordered {}
    dict for {leaf units} $order {
      foreach unit $units {
        lappend ordered {*}$unit
      }
    }

    # stitched again in the new order
    set previous $head_net
    foreach flop $ordered {
      set si [scan::pin $flop SI]
      if {[$si getNet] ne $previous} {
        set old [$si getNet]
        $si disconnect
        $si connect $previous
        incr moved
        # a repair buffer that served this scan input alone goes
        set driver [scan::driver $old]
        if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
            && ![llength [scan::loads $old]] && ![llength [$old getBTerms]]} {
          scan::remove_unloaded [$driver getInst]
        }
      }
      set previous [[scan::pin $flop QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
      error "scan: chain $bit no longer ends at [[lindex $flops end] getName]"
    }
    incr links [dict size $order]
  }
}
puts "scan: chains reordered by clock leaf, $moved scan inputs moved, $links leaves along the chains"
