# Layout picture

source flow/platform.tcl
read_db $::env(IMAGE_DB)

# Show cells, macros and pins without the power grid
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
