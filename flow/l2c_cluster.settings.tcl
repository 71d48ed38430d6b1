# Cluster flow settings

# Floorplan
set top_layer M7
# Channels are 23 steps of 0.432 um, the tile's own grid, so that every tile lands on track.
set channel 9.936
set spine 79.92
set edge_margin 5.184
# The south and north margins are a multiple of both the row height and the M4 pitch, so that the tiles sit on the row
# grid with their pins on track.
set row_margin 4.32
set core_margin 1.08
set halo 1.08

# Tiles
# The south row is drawn as the tile is, with its ports on its north edge. The north row is mirrored about x so that its ports face the spine too.
set tile_orient {south R0 north MX}

# Link 1's port registers stand here in the spine, below the east end of the pin range that the late change gives link 1
set link1_registers_x 300.0
set link1_registers_width 40.0
# Link 0's port registers stand this far (centre) from the core's east edge, at the end of link 0's pins, as the plan's
# port budgets assume. Without the hold, placement put link 0's output registers 370 to 440 um from their pins.
set link0_registers_east 25.0
set link0_registers_width 40.0

# Pins
set pin_sides {clk_l2 south rst_l2_n south core_* south clk_fab west rst_fab_n west hdir_* west ahb_* west scan_* west test_mode west mesh* east}
set south_pin_layer M7
set core_pin_span 200.0
set side_pin_layers {M4 M6}
set west_order {clk_fab rst_fab_n ahb_* hdir_* scan_en test_mode scan_in* scan_out*}
set east_order {mesh1_* mesh0_*}

# Scan
# The kit has no scan flop with an asynchronous reset, so the reset synchronizers' flops stay plain. test_mode bypasses them.
set scan_exempt {u_reset_tree/u_*sync.first_stage* u_reset_tree/u_*sync.second_stage*}

# Placement
# The spine's long buses and link 1's legs are planned on M4 and M6, so their wires are estimated on M4 and M5.
# At a density of 0.60 the spine's logic gathered between the tile rows at x 310 to 460 um, with up to 56% of each
# 10 um square in cells, and the search hub's comparators stood 3.4 cells to the square micron at x 410 to 440 um,
# y 175 to 195 um. 165 of the 265 violations that the detailed route had left after twelve passes lay in that patch
# (run 027). At 0.45 on the mended RTL's larger spine (60,225 cells), the router's markers after its third pass
# followed the signal pins per square micron of each 10 um square at global route: 29 a square between 6 and 8
# pins, 74 between 8 and 10, 328 between 10 and 12, and 1,296 in the one square at 16.7 (run 029). At 0.30 no square
# exceeds 11.5 pins per square micron, and setup and hold at global route were +0.1 and +8.3 ps (-3.0 and +7.5 at
# 0.45). The spine has room to spread along its 977 um.
set place_density 0.30
set signal_layers {M4 M5}

# Scan chains
# The spine's four chains take the ports above the tiles' chains, stitched after global placement in serpentine bands.
set banks [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 8}]
set scan_ports [list [expr {4 * $banks}] [expr {4 * $banks + 1}] [expr {4 * $banks + 2}] [expr {4 * $banks + 3}]]
set scan_band 2.7

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The trunk takes the tree builder's non-default rule (double spacing), because it runs several hundred microns along the spine.
# Without insertion delay the tree builder hangs clock gates and registers at the same depth, so that the spine's
# tree and the tiles' trunk part later and the derates act on less of their latency (run 026: 521 hold endpoints
# after the tree in place of 5,434 on the same placement).
set cts_options {-apply_ndr root_only -no_insertion_delay}
# The tiles are clocked from the port through a trunk of their own, and the spine's tree is delayed to meet the tiles'
# flops, one BUFx2 (about 20 ps at SS) at a time.
set trunk_masters l2c_tile
set trunk_pin clk_l2
set trunk_port clk_l2
set trunk_root BUFx12_ASAP7_75t_L
set trunk_buffer BUFx8_ASAP7_75t_L
set trunk_offset_x 0.0
set trunk_offset_y 0.0
set trunk_balance 1
# The trunk forks as a binary tree over the tiles' columns (flow/cts.tcl)
set trunk_tree 1
set balance_buffer BUFx2_ASAP7_75t_L
set balance_step 20.0
# Early branches of the spine's tree are padded towards its latest register, because the tree builder leaves its gated
# branches up to 300 ps apart. A BUFx2 into a buffer's input takes 19 to 23 ps at SS, and the step is taken long, so
# that a pass falls short of the latest register rather than past it and the next pass measures again.
set pad_buffer BUFx2_ASAP7_75t_L
set pad_step 22.0
set pad_passes 3
# A leaf net that feeds registers and a later clock gate puts its registers behind a delay chain of their own
# (flow/cts_pad.tcl; run 026: 1,576 hold buffers after the tree in place of 7,131 with the two settings above)
set pad_mixed 1
set hold_margin 10
# The spine's tree spreads over about 350 ps at SS, so hold repair may add up to 40% more cells.
set hold_buffer_percent 40

