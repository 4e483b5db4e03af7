Chip integration
================

The dataflow processing tile (``dpc_tile``) is a square hard block that the chip
places 256 times, abutted in a 16x16 mesh and clocked by one 900 MHz clock
(``clk``, 1.111 ns). It holds four copies of the hardened cluster
``dpc_cluster`` and a top level with the AXI4 manager, the code loader and its
8 KB staging buffer, the sleep controller, the APB register block and the clock
and reset roots.

The tile is not signed off. The delivered views in ``views/`` and most figures
below come from the tile ``tile-fixes`` and its cluster ``cluster-fixes``, on
the RTL of 0f8b091. The cluster run gives SIGNOFF PASS with 28 checks. The tile
run was taken through two ECO rounds, and its sign-off passes 26 checks, among
them setup, hold in both modes (with the hold check into the APB access
registers in shift), clocks, drop, LVS and DRC. It fails routing on one router
marker at the south edge of cluster 0 and its level check on a cluster GDS
written again with new timestamps, and the two items on the 592 abutted west
and east mesh ports, the port-buffer and parasitics rows, stay open as faults
of the sign-off tool. The project's own checks on the same two databases miss
the top's hold-buffer area, the plain strip in the spine, setup in flat timing
(by 3.9 ps at SS), the abstract's accuracy at the edge hop and the idle ratio. Figures that name
``tile-activity`` or ``cluster-activity`` are from the RTL before 0f8b091.

Each figure names the run that measured it, and the section `Runs`_ gives the
commit and command of each run. A figure that names an older run was not
measured again on the latest runs.

Outline
-------

The die is 358.92 um square, with its origin (0, 0) at the south-west corner.
The side is ``2P + 36`` um for the cluster side P of 161.46 um. The four
clusters stand in R0 as a 2x2 grid against the west and east edges, and the two
staging memories stand in the spine between the cluster columns.

=======================  =================  ================  ===========
Object                   Lower left (um)    Size (um)         Orientation
=======================  =================  ================  ===========
Tile die                 (0, 0)             358.92 x 358.92   R0
``u_cluster0`` (SW)      (0, 12.10)         161.46 x 161.46   R0
``u_cluster1`` (SE)      (197.42, 12.10)    161.46 x 161.46   R0
``u_cluster2`` (NW)      (0, 185.48)        161.46 x 161.46   R0
``u_cluster3`` (NE)      (197.42, 185.48)   161.46 x 161.46   R0
Staging memory, half 0   (178.69, 12.98)    16.72 x 84        MX
Staging memory, half 1   (178.69, 116.64)   16.72 x 84        R0
=======================  =================  ================  ===========

The strips between the clusters hold the top's logic:

==============  ==========  ===============================================================
Strip           Width (um)  Contents
==============  ==========  ===============================================================
South           12.10       AXI4 stations, APB block, clock and reset roots under the
                            middle pins, loader relays of clusters 0 and 1
Row channel     11.92       Loader relays of clusters 2 and 3, mesh wires between the rows
North           11.99       Mesh wires from clusters 2 and 3 to the tile pins
Spine           35.96       Staging memories, the loader and the AXI4 manager
West, east      0, 0.04     Nothing: each mesh tile pin lies on its cluster pin
==============  ==========  ===============================================================

Signals of the top route on M1 to M7 and those of the clusters on M1 to M6. M8
and M9 carry power, and the tile's supply pins are on M9. The LEF blocks each
layer that the tile occupies.

Abutment
--------

Place every tile in R0 at a pitch of 358.92 um in both directions. Each edge
carries the mesh links of two clusters, and each mesh pin lies at the same
coordinate, on the same layer, as its mirror on the opposite edge. The mirror of
an outgoing channel (``_o_``) is the incoming channel (``_i_``) of the same
index, kind, field and bit. Two abutted tiles therefore meet pin to pin, with no
wire between them.

======================================  ===========================================
Pin of the lower or western tile        Meets this pin of the upper or eastern tile
======================================  ===========================================
``mesh_n<k>_word_o_data[b]``            ``mesh_s<k>_word_i_data[b]``
``mesh_n<k>_word_o_valid``              ``mesh_s<k>_word_i_valid``
``mesh_n<k>_word_o_credit`` (in)        ``mesh_s<k>_word_i_credit`` (out)
``mesh_n<k>_word_i_*``                  ``mesh_s<k>_word_o_*``
``mesh_n<k>_byte_o_*``, ``_byte_i_*``   ``mesh_s<k>_byte_i_*``, ``_byte_o_*``
``mesh_e<k>_*_o_*``, ``_*_i_*``         ``mesh_w<k>_*_i_*``, ``_*_o_*``
======================================  ===========================================

