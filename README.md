# Safranbolu-DPC tile

The dataflow processing tile of a training accelerator, built in ASAP7 at 900 MHz
(1.111 ns). Four identical 16-element clusters are hardened once as the partition
`dpc_cluster` and placed four times in R0 under the top level `dpc_tile`, which adds a
128-bit AXI4 manager, a code loader with an 8 KB staging buffer, sleep and wake
control, an APB register block and the clock and reset roots. The tile holds 34
SRAM macros and about 123,000 placed cells, and tiles abut in a 16x16 mesh through
credit-based word and byte links on all four edges.

![The replanned tile at global routing: the four clusters (grey) against the west and east edges, the 36 um spine with the two staging memories (blue-grey) against its east side, the row channel and the strips, and the top's cells coloured by how full each 6 um square is](runs/dpc_tile_relay_density.png)

The picture is the replanned tile at global routing (`runs/dpc_tile_relay_density.png`,
drawn by `scripts/cell_density.py` from the database of the run `tile-relay`, flow
9103b4a, with the loader relays and the final cluster views). The last routed tile, on the earlier
floorplan, was run `tile-route`. The routed replanned tile is `runs/dpc_tile.png`
(run `tile-fixes` after its two ECO rounds, drawn by `flow/picture.py` from its
GDS with the cluster of `cluster-fixes`; the wide M8 and M9 straps cover most of
it), and the routed cluster is `runs/dpc_cluster.png` (run `cluster-fixes`, drawn
by `flow/picture.py` from its GDS).

The design is specified in [doc/plan.rst](doc/plan.rst) (the plan, with its
floorplan, clocking, sizes and budgets) and [doc/interface.rst](doc/interface.rst)
(ports, protocols, instruction set and registers). The review of the plan and the
test that covers each finding are in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL was frozen at commit 2f2b0d5. Five changes since have a report as their
reason. Three leave the cluster's synthesized netlist byte-identical: a relay
beside each cluster's loader pins and a registered staging read, for the loader
path that missed setup by 276 ps (the top only); one clock gate for the top's
loader, staging buffer, AXI manager and stations, for the idle ratio; and one
simulation-only module that arms the checks after eight cycles of reset, for the
tile's gate-level runs. The fourth, for the idle ratio, gives the control
registers of every link end and of the word switch's local buffers and router an
activity clock gate of their own (`runs/cluster_activity.rst`), and changes no
port in any cycle. The interface specification gives the latency and wake cycles
that they add. The fifth (0f8b091) corrects three faults that changed what
the ports show: a LOAD_DMEM or LOAD_IMEM queued behind a STORE_DMEM read memory
before the store's write response, a byte waiting for a halted quad restarted
the running quads every other cycle, and each evaluation that restarted on
waiting data lost a cycle. The bench runs `loader`, `sleep` and `stalls` each
end with a part that fails on the RTL before it and passes on it. The partition side P is
161.46 um, held fixed in the flow, and the tile outline is 2P + 36 = 358.92 um
square, both locked goals.

## Targets and results

Figures are from the commit and run named beside them. SS is 0.63 V and 100 C,
with 5% derates and the locked uncertainty. The run `cluster-keep` is the routed
cluster of `cluster-strap` (flow 5511f7f) taken through the ECO stage of 20bf6ac
and the final stage, and `signoff run signoff/dpc_cluster.toml --record` gives it
SIGNOFF PASS with all 28 checks (`runs/cluster_eco.rst`). Both levels were
built again from synthesis with `make` on the flow of 9a13ce6 as `cluster-rebuild`
and `tile-rebuild` (`runs/tile_rebuild.rst`): the cluster came out with the same
sign-off figures as `cluster-keep` and passes all 28 checks again, and the tile
routed as `tile-pins` had. With activity gates in the link ends, the cluster
was built as `cluster-activity` and signed off at 0cff895, and the tile built on
it as `tile-activity` was taken through three ECO rounds (the third at 36d24fb)
and `signoff run` (`runs/tile_activity.rst`), which leaves only the two tool
rows open. Both are on the RTL before 0f8b091. On the current RTL the cluster
was built from synthesis as `cluster-fixes` and passes all 28 checks, and the
tile built on it as `tile-fixes` was taken through two ECO rounds (settings of
426d353) and `signoff run`, which passes 26 checks and fails routing, on one
router marker at cluster 0's south edge, and the level check, on a cluster GDS
that the tile's `make` had written again with new timestamps
(`runs/rtl_fixes.rst`). From an empty build folder, `make signoff` at
9db8072 built the cluster again as `cluster-fixes-clean`, which passes all 28
checks with the same figures as `cluster-fixes`, and routed the tile again as
`tile-fixes-clean` through its ECO stage and views, with the same markers after
every pass as `tile-fixes` and the same views. Figures that name
`tile-rebuild` are from the tile on the earlier RTL. The run `tile-route` is
the last tile signed off whole, on the earlier floorplan (`runs/tile_route.rst`).
The replanned top (`runs/tile_floorplan.rst`, `runs/tile_clock_tree.rst`) was
routed as `tile-scan-route`, and its power grid was redrawn and probed on that
database as `tile-grid` (`runs/tile_grid.rst`). Every figure that rests on the
fakeram macros (typical-only views) is an estimate.

| Target | Specification | Result | Commit, run |
| --- | --- | --- | --- |
| Element operations per cluster cycle | 16 | 16 | d9e29a5, `signoff` function run, workload |
| Byte adds per cluster cycle | 8 | 8 | d9e29a5, workload |
| INT16 MACs per cluster cycle | 2 | 2 | d9e29a5, workload |
| Words per link cycle | 1 | 1.0 | d9e29a5, workload |
| Testbench runs | all pass | 14 of 14 (12 tile, 2 cluster) | a010061, `make bench` |
| Loader words per link cycle | 1 | 1.000 to four clusters and to one | cedfb65, `make bench`, loader |
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 28 of 30 (one more proved equivalent), 20 of 20; survivors: the cluster root gate's test enable, and `execute` stuck at 1 in `execute && data_pointer` (`rtl/cluster/dpc_quad.sv`, the element's pointer), which no bench part shows yet | `tile-fixes` (RTL 0f8b091), `signoff` mutants; 29 of 30 at fd5a74b on the RTL before it |
| Mutants caught, cluster draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 026a560, `signoff` mutants on `cluster-fixes` (30 of 30 and 20 of 20 on `cluster-activity`, 96.7% and 95.0% of them by the tile testbench alone) |
| Line and branch coverage | 90% each | 98.9% of lines, 97.9% of branches | abcf5a9, `signoff` coverage in the CI run |
| Cluster cells | about 27,000 (ceiling 54,000) | 34,415 at synthesis, 46,192 routed with clock and hold buffers | 24fb24a synthesis, `cluster-strap` |
| Top's own cells | about 15,000 (ceiling 30,000) | 12,491 at synthesis with the loader relays and clock gate (9,805 before), 21,573 routed with clock, repair and hold buffers | `tile-fixes` (RTL 0f8b091), `signoff` synth_cells and `scripts/layout_targets` |
| Tile cells | about 123,000 | 147,465 at synthesis, 206,661 routed | 24fb24a synthesis, `tile-fixes` (`scripts/layout_targets`) |
| Cluster utilization | 54% | 54.0% at floorplan, 58.9% routed | `cluster-strap`, `scripts/layout_targets` |
| Cluster side P, tile side | square, 2P + 36 um | 161.46 um, 358.92 um | 24fb24a, flow floorplan |
| Setup at SS, cluster | met | +10.3 ps at SS, met in both modes at every corner (+21.3 ps on `cluster-clean`, on the RTL before 0f8b091) | `cluster-fixes` (RTL 0f8b091, flow d0e63df), `signoff` slack |
| Hold, cluster | met at SS and FF | +12.0 ps at FF, in both modes | `cluster-fixes`, `signoff` slack |
| Setup and hold, tile | met at SS and FF | setup +15.5 ps at SS, hold +3.9 ps at FF, met in both modes at every corner, with the hold check into the 43 access registers restored in shift (+12.9 ps there at FF in shift, probe on the flow's extraction) | `tile-fixes` (RTL 0f8b091, ECO settings 426d353), `signoff` slack; probe in `runs/rtl_fixes.rst` |
| Routing, DRC, LVS, cluster | clean | 0 router markers after twelve passes, and 0 after the ECO rerouted 48 nets; `signoff` routing, drc and lvs pass | `cluster-fixes` |
| Routing, DRC, LVS, tile | clean | 1 router marker (miss): an M3 spacing of net `_03977_` to the obstruction of cluster 0 at its south edge, left by the detailed route and not taken up by the ECO stage's reroutes (10 and 8 passes); `signoff` routing fails on it; LVS and DRC (0 markers) pass | `tile-fixes` (ECO settings 426d353), `signoff` routing, lvs, drc |
| Link depth | 4 to 8, nearest 27,000 cells | 4 (35,541 cells; 8 gives 40,938) | b116fd0, first synthesis |
| Cluster insertion, skew | 295 ps, 70 ps from the pin as the tile drives it (split of the 595 ps in `doc/plan.rst`) | 260.5 ps and 67.8 ps at SS, 169.9 ps and 50.2 ps at FF | `cluster-fixes`, `scripts/clock_report` with sign-off's parasitics |
| Top insertion, matching | 300 ps, 30 ps (split in `doc/plan.rst`) | 257.0 ps to the latest cluster pin at SS (163.6 ps at FF), pins matched within 20.1 ps (2.4 ps at FF) | `tile-fixes`, `scripts/clock_report` with sign-off's parasitics |
| Tile insertion, skew | 595 ps, 100 ps | 517.5 ps and 90.3 ps of skew at SS, 337.2 ps and 74.7 ps at FF; 595.9 ps and 161.5 ps at SS on the earlier `tile-activity` | `tile-fixes`, `scripts/clock_report` with sign-off's parasitics |
| Hold buffers | under 10% of cell area | top's own 13.35% on `tile-fixes` (miss; 15.18% on `tile-activity`); cluster 10.28% on `cluster-fixes` (miss; 9.72% on `cluster-activity`) | `tile-fixes`, `cluster-fixes`, `scripts/layout_targets` |
| SLVT share | at most 28% | cluster 0.4% (`cluster-fixes`), top 8.2%, tile 1.2% | `cluster-fixes`, `tile-fixes`, `scripts/layout_targets` |
| Static IR drop | 3% per rail (1% cluster, 2% tile) | cluster 0.682% on VDD and 0.650% on VSS over the workload (1.0014% on VDD on `cluster-clean`); tile 0.816% and 0.921% | `cluster-fixes`, `tile-fixes`, `signoff` ir |
| Idle power ratio | at most 15%, all clusters asleep, word switches at a quarter of capacity | 16.1% at SS (8.41 of 52.10 mW of standard cells), 13.2% at TT, at the specified load (every word switch forwarding one word a cycle, bc3b3f4), on the final netlists with sign-off's parasitics (miss); 13.3% at SS on `tile-activity` at half that load | `tile-fixes` with `cluster-fixes`, `scripts/idle_power_ratio` |
| Scan | four balanced chains per partition, four at the top | cluster 1,607, 1,606, 1,606, 1,606 flops; tile 7,400, 7,396, 7,396, 7,396 from `scan_in` through the four clusters and then the top's 972 flops each; every chain shifts exactly its length in both routed netlists | `cluster-fixes`, `tile-fixes`, `scripts/layout_targets`, `scripts/scan_shift_sim` |
| Plain strips at the top | 12 um at most | 35.96 um: the spine above staging memory 1 holds no logic on the replanned tile, which no placement of the memories on the data flow avoids within the outline (miss); 14.13 um on the earlier floorplan | `tile-fp4` at 389d091 and `tile-route`, `scripts/layout_targets` |
| Flat timing across both levels | met at SS and FF | setup -3.9 ps at SS from `m_axi_arready` into `u_ar_station` (miss; +15.5 ps in sign-off), hold +3.9 ps at FF and met in `shift`; the tile-edge hops meet | `tile-fixes` with `cluster-fixes`, `scripts/flat_timing` |
| Tile abstract at the tile-edge hop | within 5 ps of flat | optimistic on every hop net, by up to 11.6 ps of setup and 28.4 ps of hold at SS and 17.0 ps of hold at FF (miss); the hops meet setup and hold flat (worst +308.3 ps of setup at SS and +53.5 ps of hold at FF) | `tile-fixes` with `cluster-fixes`, `scripts/edge_hop`, `scripts/flat_timing` |

## What is closed and what is open

Closed:

- The specification, the design plan and the review table, with every review
  finding covered by a named bench run or flow check.
- Murphi models of the link credit protocol and the word switch's multicast
  pipeline (`make model`, outside CI).
- The whole RTL at full size, its reference model and its self-checking
  testbenches of the tile (twelve runs) and the cluster (two runs), which
  pass, with line and branch coverage and the mutant bars met. The cluster
  draw now leaves no survivor.
- The cluster signed off on the current RTL: `cluster-fixes`, built from
  synthesis on the RTL of 0f8b091 and the flow of d0e63df, passes every one of
  the 28 checks of `signoff run signoff/dpc_cluster.toml` (`runs/rtl_fixes.rst`),
  among them setup (+10.3 ps at SS) and hold (+12.0 ps at FF) in both modes at
  every corner, the static drop (0.682% and 0.650% against its 1% share), clock
  slew (48.5 ps at TT), electrical, LVS, DRC, routing, equivalence, gate-level
  runs, mutants (30 of 30, 20 of 20) and crossings. Before it, `cluster-activity`
  passed all 28 on the RTL before 0f8b091, and `cluster-keep` and
  `cluster-rebuild` on the earlier RTL. The ECO stage reroutes only what it
  changes and leaves the clock tree's feeds as they were routed
  (`runs/cluster_eco.rst`).
- The tile replanned within its outline (`runs/tile_floorplan.rst`): the
  clusters against the west and east edges, a 36 um spine whose logic lanes face
  the staging memories' pins, a power grid drawn for its strips and lanes, and
  a relay beside each cluster's loader pins. Its clock reaches the cluster pins
  in 214 to 223 ps at SS on the routed tile from one SLVT buffer beside the test
  mux (`runs/tile_clock_tree.rst`, `runs/tile_grid_route.rst`), and the top's
  registers are balanced to the clusters' registers. Its power grid meets the
  top's 2% share of the drop (`runs/tile_grid.rst`). The review of the changed plan (`doc/design_review.rst`,
  rows R3-1 to R3-9) has fixes in the flow for R3-1 to R3-4 and part of R3-6.
