# Figures of the routed layout on extracted parasitics, read for each corner

source [file join [file dirname [info script]] figures.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_figures 6_final