Index ``k`` 0 is the west cluster on the north and south edges and the south
cluster on the east and west edges. Each cluster puts 148 pins on each of its
outer edges (34 for each word channel and 40 for each group of four byte
links), so each tile edge has 296 mesh pins. North and south pins are on M3
and M5, east and west pins on M4 and M6, alternating at the cluster's pin
pitch of 0.288 um and centred on each cluster's edge.

A tile at the border of the mesh has one or two open edges. The interface
specification does not cover them. Following its link rules, an input ``valid``
or ``credit`` held at 0 delivers no word and returns no credit, so a route
towards an open edge stops after ``LINK_DEPTH`` words, as on a neighbour that
keeps its credits.

A word crosses the tile edge in one cycle, flop to flop. The budgets count from
the mean clock arrival at the registers and assume that both tiles receive the
same edge at their ``clk`` pins:

=========================  ==============  ===============================================
Figure                     Value           Source
=========================  ==============  ===============================================
Mesh input delay           390 ps, min 0   The specification's tile port budget
Mesh output delay          688 ps, min 0   1111 - 390 - 33, so an output reaches the pin
                                           within 390 ps
Left for setup, wire and   331 ps          1111 - 390 - 390
uncertainty
Worst edge hop, setup      +308.3 ps       N to S at SS, flat, ``tile-fixes`` with
                                           ``cluster-fixes`` (``scripts/flat_timing``)
Worst edge hop, hold       +53.5 ps        W to E at FF, flat, same runs
=========================  ==============  ===============================================

The hop is timed flat through the netlists and parasitics of both levels, with
the path to each mesh output joined to the path from its mirror input on an
abutted copy of the tile. The tile's own Liberty view is optimistic against
flat timing by up to 11.6 ps of setup and 28.4 ps of hold at SS (7.5 ps and
17.0 ps at FF) on ``tile-fixes`` (``scripts/edge_hop``), because its check
arcs carry the capturing tile's clock insertion with no derate and one
clock-to-output arc serves setup and hold. Keep that margin when you time the
hop with the abstract. Any skew between the ``clk`` pins of two neighbours also
comes out of these margins.

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs into 5 fF.

Clock
-----

===============  ========  ======================================================================
Pin              Period    Use
===============  ========  ======================================================================
``clk``          1.111 ns  Core clock, at the middle of the south edge
``pclk``         10 ns     APB clock, asynchronous to ``clk``
``scan_clk``     10 ns     Shift clock, selected at both clock roots by ``scan_mode``
``scan_mode``    static    0 in function, 1 in test
===============  ========  ======================================================================

Two test muxes stand beside the pins in the middle of the south strip:
``u_clock_root.u_core_mux`` hands ``clk`` or ``scan_clk`` to the core branch,
and ``u_clock_root.u_apb_mux`` hands ``pclk`` or ``scan_clk`` to the APB
branch. One SLVT buffer beside the core mux drives the trunk up the spine to the
four cluster clock pins and the top's own tree. Inside each cluster a root
clock gate splits the tree into the gated branch and the free-running branch.

Treat the ``clk`` pin as one sink of your tree. The tile's insertion delay and
skew are split between its levels, because the cluster is hardened first:

==========  ====================================  ==================================  ===========================
Level       Budget                                Measured (SS)                       Run
==========  ====================================  ==================================  ===========================
Cluster     295 ps from its clock pin, driven     260.5 ps, skew 67.8 ps (169.9 ps    ``cluster-fixes``
            as the tile drives it, skew 70 ps     and 50.2 ps at FF)
Top         300 ps from the tile pin to the four  257.0 ps to the latest pin,         ``tile-fixes`` (the
            cluster pins, matched within 30 ps    matched within 20.1 ps (163.6 ps    delivered views)
                                                  and 2.4 ps at FF)
