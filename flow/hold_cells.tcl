# Hold cells for hold repair alone
#
# A level that names the kit's hold cells in HOLD_REPAIR_CELLS keeps them barred, as DONT_USE_CELLS
# bars every fractional-drive cell, from every step but hold repair. Free for every repair, they
# served as the top's port buffers and as plain repair buffers, three of them on one path to
# scan_out[129].

# BODY runs in the caller's scope with the hold cells free, and they are barred again after it.
proc with_hold_cells {body} {
  if {![info exists ::env(HOLD_REPAIR_CELLS)] || $::env(HOLD_REPAIR_CELLS) eq ""} {
    return [uplevel 1 $body]
  }
  unset_dont_use $::env(HOLD_REPAIR_CELLS)
  set code [catch {uplevel 1 $body} result options]
  set_dont_use $::env(HOLD_REPAIR_CELLS)
  return -options $options $result
}

# The flow's repair after the tree and after global routing repairs setup and then hold in one
# call. With hold cells named, it runs as two calls in that order, the second with the cells free.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::repair_timing_helper_joint] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_joint
  proc ::repair_timing_helper {args} {
    if {![info exists ::env(HOLD_REPAIR_CELLS)] || $::env(HOLD_REPAIR_CELLS) eq ""
        || "-setup" in $args || "-hold" in $args} {
      return [::repair_timing_helper_joint {*}$args]
    }
    ::repair_timing_helper_joint -setup {*}$args
    with_hold_cells { ::repair_timing_helper_joint -hold {*}$args }
  }
}
