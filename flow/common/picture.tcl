# LAYOUT PICTURE
# openroad -no_init -exit flow/common/picture.tcl, with PICTURE_ODB and PICTURE_PNG set
set ::env(QT_QPA_PLATFORM) offscreen
read_db $::env(PICTURE_ODB)
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
