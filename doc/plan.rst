Design plan
===========

The dataflow processing tile (``dpc_tile``) is one block of a 16x16 training
accelerator mesh. It holds four identical 16-element clusters, hardened once
as the partition ``dpc_cluster`` and placed four times in R0 as a 2x2 grid, and
a top level with the AXI4 manager, the code loader and its 8 KB staging buffer,
sleep and wake control, the APB register block and the clock and reset roots.
It is built in ASAP7 and runs fully synchronously at 900 MHz (1.111 ns), one
eighth of the 7.2 Gb/s HBM3E pin rate, so that the tiles and the memory
controllers share one clock.

The processing cluster follows the one described in "Wave Accelerates Deep
Learning" (Microprocessor Report, October 2016), section on the processing
cluster, which is self-timed. This design keeps its organization (quads of
8-bit elements with their own instruction and data memories, byte adders,
shared ALUs and bit-manipulation units, and byte and word switches to the
neighbours) and replaces the self-timed handshakes with a single clock, credit
links and a cluster-wide interlock.

The ports, protocols, instruction set and registers are specified in the
interface specification. This document explains how the tile is built and why
its sizes, budgets and margins are what they are.

Cluster
-------

Units
~~~~~

=====================  =====  ==================================================================
Unit                   Count  Function
=====================  =====  ==================================================================
``dpc_element``        16     8-bit shift, rotate, compare and logic unit, 8-entry register file,
                              result register
``dpc_quad``           4      Four elements in lockstep, sequencer, fetch and decode,
                              auto-increment unit, two byte adders, one instruction and one
                              data memory
``dpc_byte_adder``     8      8-bit add and subtract of an element pair's results
``dpc_alu``            2      32-bit INT8 and INT16 SIMD, saturating INT16 multiply-accumulate
                              into 32 bits on a 16x16 multiplier, stochastic rounding
``dpc_bmu``            2      32-bit shift, rotate, field extract and insert
``dpc_byte_switch``    4      One per quad, ports N, S, E, W and Q
``dpc_word_switch``    1      Ports N, S, E, W and C (the quads)
``dpc_cluster_dma``    1      Loader port engine: memories of halted quads, configuration
``dpc_cluster_clock``  1      Root clock gate, its enable register and the test bypass
=====================  =====  ==================================================================

ALU 0 and BMU 0 serve quads 0 and 1, ALU 1 and BMU 1 quads 2 and 3. A quad
supplies a 32-bit operand as its four result registers, and reads the unit's
result as four byte lanes. The word switch's C port joins the two halves and
the mesh to the quads: any quad can send its four results as one word, and the
word at the head of the C output is an operand for every element.

Pipeline
~~~~~~~~

Each quad has a three-stage pipeline.

==========  ==========================================================================
Stage       Work
==========  ==========================================================================
Fetch       The instruction memory (fakeram_256x64) reads one 64-bit row, one 16-bit
            instruction per element
Decode      The row is decoded into one-hot operand selects and control bits, and
            registered, so the 218 ps access time never reaches the execute loop
Execute     Each element selects an operand, computes and writes its result register
==========  ==========================================================================

The execute loop is the cluster's critical path: a result register, the
32-way operand select of another element of the same quad, the logic unit and
the result select, back to the result register, in one cycle. The four
elements of a quad are placed as one tight group beside their memories.

The data memory (fakeram_256x128) is addressed by the auto-increment unit and
gives each element a 32-bit lane. Its read data is registered before use, so a
read takes two cycles, as the reference's figure of the processing element
notes for its data RAM. The ALU registers its operands, multiplies in the
next stage and accumulates in the third, so two ALUs give two INT16 MACs a
cycle. Every element issues every cycle, and the sequencer wraps from 255 to 0
with no bubble, which gives 16 element operations and 8 byte adds a cycle. A
quad that has executed its sleep instruction fetches address 0 while it waits,
so an evaluation restarts with no bubble either.

Interlock
~~~~~~~~~

A static schedule cannot know when a neighbour's credits return or how long a
wake takes, so the quads interlock. All four quads stall together. Stalling
only the two quads of an ALU pair would keep the pair's operands matched, but
the other pair would then reach the shared C port out of schedule order, and
one quad would take another's word.

