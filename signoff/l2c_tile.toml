# Bank tile sign-off
include = "signoff/l2c_tile.limits.toml"
design = "designs/l2c_tile.json"

[files]
synth = "build/l2c_tile/1_synth.v"
odb = "build/l2c_tile/6_final.odb"
gds = "build/l2c_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_tile.shift.sdc"]

# tile port budgets from the search slot, as derived in the plan
[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = "rst_l2_n"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "ack_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "flit_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.20]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.20]

# every port in shift, as at the cluster
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

# stored data errors, flipped in the SRAM models by a backdoor that the main bench must not carry
[[extra_bench]]
top = "l2c_cluster_tb"
files = [
  "rtl/common/l2c_reset_sync.sv",
  "rtl/common/l2c_sync.sv",
  "rtl/spine/l2c_ahb_port.sv",
  "rtl/spine/l2c_ahb_slave.sv",
  "rtl/spine/l2c_column_slice.sv",
  "rtl/spine/l2c_core_port.sv",
  "rtl/spine/l2c_event_counter.sv",
  "rtl/spine/l2c_fifo.sv",
  "rtl/spine/l2c_home_port.sv",
  "rtl/spine/l2c_link_end.sv",
  "rtl/spine/l2c_link_port.sv",
  "rtl/spine/l2c_link_receive.sv",
  "rtl/spine/l2c_mesh_stop.sv",
  "rtl/spine/l2c_register_block.sv",
  "rtl/spine/l2c_register_file.sv",
  "rtl/spine/l2c_reset_tree.sv",
  "rtl/spine/l2c_search_hub.sv",
  "rtl/spine/l2c_transit_table.sv",
  "rtl/l2c_cluster.sv",
  "tb/sram/fakeram_256x128.sv",
  "tb/sram/fakeram_256x64.sv",
  "tb/sram/fakeram7_64x256.sv",
  "model/ref/l2c_ref_pkg.sv",
  "tb/l2c_tb_pkg.sv",
  "tb/l2c_core_agent.sv",
  "tb/l2c_link_agent.sv",
  "tb/l2c_ahb_master.sv",
  "tb/l2c_sram_backdoor.sv",
  "tb/l2c_cluster_tb.sv"
]
defines = ["L2C_SRAM_BACKDOOR"]
plusargs = ["+test=stored_errors"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