Tile        595 ps to any register or memory      517.5 ps, skew 90.3 ps (337.2 ps    ``tile-fixes`` with
            clock pin, skew 100 ps                and 74.7 ps at FF)                  ``cluster-fixes``
==========  ====================================  ==================================  ===========================

The figures above are from ``scripts/clock_report`` with sign-off's parasitics.
The tile on the RTL before 0f8b091 (``tile-activity``) read 595.9 ps and 161.5
ps of skew at SS, because its first ECO round hung nine registers on split
buffers a stage below their leaves; the clock tree stage now buffers such
registers where they stand (``runs/clean_rebuild.rst``). The last routed tile
on the earlier floorplan read 783.3 ps and 176.4 ps of skew at SS
(``tile-route``).

No run has reported the insertion of ``pclk`` or of ``scan_clk``. Sign-off gives
only their mean arrival at the registers at SS, 194.7 ps for ``pclk`` in
function and 466.1 ps for ``scan_clk`` in shift (``tile-fixes``). In shift
the APB outputs and ``irq`` are held against that mean, 185 ps at FF to 279 ps
at SS after the APB branch's own clock, by hold buffers that the flow adds for
shift (``tile-fixes``, sign-off's port skew in shift).

Power
-----

The tile has one supply, ``VDD`` and ``VSS``, with its pins on the M9 straps.
The M9 pairs are 2.0 um wide every 7.2 um, and the M8 pairs 2.0 um wide every
6.0 um. The grid is drawn for bumps on a 43.2 um grid, centred at
(28.74 + 43.2 i, 28.74 + 43.2 j) um for i and j from 0 to 7, with ``VDD`` where
i + j is even and ``VSS`` where it is odd. That gives 32 bumps of each net. Each
bump is a 16 um pad, and the drop analysis feeds only the M9 strap of its net
under the pad's centre, at its centre and 6 um to either side, although the pad
covers two more straps of its net. These 96 points of each net are the sources of
the tile's drop analysis.

=====  ======================================  =======================================
Net    Strap x in the even rows (um)           Strap x in the odd rows (um)
=====  ======================================  =======================================
VDD    30.34, 116.74, 203.14, 289.54           73.54, 159.94, 246.34, 332.74
VSS    70.34, 156.74, 243.14, 329.54           27.14, 113.54, 199.94, 286.34
=====  ======================================  =======================================

The static IR budget is 3% per rail from the bump points down to each cell.
Because the drops of the two levels add, 1% is given to each cluster and 2% to
the top. Nothing of the 3% is left to the chip, so your package and bump drop
comes ahead of it.

=======  ========  ==========================================  ============================
Level    Share     Latest measured, VDD and VSS                Run
=======  ========  ==========================================  ============================
Cluster  1%        0.682% and 0.650% over the workload         ``cluster-fixes``, sign-off
                                                               at d0e63df
Top      2%        0.816% and 0.921% over the workload, worst  ``tile-fixes``, sign-off
                   at two clock delay buffers at (176.0, 89.9  at 426d353
                   and 90.2) um in the spine
Tile     3%        1.50% and 1.57%, the sum of the two         Both runs above
=======  ========  ==========================================  ============================

On ``cluster-activity``, on the RTL before 0f8b091, the cluster's worst VDD
drop was 6.98 mV, 0.02 mV inside its share, at a clock buffer beside quad 2's
instruction memory.

Power by mode:

===========================================  ==========================  ===================================
Mode                                         Figure                      Run
===========================================  ==========================  ===================================
Workload, one cluster, all cells and         53.15 mW at TT              ``cluster-activity``, sign-off
memories                                                                 power over the workload window
Workload, tile, all cells and memories       219.3 mW at TT, with each   ``tile-activity``, sign-off power
                                             cluster counted at the      over the workload window
                                             53.15 mW of its own run
Whole bench run, tile                        123.76 mW at TT, mostly     ``tile-route``, sign-off power
                                             loading                     (earlier floorplan)
Workload, standard cells of the tile         52.20 mW at SS, 63.20 mW    ``tile-activity`` with
                                             at TT                       ``cluster-activity``, idle ratio
                                                                         check
Idle, standard cells of the tile, word       6.96 mW at SS, 13.3% of     ``tile-activity`` with
switches at 0.5 words a cycle (half the      the workload (limit 15%),   ``cluster-activity``, idle ratio
target's load)                               6.22 mW and 9.8% at TT      check
Idle, standard cells of the tile, word       8.41 mW at SS, 16.1% of     ``tile-fixes`` with
switches at one word a cycle (the target's   the workload (limit 15%,    ``cluster-fixes``, final netlists,
load)                                        miss), 13.2% at TT          idle ratio check
Asleep with no traffic                       Not measured                None
===========================================  ==========================  ===================================

The tile's sign-off figure does not come from the activity of its own cluster
instances. Sign-off counts each ``dpc_cluster`` with the 53.15 mW of the
cluster's own run (212.6 mW for the four), each staging memory with the 2.5 mW
that the sign-off limits give an active 256x128 memory, and only the
top's own cells, about 1.5 mW, from the tile's activity. Both sign-off figures
leave out glitch power, and their memory power is an estimate.

Idle is all four clusters asleep while the word switches forward mesh traffic at
a quarter of the link rate. The standard-cell figures at half that load are
taken on the final netlists of both levels with sign-off's parasitics, and those
at the target's load on the tile's global route with parasitics from placement,
an estimate (``scripts/idle_power_ratio``). Both leave out the memories, which
that check puts at 4.38 mW idle and 81.90 mW under the workload. Of the idle
power at SS, the clusters' free-running clock branches take 2.42 mW and the
top's clock tree 1.41 mW.

Resets, AXI4 and APB
--------------------

==============  ======  ==========================================================================
Reset           Clock   Behaviour
==============  ======  ==========================================================================
``rst_n``       clk     Asserted asynchronously, released through a two-stage synchronizer, one
                        register in the top and one in each cluster. Chip-wide.
``presetn``     pclk    Asserted asynchronously, released through a synchronizer. Resets the APB
                        interface only. The registers, loader and clusters are unchanged.
==============  ======  ==========================================================================

Drive the resets as follows:

* Hold ``rst_n`` low for at least 16 ``clk`` cycles with ``clk`` running,
  because the gated domains take their synchronous reset from a running gated
  clock.
* Release ``rst_n`` at every tile in the same ``clk`` cycle. Two linked tiles
  may leave reset one cycle apart and lose nothing, while two cycles lose a
  word.
* ``presetn`` may be released before or after ``rst_n``. While the core is in
  reset, an APB transfer completes at once with ``apb_pslverr`` 1 and
  ``apb_prdata`` 0. The error flag clears at the second ``pclk`` rising edge
  after the core synchronizer releases, which is itself the second ``clk``
  rising edge after ``rst_n`` rises.

While the tile is in reset its links return no credit, drop every arriving word
and drive ``valid`` and ``credit`` low, and ``m_axi_*ready`` are 0. An AXI4
transfer in flight at the reset is abandoned, so reset the network in the same
cycles.

The AXI4 manager uses a narrow part of the protocol:

=========================  ==================================================================
Feature                    Use
=========================  ==================================================================
Data, address              128 bits, 40 bits
Bursts                     INCR only, 1 to 16 beats of 16 bytes, never across 4 KB
Attributes                 ``AxID`` 0, ``AxSIZE`` 4, ``AxCACHE``, ``AxPROT``, ``AxLOCK``,
                           ``AxQOS`` and ``AxREGION`` all 0, ``WSTRB`` all ones
Outstanding                Up to four read bursts, in order. One write burst at a time, the
                           next ``AW`` after the last ``B``
Responses                  ``RID`` and ``BID`` ignored. Bit 1 of ``RRESP`` or ``BRESP`` marks
                           an error, which sets ``STATUS.ERROR``, and the transfer completes
Timing                     A register slice on each channel at the south edge. 555 ps in and
                           out on ``clk``
=========================  ==================================================================

``m_axi_rready`` and ``m_axi_bready`` are 0 while the top's loader clock is
stopped, and are 1 whenever a burst is outstanding.

The APB target has a 12-bit byte address (bits 1:0 ignored) and 32-bit
registers. It ignores ``apb_penable`` and counts the access phase from the
cycle after the setup phase. Each access crosses into the ``clk`` domain with a
four-phase handshake, so every access phase takes five ``pclk`` cycles (four
wait states) at the nominal clocks, whether or not the loader clock was
stopped. An unmapped offset answers
``apb_pslverr``. ``irq`` is a level in the ``pclk`` domain. The APB ports have
5 ns in and out on ``pclk``.

Scan
----

==============  =====  ====  ==================================================================
Port            Dir    Bits  Use
==============  =====  ====  ==================================================================
``scan_mode``   in     1     1 selects ``scan_clk`` in both test muxes and lets ``scan_en`` open
                             each cluster's root gate
``scan_en``     in     1     1 shifts the chains
``scan_in``     in     4     Chain inputs
``scan_out``    out    4     Chain outputs
==============  =====  ====  ==================================================================

Chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of clusters 0, 1, 2
and 3 and then through segment ``i`` of the top to ``scan_out[i]``. The top's
segment takes its APB branch first, so a register of the core branch drives the
scan output. Lockup latches (``scan_lockup_*``) stand wherever a chain changes
branch: from a cluster's free-running branch to its gated branch, and between
the top's core and APB branches. The reset synchronizers are on no chain.

=============  ==========================  =====================  =====================
Level          Chain lengths (flops)       Shift simulation       Run
=============  ==========================  =====================  =====================
Cluster        1,607, 1,606, 1,606, 1,606  Each in its length     ``cluster-fixes``
Top segment    972 on each chain           Within the tile chain  ``tile-fixes``
Tile           7,400, 7,396, 7,396, 7,396  Each in its length     ``tile-fixes``
=============  ==========================  =====================  =====================

In function ``scan_mode`` and ``scan_en`` must be 0. In shift the constraints
hold ``scan_mode`` at 1 and leave ``scan_en`` free, so shift and capture are
timed at the 10 ns period, and each port has 4 ns outside. Hold ``rst_n`` and
``presetn`` deasserted while the chains shift.

Capture into the 43 scan flops ``u_apb_regs.access_address`` (10),
``u_apb_regs.access_data`` (32) and ``u_apb_regs.access_write`` (1) loads them
from the APB request registers on the other branch of the test muxes. Shift
mode keeps the hold check on these paths, and the tile's ECO stage repairs them
with a 40 ps hold uncertainty on the crossing from ``pclk`` to ``clk``, because
in shift one clock reaches both branches while function times them from two
roots. On ``tile-fixes`` sign-off's hold in shift is met at every corner (worst
+3.9 ps at FF, on another path), and the access registers hold by +12.9 ps at
FF in shift with the flow's extraction. The tile on the RTL before 0f8b091
(``tile-activity``) was timed with no hold check on these paths; do not use its
views for capture patterns.

