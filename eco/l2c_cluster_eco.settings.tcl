# Cluster ECO settings

source flow/l2c_cluster.settings.tcl

# Link 1's pins
# The late change puts link 1 in the west third of the north edge. The pins end above link 1's port registers
# (link1_registers_x), so that no leg runs back east, and keep this far from the west corner.
set link1_pin_layer M7
set link1_pin_west 20.0
set link1_pin_east [expr {$link1_registers_x + $link1_registers_width / 2}]
# A pin keeps this clearance from the M7 straps' edges, so that its leg can drop straight down between them.
set link1_strap_clearance 0.2
set pin_sides {clk_l2 south rst_l2_n south core_* south clk_fab west rst_fab_n west hdir_* west ahb_* west scan_* west test_mode west mesh0_* east mesh1_* north}

# Share of the base's spine instances that the ECO may add, resize, move or remove
set eco_instance_share 0.10

# Legs whose repeaters the ECO takes out and builds again: link 1's, whose pins move. The base holds link 0's port
# registers at the link end (link0_registers_east), so link 0's legs stay as built.
set eco_rebuilt_legs {mesh1_*}

# The resizer estimates the nets it changes on these layers. The incremental global route put link 0's rebuilt
# output legs on the lowest layers: repaired on M4 and M5 estimates, the 400 um legs went unbuffered and read -299 ps
# on the global routes.
set eco_signal_layers {M2 M3}

# Longest unrepeated wire of a rebuilt leg, on the estimate's layers (um)
set eco_leg_pitch 150
