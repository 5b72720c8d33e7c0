# Tap and end cells

# Cut rows 2 um beside and 1 um above and below each macro
# The end cells are taps too, so the short rows of the port column are covered from both ends.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 \
  -halo_width_y 1.08
