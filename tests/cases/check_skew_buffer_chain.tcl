# Delay chain in front of tile 5's clock pin

set tile_clock [get_pins {g_tile\[5\].u_tile/clk_l2}]
set tree_net [get_nets -of_objects $tile_clock]
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
puts "skew fault: moving [get_full_name $tile_clock] off [get_full_name $tree_net] behind ten HB4xp67"

# Detach the pin from the cluster tree and feed it through the chain
disconnect_pin $tree_net $tile_clock
set previous $tree_net
for {set index 0} {$index < 10} {incr index} {
  make_instance fault_delay_$index $delay_cell
  make_net fault_clock_$index
  connect_pin $previous fault_delay_$index/A
  connect_pin fault_clock_$index fault_delay_$index/Y
  set previous fault_clock_$index
}
connect_pin $previous $tile_clock