The stall of a cycle is itself a register. It is decided in the cycle before,
from the next decoded instruction words (the held ones when that cycle stalls)
and the next values of the switches' empty and full flags, and it is kept in
seven copies: one beside each quad, one beside each ALU and BMU pair, and one
for the C port's push and pop logic. Each copy then reaches its own hold
enables through a short local tree. A stall decided from the registered flags
in the same cycle would put its logic in series with a fanout of several
thousand enables across the whole cluster, which missed the cycle by 84 ps
after global placement.

In a stalled cycle every pipeline register of the quads, adders, ALUs and BMUs
holds, and no instruction has a side effect. The instruction memory repeats
its last read, so its output still holds the instruction in decode when the
stall ends. Latencies therefore count executed cycles, and a program gives
the same result whatever the stalls.

Links and switches
~~~~~~~~~~~~~~~~~~

Every link carries data and ``valid`` forward and a one-cycle ``credit`` back.
The hop is one cycle flop to flop in both directions. The credit loop is four
cycles (send, capture, forward, credit), so ``LINK_DEPTH`` entries sustain
``LINK_DEPTH / 4`` words a cycle, up to one. The architects accept 2 to 8
entries, but the locked link throughput of one word a cycle needs at least 4,
so the depth is chosen from 4 to 8 after the first synthesis as the value that
brings the cluster nearest its planned size.

Routes are static and written through the DMA engine, which the loader reaches
on its own port outside the routes. A misrouted C port therefore never locks
the loader out.

Sleep and wake
~~~~~~~~~~~~~~

A sleeping cluster stops its quads, adders, ALUs, BMUs, byte-switch routing,
DMA engine and memories behind one clock gate at the root of its tree. The
word switch and the link ends of every byte switch keep running on the
free-running branch, so a neighbour can send to a sleeping cluster at any time
and no credit is lost. The sleep controller in the top stops the gated branch
only when the cluster asks to sleep (every quad halted or done) and reports
that no work remains inside the gated domain. Work arriving for the gated
domain raises ``pm_wake_req``.

Three decisions keep the two branches consistent:

* Every register that a neighbour or the loader writes, and every credit
  counter and credit-return register, is on the free-running branch.
* A transfer between the branches is decided combinationally and qualified by
  the root gate's enable register, which shows in each cycle whether the
  closing edge reaches the gated registers. Both sides act on the same edge.
* No valid or credit register sits in the gated domain, so the gate can never
  freeze a pulse high.

Waking the clock and starting an evaluation are separate. Loader words and
bytes that only pass through a byte switch run the clock but never restart a
quad. An evaluation restarts when every running quad is done or executes its
sleep instruction and data waits that a running quad can take, whether or not
the clock has stopped.

Top level
---------

=========================  ==========================================================
Unit                       Function
=========================  ==========================================================
``dpc_axi_station``        Full register slice on each AXI4 channel, at the south edge
``dpc_axi_manager``        128-bit AXI4 manager: INCR bursts of up to 16 beats, up to
                           four reads outstanding
``dpc_loader``             Descriptor queue, staging-buffer fill, broadcast to the
                           clusters' loader ports, data blocks both ways
``dpc_loader_relay``       One per cluster beside its ``ld_`` pins: a link buffer and
                           credit counter that end the loader's credit loop
``dpc_staging_buffer``     Two 256x128 memories used as halves, with a read data register
``dpc_loader_clock``       Clock gate and enable register for the register file's
                           ``clk`` side, the loader, the staging buffer and the AXI4 logic
``dpc_sleep_ctrl``         One sleep and wake state machine per cluster
``dpc_apb_regs``           APB interface on ``pclk``, registers on ``clk``
``dpc_clock_root``         Test muxes for ``clk`` and ``pclk``
=========================  ==========================================================

The loader's path from a staging read to a cluster's ``ld_i`` pins is cut
into short register-to-register steps, because a single cycle from the
staging memories in the spine, through the loader, across the row channel to
the north clusters' pins missed setup by 276 ps at SS on the first routed
tile. The staging buffer registers the selected half's read data beside the
memories, the loader's row queue and word select feed its own output register
in the spine, and a relay beside each cluster's pins takes the word into its
own link buffer and drives the pins from its output register. The relay ends
the loader's credit loop, so both hops keep the four-cycle loop that
``LINK_DEPTH`` entries cover, and the loader still broadcasts one word a cycle.
A plain register in the word and credit paths would have stretched the one loop
to six cycles and cut the loader links to two thirds of a word a cycle. The
interface specification gives the added latencies.

