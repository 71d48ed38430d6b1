# Tile constraints with the acknowledge outputs left unconstrained

source constraints/l2c_tile.func.sdc

# Remove the output delays of the acknowledge ports
unset_output_delay -clock clk_l2 [get_ports ack_*]
