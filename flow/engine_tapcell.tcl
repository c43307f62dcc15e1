# Top rows: the west strip, T1's rows in the band row and the east margin. The macro halo cuts the
# rest, so the channels between partitions stay plain.

set halo $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
cut_rows -halo_width_x $halo -halo_width_y $halo_y

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo_y
