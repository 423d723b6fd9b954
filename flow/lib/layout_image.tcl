# Layout picture

read_db $::env(IMAGE_ODB)

# Draw cells, macros and pins without the supply wiring. The layout viewer leaves out a cell narrower than
# a pixel, so the picture is drawn at a fine resolution, and make scales it down, which turns the placement
# density into shades of grey.
set options {}
foreach {control value} [list "Nets/Power" false "Nets/Ground" false "Misc/Scale bar" true] {
  lappend options -display_option [list $control $value]
}

# Hide the level's blocked layers, whose obstructions would cover the whole picture
foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
puts "layout_image: drew $::env(IMAGE_ODB) into $::env(IMAGE_PNG) at $::env(IMAGE_RESOLUTION) um a pixel"
