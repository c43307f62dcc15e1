# Top placement settings: wires between partitions, and between a partition and a block port, stay
# plain, and the beat is split and held in T1's rows

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan::t1_region] t1_x_low t1_y_low t1_x_high t1_y_high
set middle [expr {($t1_y_low + $t1_y_high) / 2}]
# the rows keep 1 um from every partition (MACRO_ROWS_HALO_X and _Y)
set halo 1.0

# The beat splits in T1's rows: each bit gets one buffer for slices 0 and 1 and one for slices 2
# and 3, under their pins. As one net for all four, a bit reached slice 0's pins with 97 fF and
# 1.3 ns of slew (run 08). Each buffer drives its pair on a plain wire, straight into the near slice
# and on M7 over it into the far one.
set slice_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == reasm_slice" *]] {
  dict set slice_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
set beat {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "reasm_slice"} continue
  regexp {\d+} [$inst getName] s
  set side [expr {$s < 2 ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match in_* [[$iterm getMTerm] getName]]} continue
    dict lappend beat [$net getName] $side [$iterm getInst] [[$iterm getMTerm] getName]
  }
}
set split {}
set index 0
dict for {net_name loads} $beat {
  set sides {}
  foreach {side inst pin_name} $loads {
    dict lappend sides $side [list $inst $pin_name]
  }
  dict for {side members} $sides {
    set pins {}
    set x 0.0
    foreach member $members {
      lassign $member inst pin_name
      lappend pins [dict get $slice_pins "[string map {\\ {}} [$inst getName]]/$pin_name"]
      lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x
      set x [expr {$pin_x / double($dbu)}]
    }
    set y [expr {$side eq "north" ? $middle + 4.0 : $middle - 4.0}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name beat_${side}_$index -net_name beat_${side}_$index
    lappend split beat_${side}_$index
  }
  incr index
}

# Plain wires. Channels hold no rows, and a buffer would land in a strip far away: between
# partitions, between one partition pin and a block port (the stream leaves the delivery a few microns
# from its ports, and its port buffers took the east margin's rows and tracks, where 349 nets
# crossed a cut of 276 tracks, run 08), and from each of the beat's split buffers to its slices.
set held 0
set beat_held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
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
  # With a port, only a wire to one partition pin: scan_mode and scan_en run to every partition and
  # need their buffers.
  if {$between_partitions && [llength [$net getBTerms]] && [llength $iterms] != 1} {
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
puts "top: $held nets at partitions and ports kept as plain wires; [dict size $beat] nets of the beat split into $beat_held"

# Placement region of T1 and the split buffers. Left free, the counters took T1's rows, where the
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
  if {[string match beat_* $name] || ([string match {u_ingress.*} $name] && ![string match {u_ingress.t0_*} $name])} {
    $group addInst $inst
    incr count
  }
}
puts "top: $count cells of T1 and the beat's split held to T1's region"