- The tile's scan chains run from `scan_in` through the four clusters and then
  the top's own flops to `scan_out`, so that each cluster's chain input is
  driven as in the RTL. On the routed replanned tile, sign-off's equivalence,
  RTL comparison, structure and crossing checks pass with the tile's
  `[[crossing]]` and `[[allow]]` entries.
- The tile's shift mode leaves out, with written reasons, the paths that
  shifting never uses.

Open:

- `make signoff` from an empty build folder has not yet run to its end on the
  current flow. Started at 9db8072, it built the cluster again with the same
  sign-off figures (`cluster-fixes-clean`), and the tile through its ECO
  stage, final stage and views with the same markers after every routing pass
  as `tile-fixes` and views byte-identical to those in `views/`
  (`tile-fixes-clean`, `runs/rtl_fixes.rst`). It then signed off the cluster
  (SIGNOFF PASS) and was stopped in the tile's sign-off, before `make
  checks`. It exits with a failure while the misses listed here stand: the
  tile's sign-off fails routing on its one marker, and `make checks` misses
  the targets below.
- The tile on the current RTL, `tile-fixes` (`runs/rtl_fixes.rst`), is not
  signed off. After two ECO rounds, `signoff run signoff/dpc_tile.toml -j 14
  --record` passes 26 checks, among them setup (+15.5 ps at SS) and hold
  (+3.9 ps at FF) in both modes at every corner, with the hold check into the
  43 access registers kept in shift, clock slew (44.8 ps at TT), LVS, DRC, the
  drop (0.816% and 0.921% against 2%), gate-level runs, equivalence, both
  mutant draws and the hand-off views' comparison. It fails routing on one
  router marker: the M2 wire of net `_03977_` runs along the south edge of
  cluster 0, and the M3 of its via stops 13 nm short of the cluster's
  obstruction; the detailed route left it, and neither ECO round's reroute took
  it up. It fails the level check because the tile's `make` had written the
  cluster's GDS again, from the same database, with new timestamps; the GDS is
  now written without them (527cf6a), and the cluster's sign-off ran again on
  its new stream (SIGNOFF PASS, 28 checks, the same figures). The two tool rows below stay open. The ECO stage's first
  round now repairs hold with 4 ps of margin (426d353): with 12 ps it had put
  653 hold buffers into scan inputs that met hold, along the south edge, and
  its reroute did not converge; with 4 ps it added 117, its reroute (after one
  DRT-1231 restart) left 354 markers in the spine's west lane and along the
  south edge, and the second round's reroute took them to the one above.
- The tile's mutant draw has a second survivor on the current RTL: `execute`
  stuck at 1 in `execute && data_pointer` (`rtl/cluster/dpc_quad.sv`), in the
  logic of an element's pointer; no bench part shows it yet. The draw still
  meets its bar (28 of 30).
- The project's own checks on `tile-fixes`: `scripts/clock_report` passes
  (tile insertion 517.5 ps and skew 90.3 ps at SS, 74.7 ps at FF; cluster pins
  matched within 20.1 ps), `scripts/mesh_ports` and the scan shift simulation
  pass, and the top's hold cells cover 13.35% of its logic area against 10%
  (15.18% on `tile-activity`).
  Flat timing misses setup by 3.9 ps at SS from `m_axi_arready` into
  `u_ar_station` (+15.5 ps in sign-off), because flat the input budgets count
  from a mean clock arrival over every register, the clusters' among them; hold
  is met flat in both modes. At the specified idle load the idle ratio is
  16.1% at SS against 15% (13.2% at TT) on the final netlists: the word
  switches draw 3.20 mW idle and the clusters' free-running branches 2.51 mW.
- The cluster's hold cells cover 10.28% of its logic area on `cluster-fixes`
  against 10% (9.72% on `cluster-activity`).
- Two sign-off items are open for the tool: sign-off sees the cluster as a
  macro, so the 592 west and east mesh ports, whose tile pins lie on the
  cluster's own buffered pins with no wire, show no port buffer and no
  parasitics (tried again with signoff 1.6d on `tile-fixes`: the same 592
  ports and nets). `scripts/mesh_ports` stands in for both and passes
  (`doc/checks.rst`).
- The spine above staging memory 1 is a plain region 36 um wide, which the
  outline cannot avoid with the memories on the data flow (`doc/plan.rst`).
- The tile's timing abstract is optimistic at the tile-edge hop by up to 11.6 ps
  of setup and 28.4 ps of hold at SS against flat timing (`tile-fixes`), because its check arcs hold the capturing tile's clock
  insertion without derate and its one clock-to-output arc per output serves
  hold as well (`doc/checks.rst`).
- `signoff/pending` lists every sign-off check that does not pass yet, with its
  figure, and the project's own checks that miss.
- The other survivor of the tile's mutant draw: the cluster root gate's test enable,
  which only scan shift can show and which the scan shift simulation covers on
  the netlist (`doc/verification.rst`).
- Known weaknesses: the switch buffer repeats most of the link receive buffer,
  the tile's cluster instances and loader relays are written out four times,
  the cluster testbench repeats about 46 lines of the tile testbench's link
  and loader drivers, `flow/synth.tcl`
  passes a delay target that its ABC script ignores, the memory clock buffers'
  names are mended in the ECO stage and the M6 straps at the cluster's edge in
  the final stage rather than where they are made, `dpc_quad` keeps its
  synthesized check in its frozen form beside the one that simulation reads,
  the scan-flop padding did not cut the first routing pass's markers on M2,
  the ECO stage moves clock gates between leaf buffers without timing the new
  clock arrival first, the tile's rail stacks are taken out of the south strip
  under the spine in the ECO stage rather than by the grid, OpenROAD reads a
  stage's script as it runs, so that a script edited under a running stage can
  end it early without an error (`runs/cluster_eco.rst`), `flow/handoff.mk`
  repeats the view rules of `flow/backend.mk`, the ECO times its new repair
  buffers without wires until a second round extracts them, the second and third
  ECO rounds of `tile-activity` ran by hand from the round before's database, on
  the settings of their own commits (a clean `make` moves the port's load in the
  first round and copies the clock pad in the second), and the tile's stage stamps
  were rewritten to the cluster views of 0cff895 and the ECO scripts of 36d24fb
  and 62de5b6, the ECO's repair may swap the pins of a few cells (two to four a
  round) whose nets are not in its own reroute list, so that only sign-off's LVS,
  which passed after each round, shows them connected, the first ECO round's split buffers hang far registers a buffer stage
  below their leaf, so they arrive last in the tile (up to 596 ps at SS), the
  placement stage's `buffer_ports` leaves `scan_en` without a port buffer,
  which the ECO mends, the ECO's
  detailed route covers the whole tile in its first pass for a few nets (about
  45 min), the cluster's drop passes by 0.02 mV at a clock buffer beside quad
  2's instruction memory, and the ECO's rule that reroutes the pins of cells
  abutting new ones, which no level uses now, added the nets of 1,114 cells to
  the tile's reroute when it was tried. The clock tree stage's grouping of far
  registers and its cell distance repeat the ECO stage's (one proc in
  `flow/backend.tcl` could serve both, but that file is an input of every
  stage of both levels); the tile sum and the top's items of
  `scripts/clock_report` have no bad input of their own (its bad input is a
  cluster); both levels' tree stage stamps were rewritten after the stage was
  rerun with the changed script and gave byte-identical databases; and the tree
  stage places the memories' clocks and matches the cluster pins on placement
  estimates, which put staging memory 1's clock 25 ps later and the pins 18
  ps closer together than the routed tile has them.

## Using the repository

| Command | What it does |
| --- | --- |
| `make bench` | Builds both testbenches with Verilator and runs their fourteen runs |
| `make model-test` | Runs the reference model's own tests |
| `make model` | Runs the Murphi models of the link and word-switch protocols (needs the Debian package `rumur`; not in CI) |
| `make synth place LEVEL=dpc_cluster` | Synthesizes and places the cluster; `LEVEL=dpc_tile` for the top |
| `make ci-place` | The cluster's flow through global placement, with its constraint, macro and supply checks |
| `make check-floorplan` | Holds the placed cluster to the floorplan and scan targets |
| `make scan cts grt route eco final gds LEVEL=...` | The back-end stages: scan chains, clock tree, global and detailed routing, the ECO stage, final database and GDS; `make abstract` writes the cluster's views for the tile |
| `make checks` | The project's own checks beyond sign-off: scan shift, reset four-state simulation, floorplan and cell-mix targets, clock report, flat timing, the tile-edge hop with the tile's abstract against flat, idle power ratio, and the abutted mesh ports (about 30 minutes) |
| `make signoff` | Builds both levels from synthesis where `build/` does not hold them, then the whole sign-off of the cluster, then of the tile (`signoff run signoff/dpc_cluster.toml`, then `signoff/dpc_tile.toml`), then `make checks`; fails if any of the three fails |
| `make check-block-views` | Holds the tile's stages to the cluster views that its settings read: each must be a prerequisite of every tile stage (`BLOCKS_dpc_tile`), so that a clean build writes it first |
| `make handoff` | Writes the tile's GDS, its LEF and its Liberty at three corners in both modes, both levels' netlists, parasitics and constraints, and the clock report into `build/handoff`; `make views` copies the LEF and Liberty to `views/` |
| `bash .ci/run` | Everything that CI runs, ending with `N passed, N failed` |

`build/` holds every result and is never committed. Each flow stage writes its
database and reports under `build/<level>/` and reruns only when the content of
its inputs changes. Each level's stages run at the thread counts that made its
recorded layout (`flow/flow.mk`): the cluster's on eight threads, with detailed
routing and the ECO stage on ten, and the tile's on ten, with those two on
fourteen. The placer and the detailed router share their work among threads,
and their results are not known to be the same at another count, so a layout
is known to repeat only at the counts that made it; `THREADS=` or
`ROUTE_THREADS=` given to `make` on the command line still sets them.

The project needs these tools where the machine installs them: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its fakeram macros
too), and `signoff`, the machine's sign-off command, which judges every level
from `signoff/dpc_cluster.toml` and `signoff/dpc_tile.toml`. Only SIGNOFF PASS
from `signoff` counts as signed off. Where `signoff` cannot serve the design,
the item stays open in `signoff/pending` with a reason that starts with
`tool:`, and a check of the project's own stands in: the tile's port-buffer and
parasitics items for the abutted west and east mesh ports, for which
`scripts/mesh_ports` stands in.