Memories and wrappers
---------------------

====================  ===================================  =====================================
Wrapper               Macro                                Use
====================  ===================================  =====================================
``dpc_sram_256x64``   ``fakeram_256x64`` (16.72 x 42 um)   16 instruction memories, one per quad
``dpc_sram_256x128``  ``fakeram_256x128`` (16.72 x 84 um)  16 data memories and 2 staging halves
====================  ===================================  =====================================

That is 34 macros. Memories, clock gates (``dpc_clock_gate`` on ICGx1), clock
muxes (``dpc_clock_mux``) and synchronizers (``dpc_sync``, ``dpc_reset_sync``)
are used only through their wrappers. The fakeram views are typical-only, so
every figure that rests on them is an estimate, and they are timed with a 10%
derate.

Clocks and resets
-----------------

=============  ========  =================================================================
Clock          Period    Source
=============  ========  =================================================================
``clk``        1.111 ns  One pin at the middle of the south edge
``pclk``       10 ns     Asynchronous to ``clk``
``scan_clk``   10 ns     Selected by ``scan_mode`` in the test mux at each clock root
=============  ========  =================================================================

The modes are ``func`` and ``shift``. In ``shift`` every register is clocked by
``scan_clk``, and the clock at a cluster's ``clk`` port is named ``scan_clk`` in
the cluster's constraints, so that each mode is held to its own period.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer at the top. ASAP7 scan flops have no asynchronous reset,
so every other register resets synchronously. The synchronized core reset is
distributed through one register in the top and one in each cluster, so no
reset path is longer than a cycle.

Floorplan
---------

Cluster
~~~~~~~

The cluster is square at 54% utilization (cells, taps and macros over the
core). The eight macros cover 8,427 um2 (four of 16.72 x 42 um and four of
16.72 x 84 um). With the cell area ``A`` from synthesis, the side is

.. math::

   P = \sqrt{(A + 8427) / 0.54}

which gives about 154 um for the plan's estimate of 4,300 um2 of cells. The
side is set from the first synthesis, and the run records give the value.

The macros stand in four columns of 126 um, one per quad, each holding the
data memory above the instruction memory. All fakeram pins are on the macro's
left edge, so the columns form two facing pairs: quad 0's column is mirrored
(MY) at the west edge and faces quad 1's column (R0) across the west channel,
and quad 2's column (MY) faces quad 3's column (R0) across the east channel.
Quads 0 and 1 with ALU 0 and BMU 0 are placed in the west channel, and quads
2 and 3 with ALU 1 and BMU 1 in the east one, so every macro's pins face its
own quad's logic. The word switch, the DMA engine and the clock root sit in the
south margin under the middle, beside the loader and ``pm_`` pins.

Mesh pins are centred on each edge, E and W on M4 and M6, N and S on M3 and
M5, and each edge's pins mirror the opposite edge's, so that a straight wire
joins two neighbouring clusters and two neighbouring tiles.

Tile
~~~~

The tile is square so that tiles abut at a fixed pitch. Its side is ``2P + 36``
um, 358.92 um for the cluster side of 161.46 um, and it may not grow. The
clusters stand in R0 as a 2x2 grid, against the west and east edges, where
the tile's core reaches the die. ``place_macro`` puts each cluster's pins on
their tracks (every 0.144 um across and 0.192 um up), so the widths below are
those of the placed clusters.

===================  ==========  ==========================================================
Strip                Width (um)  Contents
===================  ==========  ==========================================================
West and east        0, 0.04     Nothing: each mesh tile pin lies on its cluster pin
South                12.10       AXI stations, APB block, clock and reset roots under the
                                 middle pins, and the loader ports of clusters 0 and 1
                                 under their ``ld_`` pins
Between the rows     11.92       The loader ports of clusters 2 and 3 under their ``ld_``
                                 pins, and the mesh wires between the rows
North                11.99       The mesh wires from clusters 2 and 3 to the tile pins
Spine                35.96       Both staging memories against its east side, their logic
                                 lanes on its west side, the AXI manager and the loader
===================  ==========  ==========================================================

Each loader relay is placed beside its cluster's ``ld_`` pins at the middle of
the cluster's south edge: in the south strip for clusters 0 and 1, and in the
row channel for clusters 2 and 3.

