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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
