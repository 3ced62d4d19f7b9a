read_db $::env(BANK_ODB)

# cells and macros without the supply grid
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BANK_IMAGE)