The AXI4 pins stand at the middle of the south edge every 0.192 um, from x
135.5 to 223.6 um, with ``clk`` at the centre. They lie between the south mesh
pins of clusters 0 and 1, and each alternate pin is on M3 and M5. The APB pins
and ``irq`` stand apart from x 119.0 to 130.8 um, every 0.144 um, under cluster
0. The APB register block runs at 100 MHz with 5 ns budgets, so it can be
placed away from the spine, and the hold buffers of its outputs in shift then
stay out of the spine's foot. When all of these pins were placed every 0.144 um
in one 78 um window, the strip under the spine's west lane was 91% full after
repair, and every marker that the detailed router left lay there (run
``tile-grid-route``).

The west and east mesh ports have no port buffer at the top. Each of their tile
pins lies on its cluster pin, and the cluster's own output register and port
buffer drive the pin. Each north and south tile pin is joined to its cluster pin
by a straight 12 um wire with a port buffer in the strip or channel. No cell can stand beside a west or east pin, so the flow keeps repair
off those nets, and any hold delay that such an input needs must come from the
cluster. A word hop therefore crosses the 12 um channel, the 36 um spine or the
tile edge (0.04 um east and west, 24 um north and south). With any margin
between a cluster and the west or east edge, the pin pair sits in gcells that
the cluster blocks on M4 and M6, and the global router could not join them
(the run record of the tile floorplan gives the overflow). Clusters route on
M1 to M6, the top on M1 to M7, and M8 and M9 carry power.

Spine
~~~~~

Each staging memory (16.72 x 84 um, all pins on its west edge on M4) stands
against the spine's east side with its pins facing the logic lane:

===============  ==========  ==========================================================
x (um)           Width (um)  Use
===============  ==========  ==========================================================
161.46-163.46    2.00        Halo of cluster 0, no rows
163.46-176.69    13.23       Logic lane: the memory's registers and hold buffers at its
                             front, the loader behind them
176.69-178.69    2.00        Halo of the memory, where its pins' wires leave
178.69-195.41    16.72       Staging memory
195.41-197.42    2.02        Gap to cluster 1, under the clock trunk
===============  ==========  ==========================================================

Each pin edge thus faces 17.2 um up to cluster 0, with 13.1 um of rows. The
clock trunk runs up the spine's east edge over the memories, so that no trunk
buffer stands in a lane.

The east and west mesh links cross the spine between the clusters' pins, at 59.6
to 101.9 um above each row of clusters: at y = 71.66 to 114.02 um for clusters 0
and 1, and at 245.04 to 287.39 um for clusters 2 and 3. A memory that stands
beside a crossing makes its links climb over it and shares its lane with them,
so the memories keep out of the crossings where they can. The spine leaves
59.6 um clear below the first crossing, 131.0 um between the two and 71.0 um
above the second, against 86 um for a memory and its halo, so only one memory
fits clear of both:

========  =============  ===========  ==========================================
Memory    y (um)         Orientation  Beside it
========  =============  ===========  ==========================================
Half 0    12.98-96.98    MX           The first crossing, over its top 25.3 um
Half 1    116.64-200.64  R0           No crossing; it spans the row channel
========  =============  ===========  ==========================================

Both halves lie on the data flow, from the AXI pins at the middle of the south
edge to the ``ld_`` pins of clusters 0 and 1 (south strip) and of clusters 2
and 3 (row channel). Half 0 stands on the south strip and is mirrored, so that
its write data and address, the lower pins, face the AXI stations, and its read
data faces the loader between the two memories. Half 0 could instead stand at
the north end of the spine, where it would face the second crossing over 13 um,
but half of every transfer would then run 275 um up the spine from the AXI pins
and back to the loader.

Room for the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~

The top's logic covers about 1,900 um2 when placed and about 2,400 um2 at
global routing, once the tree, about 3,300 hold buffers and the repairs are in. The loader relays that are planned (one
register stage per cluster and direction on each loader link, about 280 flops
and 90 um2) go beside each cluster's ``ld_`` pins, in the south strip for
clusters 0 and 1 and in the row channel for clusters 2 and 3, where each
cluster has about 400 um2 of rows within 15 um of its pins. The clock gates of
idle top units go beside the clock root. The tile has about 16,600 um2 of rows
outside the clusters and memories, so the top fills them to about 0.15 on
average, and its fullest squares lie in the lane of half 0 and between the
memories (the run record of the tile floorplan has the map).

