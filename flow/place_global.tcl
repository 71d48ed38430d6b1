# Global placement

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
read_db $out/2_floorplan.odb
read_sdc constraints/$design.func.sdc

# Free scan_en, which sign-off holds per mode, so that its net to every scan flop is buffered like any other
unset_case_analysis [get_ports scan_en]

# Estimate wires from the kit's layer fits
# Clock wires are estimated on M5, because the kit's default for them is more than twice M5's resistance. A level whose
# long buses are planned on upper layers names them, in place of the kit's average of all layers.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_layers]} {
  set_wire_rc -signal -layers $signal_layers
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Place for timing, at the density that the starting utilization leaves room for
# A level may add options of its own (place_options)
set options [expr {[info exists place_options] ? $place_options : {}}]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 {*}$options

write_db $out/3_1_global.odb
