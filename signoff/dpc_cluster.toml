include = "signoff/dpc_cluster.limits.toml"
# Each tool's time-out, multiplied for the size of the level
patience = 2
design = "designs/dpc_cluster.json"

[files]
synth = "build/dpc_cluster/synth.v"
odb = "build/dpc_cluster/final.odb"
gds = "build/dpc_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpc_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and chains are stitched by location"

# Port budgets derived from the tile's, so that a one-cycle word hop closes flat across the channel,
# the spine and the tile edge: outputs arrive at the cluster pin by 300 ps, mesh inputs by 460 ps and
# no earlier than 40 ps ahead of the mean clock, since the west and east pins face the tile edge bare.
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [-0.040, 0.460]
output_ns = [0.0, 0.778]

[[timing.port]]
name = ["ld_*", "pm_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.778]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Implementation
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the free-running branch to the root gate's branch"

# The cluster's own testbench drives the loader port and pm_clk_en, which the tile keeps inside
[[extra_bench]]
top = "dpc_cluster_tb"
files = ["tb/dpc_cluster_tb.sv"]
plusargs = ["+test=cluster_clock", "+test=cluster_loader"]

# Power and drop are judged over the sustained workload alone, which the workload run marks with its
# workload_start_ns and workload_end_ns figures; the loading before it would dilute full load.
[power]
from_ns = 13103.661
to_ns = 13547.661
