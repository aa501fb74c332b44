# Picture of a routed database for the run record: every layer as OpenROAD draws it, the partitions as abstracts,
# without the supply nets, whose mesh would cover the rest. INPUT_DB is the database, PICTURE the PNG,
# PICTURE_WIDTH its width in pixels.
read_db $::env(INPUT_DB)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
puts "route picture: $::env(PICTURE)"
