# Parasitics of the routed layout, for the routed ECO

source flow/platform.tcl
set out $::env(OUT_DIR)
read_db $out/5_2_route.odb
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/5_2_route.spef