The data flow fills the south half of the spine and leaves the spine above half
1 (y = 202.6 to 348.9 um, 31.9 um of rows across) with nothing of the top's to
place. That part of the spine is a plain region as wide as the spine, 36 um
between the clusters, against the limit of 12 um. No placement of the two memories within the outline avoids it:
half 0 at the north end would cover the top 84 um of it and still leave 70 um
between the memories with only the long staging buses' repeaters in it. Holding
every plain channel to 12 um with the memories on the data flow would need the
spine no wider than 12 um above the row channel, which the aligned clusters do
not allow, or top logic to fill it.

Clock tree
----------

The top tree runs from the south pin, through the test mux, up the spine and
out to each cluster's clock pin at the middle of its south edge. Inside a
cluster the gated branch (quads, adders, ALUs, BMUs, byte-switch routing, DMA
engine and eight memories) and the free-running branch (word switch, link
ends, ``pm_`` logic) leave the root through cells of equal delay and are
balanced against each other. The memories' clock pins join the register tree,
not a separate macro tree. The root gate's enable is driven straight from its
register, with no logic between.

The tree is built only below the two root cells, so the ``clk`` net itself has
no buffer. Synthesis puts 332 clock gates on the two branches, one for each
register enable. Each gate is sized to ICGx4 and split until it drives at most
24 registers within 40 um, so that a gated register hangs on its gate with no
buffer between and the gates sit at the leaf level of the register tree. The
builder then needs no delay chain to balance gated against plain registers.
Every clock net that drives a buffer or a memory routes at double width and
spacing on M4 to M6.

On the free-running branch, the control registers of every link end and of the
word switch's two local buffers and router take their clock from an activity
gate of their own (``dpc_clock_gate``). Its enable is set in reset and in every
cycle in which one of those registers can change. For a receiver that is an
arriving word, a take or the credit pulse after it. For a sender it is a send, a
returned credit or the end of a valid pulse, for a buffer a load or a take, and
for the router a route change, a take or a head marked taken. The ports see
exactly the same cycles as without the gates. The test enable is tied low, so
scan insertion joins it to ``scan_en``.

The entries, the head registers and the send registers stay on the branch
itself, behind the gates that synthesis gives them by their write enables. A
gate behind an activity gate would put two gates between the root and its
registers: with the entries behind the activity gates, the tree at the clock
tree stage grew from 305.7 to 372.4 ps of insertion and from 82.1 to 126.9 ps
of skew at SS.

==================================  =====  ====================================
Sink of the branch root             Count  Units
==================================  =====  ====================================
Clock gates                         159    45 activity gates (8 word-switch
                                           link ends, 3 local buffers and
                                           router, 32 byte-switch link ends,
                                           2 loader-port ends) and 114 gates
                                           of entries and send registers
Registers                           12     Reset stage, root gate's enable
                                           register, 3 ``pm_`` registers,
                                           7 stall copies
Root gate                           1
==================================  =====  ====================================

Before the activity gates the branch root drove 114 clock gates and 344
registers, 459 sinks in all against 172 now. A cluster holds 378 clock gates,
with 218 on the gated branch.

The top has a gated branch of its own. The register file's ``clk`` side, the
loader, the staging buffer with its two memories, the AXI4 manager and the
AXI4 stations sit behind one ``dpc_clock_gate`` near the root (``u_loader_clock``),
because the idle run uses none of them, and before the gate their clock pins
ran in every idle cycle: the stations' skid registers load whenever they are
empty, and synthesis does not gate registers that have a synchronous reset. The
gate's enable is a register set from the activity of the cycle before (an APB
transfer, a queued descriptor, a staging row or an AXI4 burst in flight) and
held at 1 in reset. The free-running branch keeps the reset registers, the
request synchronizer, the sleep controller and every link end of the loader and
its relays, so no credit depends on the gate, as in the clusters. The ports
that this changes are given in the interface specification.

Insertion delay and skew are shared between the levels, because the cluster
is hardened first:

=====================  ==========  =========================================================
Level                  Budget      Scope
=====================  ==========  =========================================================
Cluster                295 ps      Clock pin, driven as the tile drives it, to every register
                                   and memory clock pin, skew at most 70 ps