Sleep and wake
--------------

Sleep is decided inside the tile and needs no pin. A cluster whose quads have
all executed their sleep instruction asks to sleep, and the top's sleep
controller stops its gated branch once nothing is in flight there. The word
switch and the ends of each byte link keep running, so words pass through a
sleeping cluster without waking it. A byte in any byte switch input, a word
for the quads or a loader word starts the gated clock again. The gated
registers miss the second rising edge after the controller drops the enable,
and get the second rising edge after it raises it again.

A neighbour may therefore hold credits for a sleeping cluster and send at any
time, and no word or credit is lost. You can read the state of each cluster in
the APB register ``SLEEP`` (offset 0x34), which shows its clock enable and its
sleep request. The top also stops the clock of its loader, staging buffer and
AXI4 logic when none of them has work, with the effects on ``m_axi_*ready`` and
``apb_pready`` given above.

Hand-off views
--------------

``make handoff`` writes these views into ``build/handoff`` from the final
databases of both levels:

=========================  ============================  ============================================
View                       File                          Made from
=========================  ============================  ============================================
GDS                        ``dpc_tile.gds``              The tile's layout with the routed cluster's
                                                         GDS merged in
LEF                        ``dpc_tile.lef``              The final tile database, as an abstract
Liberty, SS, TT and FF,    ``dpc_tile.MODE.CORNER.lib``  A timing model of the final tile with its
function and shift         (``func``, ``shift``;         extracted parasitics and the mode's
                           ``slow``, ``typical``,        constraints, one view a session
                           ``fast``)
