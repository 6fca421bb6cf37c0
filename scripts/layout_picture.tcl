read_db $::env(PICTURE_ODB)

# The grid hides the cells, so supply nets are left out of the picture.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