Top                    300 ps      Tile pin (test mux included) to the four cluster pins,
                                   matched within 30 ps
Tile                   595 ps      Any register or memory clock pin, skew at most 100 ps
                                   across the partitions, the top and the macros
=====================  ==========  =========================================================

The split follows the two trees as built, and its two shares add up to the
tile's figure. The cluster is timed from its pin with no driving cell, because
at the tile the pin's arrival already counts the trunk buffer that drives it:
its registers arrive 196 to 259 ps after the pin at SS (``cluster-clean``),
against 232 to 294 ps with the BUFx4 that its own constraints put in front of
every input. The top's own tree reaches its registers from 442 to 510 ps at SS
on the routed ``tile-centre``: the core clock passes the test mux, the trunk's
head buffer and the loader's clock gate (about 240 ps to the gate's output on
placement estimates), and the tree builder then balances each gated branch
against the deepest one with delay buffers. For the tile's 100 ps window the clusters' registers must meet the
top's, so the trunk delays the cluster pins until the middle of the clusters'
registers meets the middle of the top's: 243 to 272 ps at SS on the routed
``tile-centre``. The top's share is therefore 300 ps, and the cluster's
595 - 300 = 295 ps, which leaves it 36 ps over what it takes. The first split
(340 ps and 255 ps) measured the cluster with its input driving cell, whose
delay the tile's figure already counts at the pin, and the top's registers were
padded until their median met the clusters' latest register in the view, which
put the tile's skew at 161.5 ps (``tile-activity``).
The top's own registers and memories are not held to the 300 ps; they count in
the tile's window, and the staging memories are clocked 30 ps ahead of the
top's earliest register, since their inputs ask 50 ps of hold
(``runs/clean_rebuild.rst``).

Power
-----

Clusters have M1 rails and M5 and M6 straps, with their supply pins on M6. The
memories' M4 supply pins are joined by M5 straps over them. The top is fed at
bump sites on M9, and its own grid carries the clusters' current from the bumps
down to their M6 pins. The static IR budget of 3% per rail is split as 1%
inside a cluster and 2% at the top, because the drops of the two levels add.
For IR analysis each active 256x64 memory draws 1.5 mW and each 256x128 memory
2.5 mW (estimates on abstract models).

=======  ======================================  ============================================
Layer    Straps (VDD and VSS pairs)              Joined to
=======  ======================================  ============================================
M1, M2   Rails on every row                      Each other along the rails
M7       0.544 um wide, 0.544 um apart, every    The rails through stacked vias of two cuts
         6.5808 um, and a second pair flanking   a layer, the clusters' M6 pins, the
         each cluster's pin centre               memories' M6 straps
M8       2.0 um wide, 1.0 um apart, every 6.0    M7, cuts at 0.34 x 0.08 um
         um
M9       2.0 um wide, 1.2 um apart, every 7.2    M8, cuts at 0.114 um; supply pins
         um
=======  ======================================  ============================================

Over each staging memory, M5 straps (0.12 um, every 2.16 um) cross its M4
supply bars and M6 straps (0.288 um, every 10.8 um) join them to M7.

The cluster's grid is drawn for its 1% share:

=======  ======================================  ============================================
Layer    Straps (VDD and VSS pairs)              Joined to
=======  ======================================  ============================================
M1, M2   Rails on every row                      Each other along the rails
M5       0.12 um wide, 0.072 um apart, every     The rails through stacked vias
         5.4 um, and one pair beside each side
         of every memory's halo
M6       0.288 um wide, 0.096 um apart, every    M5; supply pins
         10.8 um
=======  ======================================  ============================================

The rows between two memory columns end at a halo, and a rail there reaches
the nearest pitched M5 strap from one side only. With M5 every 10.8 um, as at
first, a clock buffer at such a row end dropped 2.84% on VSS over the sustained
workload. The pair beside each halo feeds the row ends from both sides.

M8 and M9 carry no signal, so their straps are 2.0 um wide, the widest that M8
allows, and spaced at the layers' wide-metal spacing. With 1.6 um straps every
10.8 um the routed tile of tile-scan-route dropped 3.65% on VDD and 3.82% on
VSS. The M9 pitch of 7.2 um divides the 43.2 um bump pitch, so the pairs keep
the places that sign-off's bump points name (VSS at 27.14 um and VDD at 30.34 um
from the west edge, then every 43.2 um).

