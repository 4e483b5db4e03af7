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
(run `tile-activity` after its third ECO round, drawn by `flow/picture.py` from its
GDS with the cluster of `cluster-activity`; the wide M8 and M9 straps cover most of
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
tile built on it as `tile-fixes` is routed, but its ECO stage has not
finished (`runs/rtl_fixes.rst`). Figures that name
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
| Mutants caught, tile draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (survivor: the cluster root gate's test enable) | fd5a74b, `signoff` bench and mutants |
| Mutants caught, cluster draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 026a560, `signoff` mutants on `cluster-fixes` (30 of 30 and 20 of 20 on `cluster-activity`, 96.7% and 95.0% of them by the tile testbench alone) |
| Line and branch coverage | 90% each | 98.9% of lines, 97.9% of branches | abcf5a9, `signoff` coverage in the CI run |
| Cluster cells | about 27,000 (ceiling 54,000) | 34,415 at synthesis, 46,192 routed with clock and hold buffers | 24fb24a synthesis, `cluster-strap` |
| Top's own cells | about 15,000 (ceiling 30,000) | 12,496 at synthesis with the loader relays and clock gate (9,805 before), 21,820 routed with clock, repair and hold buffers | 50c645e synthesis, `tile-rebuild` (`scripts/layout_targets`) |
| Tile cells | about 123,000 | 147,465 at synthesis, 206,588 routed | 24fb24a, `cluster-rebuild`, `tile-rebuild` (`scripts/layout_targets`) |
| Cluster utilization | 54% | 54.0% at floorplan, 58.9% routed | `cluster-strap`, `scripts/layout_targets` |
| Cluster side P, tile side | square, 2P + 36 um | 161.46 um, 358.92 um | 24fb24a, flow floorplan |
| Setup at SS, cluster | met | +10.3 ps at SS, met in both modes at every corner (+21.3 ps on `cluster-clean`, on the RTL before 0f8b091) | `cluster-fixes` (RTL 0f8b091, flow d0e63df), `signoff` slack |
| Hold, cluster | met at SS and FF | +12.0 ps at FF, in both modes | `cluster-fixes`, `signoff` slack |
| Setup and hold, tile | met at SS and FF | setup +10.0 ps at SS, hold +4.4 ps at FF, met in both modes at every corner, on the RTL before 0f8b091, whose shift constraints left out the hold check into the 43 access registers; with that check restored, those registers miss shift hold by 19.6 ps at FF on the global route of `tile-fixes` (estimate; miss until a tile repaired with the ECO settings of 4b31274 is signed off) | `tile-activity` (three ECO rounds, 36d24fb), `signoff` slack; `tile-fixes` global route, probe in `runs/rtl_fixes.rst` |
| Routing, DRC, LVS, cluster | clean | 0 router markers after twelve passes, and 0 after the ECO rerouted 48 nets; `signoff` routing, drc and lvs pass | `cluster-fixes` |
| Routing, DRC, LVS, tile | clean | 0 router markers after eight passes, 0 after the first ECO round's seven passes over 1,938 nets, the second round's six over 28 nets and the third round's six over 19 nets; `signoff` routing, LVS and DRC (0 markers) pass | `tile-activity` (three ECO rounds, 36d24fb) |
| Link depth | 4 to 8, nearest 27,000 cells | 4 (35,541 cells; 8 gives 40,938) | b116fd0, first synthesis |
| Cluster insertion, skew | 295 ps, 70 ps from the pin as the tile drives it (split of the 595 ps in `doc/plan.rst`) | 260.5 ps and 67.8 ps at SS, 169.9 ps and 50.2 ps at FF | `cluster-fixes`, `scripts/clock_report` with sign-off's parasitics |
| Top insertion, matching | 300 ps, 30 ps (split in `doc/plan.rst`) | 272.2 ps to the latest cluster pin at SS (174.1 ps at FF), pins matched within 29.8 ps (10.8 ps at FF), routed before the ECO stage, flow's extraction; 221.8 ps and 16.6 ps on `tile-activity` | `tile-centre` at 0328e3e, `scripts/clock_report` at 004cd90 |
| Tile insertion, skew | 595 ps, 100 ps | 530.9 ps and 111.1 ps of skew at SS (miss: staging memory 1's clock 18 ps ahead of the clusters' earliest register, and the cluster pins spread over 29.8 ps), 341.3 ps and 78.0 ps at FF, routed before the ECO stage with the flow's extraction, not signed off; 595.9 ps and 161.5 ps at SS, 132.6 ps at FF on the signed-off `tile-activity` | `tile-centre` at 0328e3e with `cluster-clean`, `scripts/clock_report` at 004cd90 |
| Hold buffers | under 10% of cell area | top's own 15.18% on `tile-activity` after three ECO rounds (miss; 13.78% on `tile-rebuild`); 12.34% on `tile-centre` routed before its ECO stage; cluster 10.28% on `cluster-fixes` (miss; 9.72% on `cluster-activity`) | `tile-activity` (three ECO rounds, 36d24fb), `tile-centre`, `cluster-fixes`, `scripts/layout_targets` |
| SLVT share | at most 28% | cluster 0.4% (`cluster-fixes`), top 13.2%, tile 1.9% | `cluster-fixes`, `tile-activity` (three ECO rounds, 36d24fb), `scripts/layout_targets` |
| Static IR drop | 3% per rail (1% cluster, 2% tile) | cluster 0.682% on VDD and 0.650% on VSS over the workload (1.0014% on VDD on `cluster-clean`); tile 1.81% and 1.76% | `cluster-fixes`, `tile-activity` (three ECO rounds, 36d24fb), `signoff` ir |
| Idle power ratio | at most 15%, all clusters asleep, word switches at a quarter of capacity | 16.3% at SS (8.49 of 52.18 mW of standard cells), 13.4% at TT, at the specified load (every word switch forwarding one word a cycle, bc3b3f4), on the global route of `tile-fixes` with the final cluster netlist, both with parasitics estimated from placement (miss, estimate; the final tile on the current RTL is not measured yet); 13.3% at SS on the final netlists of `tile-activity` at half that load | `tile-fixes` global route with `cluster-fixes`, `scripts/idle_power_ratio` at 4b31274; `tile-activity` (three ECO rounds, 36d24fb) |
| Scan | four balanced chains per partition, four at the top | cluster 1,607, 1,606, 1,606, 1,606 flops; tile 7,400, 7,396, 7,396, 7,396 from `scan_in` through the four clusters and then the top's 972 flops each; every chain shifts exactly its length in both routed netlists | `cluster-activity`, `tile-activity` (three ECO rounds, 36d24fb), `scripts/scan_shift_sim` |
| Plain strips at the top | 12 um at most | 35.96 um: the spine above staging memory 1 holds no logic on the replanned tile, which no placement of the memories on the data flow avoids within the outline (miss); 14.13 um on the earlier floorplan | `tile-fp4` at 389d091 and `tile-route`, `scripts/layout_targets` |
| Flat timing across both levels | met at SS and FF | setup -10.3 ps at SS from `core_rst_n` into cluster 0's reset register; hold -19.2 ps at SS and -17.9 ps at FF from AXI read data into `u_r_station`, -28.1 ps in `shift` (miss); the tile-edge hops meet | `tile-activity` (three ECO rounds, 36d24fb), `scripts/flat_timing` |
| Tile abstract at the tile-edge hop | within 5 ps of flat | optimistic on every hop net, by up to 9.9 ps of setup and 26.7 ps of hold at SS and 16.0 ps of hold at FF (miss); the hops meet setup and hold flat | `tile-activity` (three ECO rounds, 36d24fb), `scripts/edge_hop` |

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

- The tile on the current RTL, `tile-activity` (`runs/tile_activity.rst`), is
  not signed off. After three ECO rounds, `signoff run signoff/dpc_tile.toml -j
  14 --record` gives SIGNOFF OPEN, open only on the two tool rows below, with 28
  checks passed, among them setup (+10.0 ps at SS) and hold (+4.4 ps at FF) in both
  modes at every corner, clock slew (52.7 ps at TT), routing, DRC, LVS, the drop
  (1.81% and 1.76% against 2%), gate-level runs, equivalence, both mutant draws
  and the hand-off views' comparison. The third round gave a far load of a
  resized clock pad a copy of the pad (clock slew 64.6 ps before), put
  `scan_en`'s last unbuffered load behind its port buffer, and repaired hold
  with 4 ps of margin (-0.9 ps before).
- The project's own checks on that tile: the tile's skew is 161.5 ps at SS and
  132.6 ps at FF against 100 ps and its insertion 595.9 ps at SS against 595
  ps. The nine latest registers (568 to 596 ps) are those that the first ECO
  round hung on split buffers a stage below their leaves, and the top's other
  registers reach 558 ps against the clusters' earliest at 434 ps. A clock
  balance ECO round (`tile-balance`, c180430, not signed off and taken back)
  put the four cluster pins at 243.9 to 244.9 ps at SS as derived, but feeding
  the far splits from higher up their branch slowed the pads that took their
  wires, and the latest register rose to 597.4 ps (`runs/tile_activity.rst`).
  The clock tree stage now buffers far registers where they stand, pads only a
  leaf's early registers and centres the top's registers on the clusters'
  (0328e3e). Built again on it from synthesis, `tile-centre` routed to 0
  markers and reads 111.1 ps of skew at SS and 78.0 ps at FF before its ECO
  stage, with the flow's extraction (`runs/clean_rebuild.rst`); its ECO stage
  had not finished when these records were written, so it is not signed off, and the
  hand-off views stay those of `tile-activity`. The top's hold cells cover
  15.18% of its logic area against 10% on `tile-activity` (12.34% on
  `tile-centre` before its ECO stage). Flat timing misses
  setup by 10.3 ps from the core reset register, which is one of those nine,
  into cluster 0, and hold by 17.9 ps at FF at the AXI read data inputs, where
  the flat mean clock arrival, which the port budgets count from, lies about
  60 ps ahead of sign-off's. The abutted mesh ports (`scripts/mesh_ports`) and
  the scan shift simulation pass. The idle ratio passed on its final netlists
  (13.3% at SS), at half the specified load.
- The tile on the RTL of 0f8b091, which corrects three faults (see RTL freeze),
  is not built to the end: `tile-fixes` ends global routing with no overflow,
  setup met and hold +4.3 ps (the flow's estimate), its detailed route took
  eight passes to one marker in 3 h 16 min, and its ECO stage (three rounds) had
  not finished: the first round's reroute stopped twice on DRT-1231, a pin
  with no access point in the router's box, starting again from the repaired
  database each time, and its third attempt did not converge (1,230 markers
  after five passes) and was stopped (`runs/rtl_fixes.rst`). Every
  tile figure above, the tile's sign-off and the hand-off views in `views/` are
  from `tile-activity`, on the RTL before 0f8b091. On the global route of
  `tile-fixes` the 43 access registers, whose hold check in shift mode is
  restored, miss it by 19.6 ps at FF in shift, because the function session that
  repairs them times the crossing from `pclk` to `clk`, whose roots differ from
  the shift clock's (estimate). The tile's ECO settings now give that crossing a
  40 ps hold uncertainty (4b31274), and the ECO stage's first round added its
  hold buffers; no tile repaired that way is signed off yet. At the specified
  idle load, which the idle run drives since bc3b3f4, the idle ratio of the
  global route of `tile-fixes` with the final cluster is 16.3% at SS against 15%
  (miss; estimate with parasitics from placement): the word switches draw 1.55
  mW more than at half the load.
- The cluster's hold cells cover 10.28% of its logic area on `cluster-fixes`
  against 10% (9.72% on `cluster-activity`).
- Two sign-off items are open for the tool: sign-off sees the cluster as a
  macro, so the 592 west and east mesh ports, whose tile pins lie on the
  cluster's own buffered pins with no wire, show no port buffer and no
  parasitics (tried again with signoff 1.6d on `tile-activity` after three ECO
  rounds: the same 592 ports and nets). `scripts/mesh_ports` stands in for both and passes
  (`doc/checks.rst`).
- The spine above staging memory 1 is a plain region 36 um wide, which the
  outline cannot avoid with the memories on the data flow (`doc/plan.rst`).
- The tile's timing abstract is optimistic at the tile-edge hop by up to 9.9 ps
  of setup and 26.7 ps of hold at SS against flat timing (`tile-activity` after
  three ECO rounds), because its check arcs hold the capturing tile's clock
  insertion without derate and its one clock-to-output arc per output serves
  hold as well (`doc/checks.rst`).
- `signoff/pending` lists every sign-off check that does not pass yet, with its
  figure, and the project's own checks that miss.
- Survivor of the tile's mutant draw: the cluster root gate's test enable,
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
| `make signoff` | The whole sign-off of the cluster, then of the tile (`signoff run signoff/dpc_cluster.toml`, then `signoff/dpc_tile.toml`), then `make checks`; fails if any of the three fails |
| `make handoff` | Writes the tile's GDS, its LEF and its Liberty at three corners in both modes, both levels' netlists, parasitics and constraints, and the clock report into `build/handoff`; `make views` copies the LEF and Liberty to `views/` |
| `bash .ci/run` | Everything that CI runs, ending with `N passed, N failed` |

`build/` holds every result and is never committed. Each flow stage writes its
database and reports under `build/<level>/` and reruns only when the content of
its inputs changes.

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
