# Layout picture of a placed level: cells, macros and pins, without the power grid

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# At 0.15 um a pixel the cells are still drawn one by one; the records take a coarser copy
# (PICTURE_RESOLUTION).
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
