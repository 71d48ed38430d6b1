# Layout picture

source flow/platform.tcl
read_db $::env(IMAGE_DB)

# Show cells, macros and pins without the power grid
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
# IMAGE_AREA (x0 y0 x1 y1, um) limits the picture to a part of the layout
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
