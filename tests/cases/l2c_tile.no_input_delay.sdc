# Tile constraints with the configuration inputs left unconstrained

source constraints/l2c_tile.func.sdc

# Remove the input delays of the configuration ports
unset_input_delay -clock clk_l2 [get_ports cfg_*]
