include = "signoff/dpc_tile.limits.toml"
# Each tool's time-out, multiplied for the size of the level
patience = 4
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "in shift the tester holds both resets deasserted, and the synchronizers, which are on no chain, keep their function"
modes = ["shift"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.irq_core", "u_core_reset_sync.stage2_synchronizer"]
reason = "the four-phase handshake of an APB access (request into clk, acknowledge into pclk), the interrupt level and the core's reset state, each a level held until the other side answers or the state changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address", "u_apb_regs.request_data", "u_apb_regs.request_write"]
reason = "the access, held in pclk while request is high, is taken into clk only once the request synchronizer shows request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "the answer, held in clk while acknowledge is high, is taken into pclk only once the acknowledge synchronizer shows acknowledge"

# Scan data ports carry nothing in function, and keep 40% of the period on each side so that their
# paths stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Implementation

# The cluster, hardened once and placed four times
[[macro]]
name = "dpc_cluster"
lef = "build/dpc_cluster/dpc_cluster.lef"
gds = "build/dpc_cluster/final.gds"
lib = { slow = "build/dpc_cluster/dpc_cluster.slow.lib", typical = "build/dpc_cluster/dpc_cluster.typical.lib", fast = "build/dpc_cluster/dpc_cluster.fast.lib" }

# Compare the committed LEF and Liberty of the tile with the ones that make handoff writes
[[rebuilt]]
committed = "views/dpc_tile.lef"
built = "build/handoff/dpc_tile.lef"

[[rebuilt]]
committed = "views/dpc_tile.*.lib"
built = "build/handoff/dpc_tile.*.lib"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core and APB clock branches, and from the APB branch into cluster 0"

[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_awid", "m_axi_arburst", "m_axi_awburst", "m_axi_arsize", "m_axi_awsize",
  "m_axi_arlock", "m_axi_awlock", "m_axi_arcache", "m_axi_awcache", "m_axi_arprot", "m_axi_awprot",
  "m_axi_arqos", "m_axi_awqos", "m_axi_arregion", "m_axi_awregion", "m_axi_wstrb",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]"]
reason = "the AXI4 manager issues every burst with ID 0, INCR bursts of full 16-byte beats at 16-byte aligned addresses, no lock, cache, protection, QoS or region attributes, and writes whole beats"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "every transfer uses ID 0, so responses return in order and need no ID; no exclusive access is issued, so bit 1 of a response alone tells an error from OKAY"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words at word addresses, and the access phase is counted from apb_psel one cycle after the setup phase, where a compliant manager raises apb_penable"

