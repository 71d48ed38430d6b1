# Tile constraints naming a port that does not exist

source constraints/l2c_tile.func.sdc

# Give a delay to a misspelt acknowledge port
set_output_delay {*}$outside -max 400 [get_ports ack_vaild]
