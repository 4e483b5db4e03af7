include = "signoff/dpc_tile.limits.toml"
design = "designs/dpc_tile.json"

[files]
synth = "build/dpc_tile/synth.v"
odb = "build/dpc_tile/final.odb"
gds = "build/dpc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and chains are stitched by location"

# APB and core domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside resets, asserted asynchronously and released through synchronizers"
modes = ["func"]

# Scan data ports carry nothing in function, and keep 40% of the period on each side so that their
# paths stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# The hardened cluster, read through its abstract and its timing views
[[macro]]
name = "dpc_cluster"
lef = "build/dpc_cluster/dpc_cluster.lef"
gds = "build/dpc_cluster/final.gds"
lib = { slow = "build/dpc_cluster/dpc_cluster.slow.lib", typical = "build/dpc_cluster/dpc_cluster.typical.lib", fast = "build/dpc_cluster/dpc_cluster.fast.lib" }