# The supply bumps stand on a 43.2 um grid, centred on every sixth M9 strap pair from 28.74 um, with
# VDD and VSS alternating like a chessboard. Each bump is a 16 um pad whose centre lies on an M9 strap
# of its net, and only that strap is fed, at the pad's centre and 6 um to either side, although the pad
# also covers parts of the next strap of its net on either side.
[power]
# Power and drop are judged over the sustained workload alone, which the workload run marks with its
# workload_start_ns and workload_end_ns figures; the loading before it would dilute full load.
from_ns = 13103.661
to_ns = 13547.661
sources.VDD = [
  ["M9", 30.34, 22.74], ["M9", 30.34, 28.74], ["M9", 30.34, 34.74], ["M9", 116.74, 22.74], ["M9", 116.74, 28.74], ["M9", 116.74, 34.74],
  ["M9", 203.14, 22.74], ["M9", 203.14, 28.74], ["M9", 203.14, 34.74], ["M9", 289.54, 22.74], ["M9", 289.54, 28.74], ["M9", 289.54, 34.74],
  ["M9", 73.54, 65.94], ["M9", 73.54, 71.94], ["M9", 73.54, 77.94], ["M9", 159.94, 65.94], ["M9", 159.94, 71.94], ["M9", 159.94, 77.94],
  ["M9", 246.34, 65.94], ["M9", 246.34, 71.94], ["M9", 246.34, 77.94], ["M9", 332.74, 65.94], ["M9", 332.74, 71.94], ["M9", 332.74, 77.94],
  ["M9", 30.34, 109.14], ["M9", 30.34, 115.14], ["M9", 30.34, 121.14], ["M9", 116.74, 109.14], ["M9", 116.74, 115.14], ["M9", 116.74, 121.14],
  ["M9", 203.14, 109.14], ["M9", 203.14, 115.14], ["M9", 203.14, 121.14], ["M9", 289.54, 109.14], ["M9", 289.54, 115.14], ["M9", 289.54, 121.14],
  ["M9", 73.54, 152.34], ["M9", 73.54, 158.34], ["M9", 73.54, 164.34], ["M9", 159.94, 152.34], ["M9", 159.94, 158.34], ["M9", 159.94, 164.34],
  ["M9", 246.34, 152.34], ["M9", 246.34, 158.34], ["M9", 246.34, 164.34], ["M9", 332.74, 152.34], ["M9", 332.74, 158.34], ["M9", 332.74, 164.34],
  ["M9", 30.34, 195.54], ["M9", 30.34, 201.54], ["M9", 30.34, 207.54], ["M9", 116.74, 195.54], ["M9", 116.74, 201.54], ["M9", 116.74, 207.54],
  ["M9", 203.14, 195.54], ["M9", 203.14, 201.54], ["M9", 203.14, 207.54], ["M9", 289.54, 195.54], ["M9", 289.54, 201.54], ["M9", 289.54, 207.54],
  ["M9", 73.54, 238.74], ["M9", 73.54, 244.74], ["M9", 73.54, 250.74], ["M9", 159.94, 238.74], ["M9", 159.94, 244.74], ["M9", 159.94, 250.74],
  ["M9", 246.34, 238.74], ["M9", 246.34, 244.74], ["M9", 246.34, 250.74], ["M9", 332.74, 238.74], ["M9", 332.74, 244.74], ["M9", 332.74, 250.74],
  ["M9", 30.34, 281.94], ["M9", 30.34, 287.94], ["M9", 30.34, 293.94], ["M9", 116.74, 281.94], ["M9", 116.74, 287.94], ["M9", 116.74, 293.94],
  ["M9", 203.14, 281.94], ["M9", 203.14, 287.94], ["M9", 203.14, 293.94], ["M9", 289.54, 281.94], ["M9", 289.54, 287.94], ["M9", 289.54, 293.94],
  ["M9", 73.54, 325.14], ["M9", 73.54, 331.14], ["M9", 73.54, 337.14], ["M9", 159.94, 325.14], ["M9", 159.94, 331.14], ["M9", 159.94, 337.14],
  ["M9", 246.34, 325.14], ["M9", 246.34, 331.14], ["M9", 246.34, 337.14], ["M9", 332.74, 325.14], ["M9", 332.74, 331.14], ["M9", 332.74, 337.14],
]
sources.VSS = [
  ["M9", 70.34, 22.74], ["M9", 70.34, 28.74], ["M9", 70.34, 34.74], ["M9", 156.74, 22.74], ["M9", 156.74, 28.74], ["M9", 156.74, 34.74],
  ["M9", 243.14, 22.74], ["M9", 243.14, 28.74], ["M9", 243.14, 34.74], ["M9", 329.54, 22.74], ["M9", 329.54, 28.74], ["M9", 329.54, 34.74],
  ["M9", 27.14, 65.94], ["M9", 27.14, 71.94], ["M9", 27.14, 77.94], ["M9", 113.54, 65.94], ["M9", 113.54, 71.94], ["M9", 113.54, 77.94],
  ["M9", 199.94, 65.94], ["M9", 199.94, 71.94], ["M9", 199.94, 77.94], ["M9", 286.34, 65.94], ["M9", 286.34, 71.94], ["M9", 286.34, 77.94],
  ["M9", 70.34, 109.14], ["M9", 70.34, 115.14], ["M9", 70.34, 121.14], ["M9", 156.74, 109.14], ["M9", 156.74, 115.14], ["M9", 156.74, 121.14],
  ["M9", 243.14, 109.14], ["M9", 243.14, 115.14], ["M9", 243.14, 121.14], ["M9", 329.54, 109.14], ["M9", 329.54, 115.14], ["M9", 329.54, 121.14],
  ["M9", 27.14, 152.34], ["M9", 27.14, 158.34], ["M9", 27.14, 164.34], ["M9", 113.54, 152.34], ["M9", 113.54, 158.34], ["M9", 113.54, 164.34],
  ["M9", 199.94, 152.34], ["M9", 199.94, 158.34], ["M9", 199.94, 164.34], ["M9", 286.34, 152.34], ["M9", 286.34, 158.34], ["M9", 286.34, 164.34],
  ["M9", 70.34, 195.54], ["M9", 70.34, 201.54], ["M9", 70.34, 207.54], ["M9", 156.74, 195.54], ["M9", 156.74, 201.54], ["M9", 156.74, 207.54],
  ["M9", 243.14, 195.54], ["M9", 243.14, 201.54], ["M9", 243.14, 207.54], ["M9", 329.54, 195.54], ["M9", 329.54, 201.54], ["M9", 329.54, 207.54],
  ["M9", 27.14, 238.74], ["M9", 27.14, 244.74], ["M9", 27.14, 250.74], ["M9", 113.54, 238.74], ["M9", 113.54, 244.74], ["M9", 113.54, 250.74],
  ["M9", 199.94, 238.74], ["M9", 199.94, 244.74], ["M9", 199.94, 250.74], ["M9", 286.34, 238.74], ["M9", 286.34, 244.74], ["M9", 286.34, 250.74],
  ["M9", 70.34, 281.94], ["M9", 70.34, 287.94], ["M9", 70.34, 293.94], ["M9", 156.74, 281.94], ["M9", 156.74, 287.94], ["M9", 156.74, 293.94],
  ["M9", 243.14, 281.94], ["M9", 243.14, 287.94], ["M9", 243.14, 293.94], ["M9", 329.54, 281.94], ["M9", 329.54, 287.94], ["M9", 329.54, 293.94],
  ["M9", 27.14, 325.14], ["M9", 27.14, 331.14], ["M9", 27.14, 337.14], ["M9", 113.54, 325.14], ["M9", 113.54, 331.14], ["M9", 113.54, 337.14],
  ["M9", 199.94, 325.14], ["M9", 199.94, 331.14], ["M9", 199.94, 337.14], ["M9", 286.34, 325.14], ["M9", 286.34, 331.14], ["M9", 286.34, 337.14],
]
