# Picture of a routed level

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the signal routing over the cells, without the supply grid, which would hide it
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
