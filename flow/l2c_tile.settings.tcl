# Bank tile flow settings

# Floorplan
# The width is held, because the row of data SRAMs fills it, and the height follows from the synthesized area.
set top_layer M6
set utilization 56
set core_width 232.416
set core_margin_x 0.864
set core_margin_y 1.08
set halo 1.08

# SRAMs
# The far row holds the data and check SRAMs in facing pairs, with the check pair at the centre, and the port row the tag and directory SRAMs beside the centre.
set far_row {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x64 fakeram_256x64 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128}
set far_row_orient {MY R0 MY R0 MY R0 MY R0 MY R0}
set pair_channel 10.8
set pair_gap 2.0
set port_row {tag dir}
set port_row_orient {MY R0}
set centre_channel 40.0
set port_band 8.1

# Pins
# Every pin is on the north edge, which faces the spine in the south row, in this order from west to east.
set pin_sides {* north}
set pin_layer M5
set pin_order {flit_rx_* bcast_* rst_l2_n cfg_* scan_en test_mode scan_in* clk_l2 scan_out* evt_* ack_* flit_tx_*}
set pin_span 120.0

# Scan
# The kit has no scan flop with an asynchronous reset, so such flops would stay plain. The tile has none.
set scan_exempt {}

# Placement
set place_density 0.68

# Scan chains
# Four chains start at scan_in[0..3], stitched after global placement in serpentine bands of ten rows.
set scan_ports {0 1 2 3}
set scan_band 2.7

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves take at most 12 sinks within 25 um, because wider leaves of 30 sinks over 50 um gave clock pin slews of
# up to 114 ps at TT, nearly all of it in the wire.
set cts_options {-sink_clustering_size 12 -sink_clustering_max_diameter 25}
# Hold is repaired 10 ps past zero, because flat timing reads a tile's hold some picoseconds worse than the tile alone.
# The SRAMs are clocked from the port through a trunk of their own.
set trunk_masters fakeram*
set trunk_pin clk
set trunk_port clk_l2
set trunk_root BUFx12_ASAP7_75t_L
set trunk_buffer BUFx4_ASAP7_75t_L
set trunk_offset_x -2.0
set trunk_offset_y 0.0
# The SRAMs stay ahead of the flops, so the trees are not balanced.
set trunk_balance 0
set hold_margin 10
# Hold buffers may add at most a fifth of the cells.
set hold_buffer_percent 20

# Routing
set routing_adjustment 0.25

# Routed ECO
# Setup is repaired 5 ps past zero, because sign-off extracts the layout again.
set eco_setup_margin 5
# The leaf ECO's route met a scan input with no access point after each of four strips (run 028), each a new pin of the
# fill buffer or the stream queue, so it may strip and route again up to ten times.
set eco_route_rounds 10
# Clock leaf buffers further than this from the centre of their sinks move to it, before detailed routing and
# again on the routed tile (um)
set leaf_move_distance 10
