# Row cutting and taps

# The endcaps are tap cells too, so every row piece beside a macro has a
# tap at each end. At the top, pieces under 14 um are dropped so that the
# channels between partitions stay free of cells.
set row_min_width [expr {$design eq "sculpin_mce" ? 14 : 0}]
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width $row_min_width
