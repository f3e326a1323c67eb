# Picture of a placed level

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the placement density over the macros, without the supply grid, which would hide it
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
