# Taps and end caps

read_db $::env(INPUT_ODB)

# Cut the rows around every macro, then tap the rest
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(OUTPUT_ODB)
