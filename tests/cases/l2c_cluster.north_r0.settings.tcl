# Cluster settings with the north tiles unmirrored

source flow/l2c_cluster.settings.tcl
set tile_orient {south R0 north R0}
