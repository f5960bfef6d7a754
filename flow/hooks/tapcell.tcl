# Rows and taps

# Cut the rows 5 um short of every SRAM
# The cut rows are the keep-out around each macro, so no cell, buffer or tap lands against its edge.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 5 \
  -halo_width_y 5
