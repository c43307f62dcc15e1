# Top placement settings: the beat is split into buffers fixed under the slices' pins, the stream's
# port buffers stand fixed in the east margin, wires between partitions stay plain, and T1 is held
# to its rows

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan::t1_region] t1_x_low t1_y_low t1_x_high t1_y_high
set middle [expr {($t1_y_low + $t1_y_high) / 2}]
# the rows keep 1 um from every partition (MACRO_ROWS_HALO_X and _Y)
set halo 1.0

# Fixed places in rows. Each cell goes to the row of ROWS (nearest first) where it lands nearest the
# x it wants, east of the fixed cells (taps) and of the cells placed before it in that row, in this
# call or an earlier one; cells come in order of that x. Returns the cells that found no room.
set ::row_next_free {}
proc place_in_rows {cells rows} {
  if {![info exists ::row_fixed]} {
    set ::row_fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
      set box [$inst getBBox]
      dict lappend ::row_fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set fixed $::row_fixed
  set next_free {}
  foreach row $rows {
    if {[dict exists $::row_next_free [$row getName]]} {
      lappend next_free [dict get $::row_next_free [$row getName]]
    } else {
      lappend next_free [[$row getBBox] xMin]
    }
  }
  set unplaced {}
  foreach item [lsort -integer -index 1 $cells] {
    lassign $item inst want
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_x 0
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set row [lindex $rows $r]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {max([lindex $next_free $r], $want)}]
      set x [expr {[$box xMin] + ($x - [$box xMin] + $site - 1) / $site * $site}]
      if {[dict exists $fixed [$box yMin]]} {
        foreach span [lsort -integer -index 0 [dict get $fixed [$box yMin]]] {
          lassign $span low high
          if {$x < $high && $x + $width > $low} {
            set x [expr {[$box xMin] + ($high - [$box xMin] + $site - 1) / $site * $site}]
          }
        }
      }
      if {$x + $width > [$box xMax]} continue
      if {$best < 0 || abs($x - $want) < abs($best_x - $want)} {
        set best $r
        set best_x $x
      }
    }
    if {$best < 0} {
      lappend unplaced [$inst getName]
      continue
    }
    set row [lindex $rows $best]
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset next_free $best [expr {$best_x + $width}]
    dict set ::row_next_free [$row getName] [expr {$best_x + $width}]
  }
  return $unplaced
}

# Rows between X_LOW and X_HIGH that lie wholly between Y_LOW and Y_HIGH, nearest to Y_NEAR first,
# of ROWS or of all rows
proc rows_near {x_low x_high y_low y_high y_near count {rows {}}} {
  if {![llength $rows]} {
    set rows [[ord::get_db_block] getRows]
  }
  set found {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
    lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_near)}] $row]
  }
  return [lrange [lmap item [lsort -integer -index 0 $found] {lindex $item 1}] 0 [expr {$count - 1}]]
}

# The beat splits in T1's rows: each bit gets one buffer for slices 0 and 1 and one for slices 2
# and 3. As one net for all four, a bit reached slice 0's pins with 97 fF and 1.3 ns of slew
# (run 08 before the split). Each buffer stands fixed under its pins, in the rows next to the near
# slice, so that its wire rises a few microns into the near slice and runs on straight up M7 over it
# into the far one, about 97 um in all. Left to the placer, the buffers drifted up to 80 um west,
# towards T1's registers, their wires ran back along the band row and the channels, and 252 of
# slice 0's beat pins ended over their slew limit, at up to 281 ps (run 08). On the straight wires
# BUFx12f, the size that repair gave them then, still left eight far pins up to 5.2 ps over their
# limits of 72 to 79 ps; BUFx24 takes about 8 ps off each (run 09 trial). They keep that size.
set slice_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == reasm_slice" *]] {
  dict set slice_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