# Routing
# Repairs after global routing read the global routes, and the nets that legalization then moves are routed
# again (see flow/route_global.tcl). With estimated wires the repair left setup at -147 ps and hold at -18 ps, and the
# routed layout had 4,260 hold misses at FF (run 019).
set grt_repair_wires routes
# The setup repair keeps the repeaters of the slew repair. Removing them left single wires of up to 635 um on
# link 1's input leg, with slews up to 1.05 ns at the receive registers, which no later repair read (run 023).
set grt_setup_options {-skip_buffer_removal}
set routing_adjustment 0.25
# M4 to M7 keep 90% of their tracks. The spine's cells fill about a seventh of its band, so these layers carry
# little pin access; with 0.25 on every layer global routing spent 43 extra iterations (78 minutes) on overflow
# and cleared it by detours of up to 930 um on 334 nets (setup -3.3 ns after the repair), and with these 17
# iterations (8 minutes), 107 such nets of up to 400 um and setup -594 ps (run 015).
# The router gives its 10% most critical nets the layers of least resistance. Without that, it ran link 1's legs on
# M2 (212 um of one 215 um leg, at 46 ohm/um against M4's 20) where the repair had estimated them on M4 and M5,
# and setup was -273 ps on the global routes (run 018). Keeping 40% of M2 instead took over 20 overflow passes.
set grt_critical_percent 10
set routing_layer_adjustments {M4 0.1 M5 0.1 M6 0.1 M7 0.1}
# The global router reads the tile as CORE, so that M7 over the tiles is open to it and only the abstract's
# M1 to M6 obstructions block it (see grt_master_class in flow/eco_common.tcl). As a BLOCK it closed M7 over the
# tiles, and the core ports' legs went round them (setup -594 ps on the global routes); read as CORE, global
# routing took 3 extra iterations (2 minutes) and setup was -233 ps, on link 1's output leg (run 015).
set grt_core_masters l2c_tile

# Power grid
# M7 pairs repeat 23 times over a tile column (244.08 um, to within 4 nm), and a pair sits on every tile's centre.
# The analysis draws each tile's current from the middle of its M6 pins, so the two straps of a pair lie as close
# as M7's spacing allows (0.072 um), 0.308 um either side of that middle. With 1.356 um there, the drop on the
# pins and their vias took about 5 mV (run 018).
set m7_width 0.544
set m7_pair 0.616
set m7_pitch 10.612

# Bumps
# Four bump columns to a tile column (61.02 um), one on each tile's centre, and twelve rows (32.05 um), with
# VDD and VSS alternating along both. A 10 um pad joins the M9 straps under it along its whole length, so each
# strap is fed at a point every 2 um under the pad.
set bump_layer M9
set bump_tile_columns 4
set bump_rows 12
set bump_pad 10.0
set bump_feed_step 2.0

# Routed ECO
# Setup is repaired 5 ps past zero, because sign-off extracts the layout again.
set eco_setup_margin 5
# After the repairs, the global router routes every net that has no wires (the stripped and the new ones) in one
# global route of its own, with the other nets' wires as obstructions: 14,197 nets in 10 minutes with no overflow
# (run 031). The incremental route of the same repairs' 3,309 changed nets sat in the router's maze routing for two
# hours (run 030), and for eight minutes, when it was stopped, with its overflow passes set to none (run 031), while
# an incremental route of two moved cells on that layout ended at once. That route reads the routes that the
# detailed route saved into the layout (-save_guide_updates); whether they are the cause was not tested.
set eco_global_route full
# The ECO takes every wire off and routes the whole layout afresh, globally and then in detail. With the unchanged
# nets' wires left in, the detailed route's first pass stood at 68,603 violations after 36 minutes at 60%; with the
# wires off and the guides that the route stage saved kept, at 19,171 after 8.5 minutes at 30%; the route stage's
# first pass on the global routes stood at 19,014 after 4.8 minutes at 30% (runs 030 and 031). The fresh global routes
# then ran at about the same pace as the saved guides on that machine (run 031): the two starts were not told apart.
set eco_route_afresh 1
# The repairs read the nets that they change on wires estimated from placement (see flow/eco_hold.tcl)
set eco_changed_wires placement

# Clock leaf buffers further than this from the centre of their sinks move to it before detailed routing (um)
set leaf_move_distance 10