Netlists                   ``dpc_tile.v``,               The final netlist of each level. The tile's
                           ``dpc_cluster.v``             instantiates ``dpc_cluster`` four times
Parasitics                 ``dpc_tile.spef``,            The flow's extraction of each level. The kit
                           ``dpc_cluster.spef``          has one rule set, which serves every corner
Constraints                ``dpc_tile.func.sdc``,        Each level's constraints, one file per mode
                           ``dpc_tile.shift.sdc``, and
                           the cluster's two
Clock report               ``clock_report.txt``          Insertion at each cluster pin and memory,
                                                         and per register group, at SS and FF
=========================  ============================  ============================================

The tile's LEF and Liberty form the abstract that you read for placement and
timing, and ``views/`` keeps them in the repository. Each view's first line
names its generator, and sign-off compares the committed views with the ones
that ``make handoff`` rebuilds. Every Liberty view gives the clock pin's
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``. The minimum is
the arrival at the earliest cluster clock pin, not at a register, so do not
balance your tree against it. The abstract is optimistic against flat timing at
the tile-edge hop (see Abutment), so keep the margin that the hop check reports.

Both constraint files source the sign-off command's procedure for the mean
clock arrival, so read them where that command is installed or set the
reference yourself. GDS, netlists and SPEF are never committed and must be
rebuilt.