# The shared beat reaches slices 0 and 3 from slices 1 and 2 (beat_through), so only the top's own
# nets into the slices are split here.
set beat {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "reasm_slice"} continue
  regexp {\d+} [$inst getName] s
  set side [expr {$s < 2 ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match in_* [[$iterm getMTerm] getName]]} continue
    set from_partition 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        set from_partition 1
      }
    }
    if {$from_partition} continue
    dict lappend beat [$net getName] $side [$iterm getInst] [[$iterm getMTerm] getName]
  }
}
set split_cell BUFx24_ASAP7_75t_L
set split {north {} south {}}
set index 0
# Input capacitance of the slices' beat pins, from the slow-corner view that the top reads
set beat_pin_cap {}
foreach lib $::env(ADDITIONAL_LIBS) {
  if {[file tail $lib] ne "reasm_slice_ss.lib"} continue
  set file [open $lib]
  set text [read $file]
  close $file
  foreach {match pin_name cap} [regexp -all -inline {pin\("(in_[^"]+)"\) \{\s*direction : input;\s*capacitance : ([0-9.]+);} $text] {
    dict set beat_pin_cap $pin_name $cap
  }
}
if {[dict size $beat_pin_cap] == 0} {
  error "top: no beat pin capacitance found in the slice's view"
}
# A far pin of 4 fF or more gets a buffer of its own beside the near pin's. Such pins keep 72 to 78
# ps of slew limit in the slice's view, and on a shared wire the worst reached 76.5 ps against 76.0
# ps; without the near pin's 6 fF on its wire it read 72.5 ps (run 09 trial).
set far_own_cap 4.0
set far_own 0
dict for {net_name loads} $beat {
  set sides {}
  foreach {side inst pin_name} $loads {
    dict lappend sides $side [list $inst $pin_name]
  }
  dict for {side members} $sides {
    set groups [list $members]
    set names [list beat_${side}_$index]
    if {[llength $members] == 2} {
      lassign [lindex $members 0] first_inst first_pin
      regexp {\d+} [$first_inst getName] first_slice
      set far [expr {$first_slice == 0 || $first_slice == 3 ? 0 : 1}]
      set far_pin [lindex $members $far 1]
      if {[dict exists $beat_pin_cap $far_pin] && [dict get $beat_pin_cap $far_pin] >= $far_own_cap} {
        set groups [list [lindex $members [expr {1 - $far}]] [lindex $members $far]]
        set groups [list [list [lindex $groups 0]] [list [lindex $groups 1]]]
        set names [list beat_${side}_$index beat_${side}_far_$index]
        incr far_own
      }
    }
    foreach group $groups name $names {
      set pins {}
      set x 0.0
      foreach member $group {
        lassign $member inst pin_name
        lappend pins [dict get $slice_pins "[string map {\\ {}} [$inst getName]]/$pin_name"]
        lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x
        set x [expr {$pin_x / double($dbu)}]
      }
      set y [expr {$side eq "north" ? $middle + 4.0 : $middle - 4.0}]
      set buffer [insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
      set inst [$block findInst [get_full_name $buffer]]
      set want [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}]
      dict lappend split $side [list $inst $want]
    }
  }
  incr index
}
puts "top: $far_own far pins of $far_own_cap fF or more on buffers of their own"
# eighteen rows on each side: 666 buffers of 1.62 um, about 1,080 um of row, under pins that span
# 74 um (with 618 BUFx12f, eight rows left 17 without room at the east end)
set beat_rows 18
set rows_north [rows_near [expr {round($t1_x_low * $dbu)}] [expr {round($t1_x_high * $dbu)}] \
  [expr {round($middle * $dbu)}] [expr {round(($t1_y_high - $halo) * $dbu)}] \
  [expr {round(($t1_y_high - $halo) * $dbu)}] $beat_rows]
set rows_south [rows_near [expr {round($t1_x_low * $dbu)}] [expr {round($t1_x_high * $dbu)}] \
  [expr {round(($t1_y_low + $halo) * $dbu)}] [expr {round($middle * $dbu)}] \
  [expr {round(($t1_y_low + $halo) * $dbu)}] $beat_rows]
foreach side {north south} rows [list $rows_north $rows_south] {
  set unplaced [place_in_rows [dict get $split $side] $rows]
  if {[llength $unplaced]} {
    error "top: [llength $unplaced] of the beat's $side buffers found no room in [llength $rows] rows"
  }
  foreach item [dict get $split $side] {
    [lindex $item 0] setDoNotTouch 1
  }
}
puts "top: beat split into [llength [dict get $split north]] north and [llength [dict get $split south]] south buffers, fixed under their pins"

