include = "signoff/dpc_cluster.limits.toml"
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
