# Cluster sign-off
include = "signoff/l2c_cluster.limits.toml"
design = "designs/l2c_cluster.json"

[files]
synth = "build/l2c_cluster/1_synth.v"
odb = "build/l2c_cluster/6_final.odb"
gds = "build/l2c_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_cluster.shift.sdc"]

# scan data carries nothing in use, and the shift mode holds it to the locked 4.0 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "l2c_tile"
lef = "build/l2c_tile/l2c_tile.lef"
gds = "build/l2c_tile/6_final.gds"
lib = { slow = "build/l2c_tile/l2c_tile_slow.lib", fast = "build/l2c_tile/l2c_tile_fast.lib", typical = "build/l2c_tile/l2c_tile_typical.lib" }

# both resets are asynchronous pins of the cluster
[[crossing]]
scheme = "reset"
from = ["rst_l2_n", "rst_fab_n"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