Estimates on the memory models
------------------------------

The requirements give the SRAM models as abstract, and the fakeram views are
typical only. The constraints therefore double the derate on the fakeram cells
to 10% early and late. These figures rest on the models and are estimates:

* Every timing path through a memory, in the cluster and in the staging
  buffer, and so each arc of the tile's Liberty view that reaches one.
* The memories' share of power, and all drop figures, since each active
  256x64 memory is counted at 1.5 mW and each 256x128 at 2.5 mW for the drop
  analysis.
* The clock arrival at the memory clock pins in the clock report.

Runs
----

=====================  =======  ==========================  ======================================================
Run                    Level    Commit                      Command
=====================  =======  ==========================  ======================================================
``cluster-final``      cluster  RTL 24fb24a, flow d340274   Flow to GDS without the ECO
``cluster-rebuild``    cluster  RTL 50c645e, flow 9a13ce6   ``make`` from synthesis to views and GDS on a new
                                                            machine, ``signoff run signoff/dpc_cluster.toml -j 4
                                                            --record`` at 9a13ce6
``tile-rebuild``       tile     RTL 50c645e, flow 9a13ce6   ``make`` from synthesis to GDS on the views of
                                                            ``cluster-rebuild``, GDS stage of b912fd3,
                                                            ``signoff run signoff/dpc_tile.toml -j 12 --record``
                                                            at 9a13ce6, ``scripts/clock_report``,
                                                            ``scan_shift_sim``, ``layout_targets``,
                                                            ``mesh_ports``, ``flat_timing``, ``edge_hop`` and
                                                            ``idle_power_ratio`` at 9a13ce6
``tile-route``         tile     RTL 24fb24a, flow 111ed6f   Detailed route (four passes), ``signoff run
                                                            signoff/dpc_tile.toml -j 12 --record``, and ``make
                                                            checks`` at 111ed6f with ``cluster-final``
``cluster-activity``   cluster  RTL 32f2966 and beb6d82,    ``make`` from synthesis to views on six threads
                                flow 0cff895                (detailed route and ECO on ten), the ECO stage again
                                                            on the routed database at 0cff895, ``signoff run
                                                            signoff/dpc_cluster.toml -j 3 --record`` at
                                                            0cff895, ``scripts/clock_report``,
                                                            ``scan_shift_sim`` and ``layout_targets`` at 36d24fb
                                                            with sign-off's parasitics
``tile-activity``      tile     RTL 32f2966 and beb6d82,    ``make`` from synthesis on the views of
                                flow 36d24fb                ``cluster-activity``, three ECO rounds (1605f30,
                                                            then 1d9c56d and 36d24fb by hand on the round
                                                            before's database), ``make final`` and ``make views
                                                            gds``, ``signoff run signoff/dpc_tile.toml -j 14
                                                            --record`` at 36d24fb, ``scripts/clock_report``,
                                                            ``scan_shift_sim``, ``layout_targets``,
                                                            ``mesh_ports``, ``flat_timing``, ``edge_hop`` and
                                                            ``idle_power_ratio`` at 36d24fb, each run alone
                                                            with sign-off's parasitics
=====================  =======  ==========================  ======================================================

The run records in ``runs/`` give the reports behind each figure.