# Plain wires between partitions, and from each of the beat's split buffers to its slices: channels
# hold no rows, and a buffer would land in a strip far away.
set held 0
set beat_held 0
set stream {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] < 2} continue
  set between_partitions 1
  set from_split 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set between_partitions 0
      if {[$iterm isOutputSignal] && [string match beat_* [$inst getName]]} {
        set from_split 1
      }
    }
  }
  if {$between_partitions && [llength $bterms]} {
    # a block port on the east edge, straight onto the delivery's stream pin, gets a buffer of its
    # own below; the chains' ports get theirs from the flow's port buffering
    if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getName] eq "u_delivery"
        && [lindex [[lindex $bterms 0] getFirstPinLocation] 1] > [[$block getDieArea] xMax] - $dbu} {
      lappend stream $net
    }
    set between_partitions 0
  }
  if {$between_partitions} {
    $net setDoNotTouch 1
    incr held
  } elseif {$from_split} {
    $net setDoNotTouch 1
    incr beat_held
  }
}
puts "top: $held nets between partitions kept as plain wires; [dict size $beat] nets of the beat split into $beat_held"

# Every block port meets a buffer of the top's (run 08 kept the stream's and the chains' plain, and
# sign-off's port check failed on 907 ports). The stream's buffers stand fixed in the east margin's
# rows, each level with its port and with the delivery's pin, which face each other across the
# margin; placed freely they crowded the margin, and 349 nets crossed a cut of 276 tracks (run 08).
set port_cell BUFx2_ASAP7_75t_L
set margin_low [expr {round(($t1_x_high + $::plan::delivery_width + $halo) * $dbu)}]
set die_box [$block getDieArea]
set margin_rows [rows_near $margin_low [$die_box xMax] 0 [$die_box yMax] 0 100000]
foreach net $stream {
  set y [lindex [[lindex [$net getBTerms] 0] getFirstPinLocation] 2]
  # Names without the bus index's brackets: the sign-off's timer found no instance of that name for
  # the extraction of port_m_axis_tdata[0]1321, and took 1,230 nets as without parasitics (release
  # run, run 09).
  set plain [string map {[ _ ] {}} [$net getName]]
  set buffer [insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] \
    -buffer_name port_$plain -net_name port_$plain]
  set inst [$block findInst [get_full_name $buffer]]
  # of the three rows nearest the port, the one with room nearest the margin's west end
  set rows [rows_near $margin_low [$die_box xMax] 0 [$die_box yMax] $y 3 $margin_rows]
  set unplaced [place_in_rows [list [list $inst $margin_low]] $rows]
  if {[llength $unplaced]} {
    error "top: no room for the port buffer of [$net getName] in the east margin"
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "top: [llength $stream] stream ports buffered in the east margin"

# Global placement puts no cell of the top's in the rest of the east margin. Left open, its rows
# drew 23 of the counters' registers, their clock buffers and 109 repair buffers, whose wires
# crossed the band row over the delivery through the 2.16 um channel, on M2 to M6, with up to 142 ps
# of slew (run 09 trial). The blockage is soft, so that legalization may still use the margin: a
# hard one left the margin's taps and port buffers outside any row, and legalization failed.
set margin_blockage [odb::dbBlockage_create $block $margin_low [$die_box yMin] [$die_box xMax] [$die_box yMax]]
$margin_blockage setSoft

# The AHB reset reaches only its synchronizer's first stage, and the flow's port buffering leaves it
# without a buffer: it gets one of its own.
set reset_net [get_nets hresetn]
set reset_buffer [insert_buffer -buffer_cell $port_cell -net $reset_net -buffer_name port_hresetn -net_name port_hresetn]
[$block findInst [get_full_name $reset_buffer]] setDoNotTouch 1

# Placement region of T1. Left free, the counters took T1's rows, where the
# slices' events meet, and pushed T1's registers up and down the west strip (run 08). A region is
# closed to every other cell, so it takes the middle 16 um of T1's rows (about half full) and the
# rest stay open.
set region [odb::dbRegion_create $block t1]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($t1_x_low - $halo) * $dbu)}] [expr {round(($middle - 8.0) * $dbu)}] \
  [expr {round(($t1_x_high - $halo) * $dbu)}] [expr {round(($middle + 8.0) * $dbu)}]
set group [odb::dbGroup_create $region t1_cells]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_ingress.*} $name] && ![string match {u_ingress.t0_*} $name]} {
    $group addInst $inst
    incr count
  }
}
puts "top: $count cells of T1 held to its region"