The M7 pairs are laid out from the clusters' supply pins. Sign-off draws each
cluster's current at the centre of each of its M6 pin straps (80.73 um from the
cluster's west edge), and the current of a whole cluster spread over a strap's
centre crossing set the tile's worst drop. The M7 pitch of 6.5808 um divides the
197.424 um between the west and east clusters, so one pair straddles that
centre in every cluster, and a second pair flanks it so that the centre has a
strap of its net on both sides. The pair nearest a staging memory then stands
3.0 um in front of its halo. Each rail is fed through two cuts a layer, which
leaves the M3 to M5 tracks beside a strap free: the full-width stacks of the
first grid (0.53 um pads on M3 to M5 at every rail) caused 94 of the 212 markers
that the detailed router left in the spine.

=============================  ================  ================
Grid (sign-off's drop check,   VDD               VSS
tile-scan-route's placement)
=============================  ================  ================
First grid                     3.65%             3.82%
Wide M8 and M9                 2.43%             2.41%
And M7 from the cluster pins   2.00%             2.02%
And the flanking pairs         1.79%             1.79%
=============================  ================  ================

``scripts/grid_drop.tcl`` estimates the static drop of the top at the bump
points of the sign-off configuration, before sign-off can measure it: OpenROAD's
``analyze_power_grid`` at the typical corner, each cluster at its last signed-off
power, each staging memory at 2.5 mW and the top's cells at the rest of the last
signed-off tile power. Its figures for the replanned tile are in the run record
of the tile floorplan.

Timing budgets
--------------

The tile's port budgets are the specification's, counted from the mean clock
arrival at the registers:

============  ========  ==========================================================
Ports         Budget    Derivation
============  ========  ==========================================================
Mesh inputs   390 ps    The neighbour tile abuts
Mesh outputs  688 ps    The neighbour is this same design, so its 390 ps input
              outside   delay is our output's arrival: 1,111 - 390 - 33 = 688 ps
AXI4          555 ps    In and out
APB           5 ns      In and out, on ``pclk``
============  ========  ==========================================================

A hop across the tile edge then fits one cycle: 390 ps to the pin on one
side, 390 ps from the pin on the other, with 331 ps left for the register
setup, the uncertainty and the wire.

Each cluster gets its own budget from these, so that a one-cycle hop across the
channel, the spine or the tile edge closes flat:

==================  ========  =================================================================
Cluster ports       Arrival   Derivation
==================  ========  =================================================================
Mesh outputs        300 ps    Leaves 90 ps for the wire to the tile
                              pin (390 ps), and 160 ps for a channel or spine crossing
Mesh inputs         460 ps    390 ps at the tile pin plus the wire. The earliest arrival is
                              40 ps ahead of the mean clock, because a west or east pin
                              faces the tile edge with no cell between, so the cluster
                              holds the top's 30 ps window and the 8 ps hold uncertainty
``ld_i``, ``pm_``   500 ps    Driven from the top's registers: ``pm_clk_en`` over the spine,
                              ``ld_i`` from the loader relay beside the pins
``ld_o``, ``pm_``   300 ps    Registered in the top after the spine
==================  ========  =================================================================

The constraints document gives the output and input delays that follow.

Size
----

The requirements estimate about 27,000 placed cells per cluster and about
15,000 of the top's own, 123,000 for the tile. The planned sizes in the locked
limits are twice these, as ceilings. The first synthesis counts the cells, and
the run records keep the count at each ``LINK_DEPTH`` tried.

Scan
----

Each cluster has four balanced scan chains and the top has four. Scan flops
replace the plain flops after synthesis, and the chains are stitched by
location, with lockup latches where the clock edge or tree differs. No chain
ends on a synchronizer's first stage, and the reset synchronizers' flops are
left out of the chains. Chain ``i`` of the tile runs from ``scan_in[i]``
through chain ``i`` of clusters 0, 1, 2 and 3, as the RTL joins them, and then
through chain ``i`` of the top to ``scan_out[i]``. The top's part takes its APB
branch first, so that a register of the core branch drives the scan output.
Each cluster's chain input is thus driven as the RTL drives it, which keeps
the equivalence checks free of the stitched chains.
