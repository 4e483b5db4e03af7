Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the plan and the specification, and the testbench run
(``+test=NAME``) or flow run that covers it. Rows DR-1 to DR-11 come from the
first review of the plan. Rows R2-1 to R2-6 come from a second reading of the
plan, and each was checked against the specification and the RTL as built.
Row C-1 records a change of the architecture made during implementation.
Rows R3-1 to R3-9 come from a review of the replanned top (clusters against
the west and east edges, a 36 um spine, loader relays and the loader clock
gate). Where the plan has no fix yet, the row gives the proposed one and is
marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A cluster sleeps with an empty byte buffer and a neighbour sends four
       bytes on its credits. The bytes land on gated registers, no credit
       returns, and only words raise a wake, so the link is dead.
     - Serious
     - Byte-switch link ends (input buffers, credit counters, credit-return
       registers) are on the free-running branch. A waiting byte raises
       ``pm_wake_req``.
     - ``sleep``: bytes into a sleeping cluster arrive in order after the wake,
       and the link then runs at full rate
   * - DR-2
     - On the last gated edge a switch forwards a byte and sets a gated credit
       register, which then holds 1 for the whole sleep.
     - Serious
     - No valid or credit register sits in the gated domain. Every transfer
       across the gate is decided combinationally and qualified by the enable
       register, so both sides act on the same edge.
     - ``sleep``: sleep entry that ends with a transfer on the last gated edge;
       the link-credit Murphi model, including the variant with a gated credit
       register, which fails
   * - DR-3
     - A broadcast wakes a cluster, the quads restart, and fetch and DMA fight
       for one instruction memory.
     - Serious
     - Quads are halted or running. Only ``START`` runs a quad, and the DMA
       reaches only halted quads' memories. A write to a running quad gets the
       error response.
     - ``loader``: broadcast to clusters that are asleep, halted and running
   * - DR-4
     - Choosing the buffer depth to reach the cell estimate picks 3 and cuts
       link throughput to 0.75 words a cycle.
     - Serious
     - ``LINK_DEPTH`` is chosen from 4 to 8 only.
     - First-synthesis record in the run records; ``workload`` figure
       ``words_per_link_cycle``
   * - DR-5
     - Routes written through a DMA behind the routed C output lock the loader
       out once C is routed to a mesh port.
     - Serious
     - The DMA is fed by the loader port alone, outside the routes.
     - ``routes``: reroute C to a mesh input, then broadcast a new image
   * - DR-6
     - A credit returns a cycle late and the static schedule sends without a
       credit, or one quad of an ALU pair stalls alone and mis-pairs operands.
     - Serious
     - A cluster-wide interlock from registered state.
     - ``backpressure`` and ``stalls``
   * - DR-7
     - Byte switch q reaches only byte switch q of each neighbour, so quad 0's
       results reach only quad 0 anywhere.
     - Serious
     - The word switch's C port carries words between the mesh and every quad.
     - ``routes``: ALU 0 results to quads 2 and 3 in the same cluster and a
       neighbour
   * - DR-8
     - With 390 ps on both sides, two abutted tiles make a 1,376 ps hop.
     - Serious
     - Mesh outputs are held to 688 ps outside (arrival within 390 ps).
     - Locked tile limits; a flat run of two abutted tiles
   * - DR-9
     - A 30 um spine forces a 24 um south band that carries only wires.
     - Serious
     - Tile of 2P + 36 um with a 24 um spine and 12 um strips and channel.
     - Floorplan check in CI, which measures every plain strip
   * - DR-10
     - Insertion and skew budgets spent in full by both levels.
     - Serious
     - Cluster 400 ps and 70 ps, top 195 ps and 30 ps, split again as
       340 ps and 255 ps after R3-2.
     - Clock report at each level and flat
   * - DR-11
     - Whether an APB access right after the core reset ends gets an error
       depends on the phase of ``pclk``.
     - Minor
     - The APB side decides from the core reset synchronized into ``pclk``,
       with a specified latency in ``pclk`` edges.
     - ``core_reset``: an APB access on each side of that edge

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - All quads sleep, and a word for the next evaluation arrives before the
       clock stops. The controller keeps the clock running, but the quads
       restart only on a wake, so the cluster hangs.
     - Serious
     - An evaluation restarts when every running quad is done and data waits
       for the quads, independent of the clock gate.
     - ``sleep``: data arriving between the sleep instruction and the clock
       stop in cluster 1, and word and byte bursts around the clock stop in
       every cluster
   * - R2-2
     - Quads 0 and 1 stall while 2 and 3 continue, and quad 2 takes the word at
       C that was scheduled for quad 0.
     - Serious
     - All four quads of a cluster stall together.
     - ``stalls``: in every cluster quad 0 waits for a byte, then reads a
       word, and quad 2 reads the next word
   * - R2-3
     - A loader word or a through byte wakes a sleeping cluster, whose quads
       restart and overwrite results.
     - Serious
     - Clock wake and evaluation start are separate. Only data for the quads
       restarts them.
     - ``sleep``: a loader command and a through byte to a sleeping cluster,
       whose quad must stay done
   * - R2-4
     - A stall holds the instruction but not the ALU pipeline or the memory
       outputs, so a result is read a cycle late and an instruction runs twice.
     - Serious
     - Every pipeline holds in a stall, the stalled instruction has no side
       effect, and the instruction memory repeats its read.
     - ``stalls``: ALU and BMU results, MAC, data reads and fetch across
       stalls in every cluster
   * - R2-5
     - The clock stops in the middle of a DMA read, and the loader waits for
       the remaining words forever.
     - Serious
     - ``pm_idle`` requires the DMA, the ALU and BMU pipelines and every switch
       buffer to be empty.
     - ``sleep``: four evaluations start and end during a 64-row DMA read
   * - R2-6
     - A DMA read of a running quad's data memory meets the quad's own access
       on the single address.
     - Serious
     - The DMA reaches only halted quads, reads included. A read of a running
       quad returns zero words and the error response.
     - ``stalls``: a DMA read of a quad that reads and writes its data
       memory in every row

Changes during implementation
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The stall, decided in its own cycle from registered state, drives
       several thousand hold enables across the cluster, and the path misses
       1.111 ns by 84 ps after global placement.
     - Serious
     - The stall is decided a cycle ahead from the next state and registered
       in seven copies near their loads. The stalls at the ports are
       unchanged.
     - All eleven bench runs give identical logs before and after, and a
       port-by-port comparison of both RTL versions over 100,633 cycles with
       25,674 stalled cycles matched

Review of the replanned top
---------------------------

The rows below were found by working cases through the replanned sections
Tile, Spine, Room for the top's logic, Clock tree and Power. The relay's two
credit loops, the loader's rate of one word a cycle and the wake latency that
the loader clock gate adds to an APB access or an AXI4 response were worked
through as well and gave no failing case. Figures from flow ``9103b4a`` come
from its tile at global routing (``make build/dpc_tile/grt.odb
LEVEL=dpc_tile``, reports ``grt_hold.txt`` and ``grt_clock.txt``) with the
cluster views then built, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A word arrives at a west or east mesh input, whose tile pin lies on
       the cluster pin. The tile allows it 0 ps after the mean arrival of the
       top's own registers, the cluster was hardened for 0 ps after its own
       mean, and the flow keeps repair off the net, so the hold delay that the
       plan asks of the cluster is asked by no budget. ``tile-fp4`` misses
       hold by 25.3 ps (``mesh_w0_byte_i_valid[2]`` to ``u_cluster0``). Flow
       ``9103b4a`` misses by 17.85 ps at FF on ``mesh_e1_word_i_data[12]`` to
       ``u_cluster3``: the data is at the pin at 298.2 ps, counted from a
       register behind the loader gate (287.4 ps), while cluster 3's clock
       pin is at 193.6 ps and the cluster's hold arc is 114.5 ps.
     - Serious
     - Give the cluster's mesh inputs a hold budget of -40 ps
       (``set_input_delay -min -40``, the top's 30 ps matching window and the
       8 ps hold uncertainty, rounded up), so that the cluster's own repair
       puts the delay behind its pins. The cluster's port limit allows a
       minimum below 0. The tile keeps 0 ps, and R3-3 removes the offset.
       Done: the cluster's constraints and its sign-off port budget give the
       mesh inputs -40 ps.
     - Cluster hold in sign-off timing; tile hold at FF in sign-off timing
       and ``scripts/flat_timing`` (the tile with the cluster's new views met
       hold at global routing, +8.7 ps, ``runs/tile_clock_tree.rst``)
   * - R3-2
     - The top's 195 ps to the cluster pins cannot hold the clock root. In
       flow ``9103b4a`` the test mux (AO22x2 at 179.2, 0.8 um) drives the
       trunk about 98 um over staging memory 0, where no buffer can stand, to
       the first buffer at (188.6, 99.1) between the memories. At SS the pin
       and the mux take 132.0 ps and that buffer 79.3 ps, so 211.3 ps are
       spent before the first branch, and cluster 2's pin is reached at 289.6
       ps. ``tile-fp4`` reached the pins at 275.9 to 298.2 ps. Added to the
       cluster's 309.0 ps at SS (``cluster-gates``), 298.2 ps gives 607.2 ps
       against the tile's 595 ps.
     - Serious
     - Place a BUFx12f beside the test mux in the south strip to drive the
       run over memory 0, put the trunk's next stage in the 19.7 um of rows
       between the memories (y = 96.98 to 116.64 um) and its branches in the
       row channel and the south strip. Split the 595 ps again from the
       measured levels, for example 320 ps for the cluster and 275 ps for the
       top. Done otherwise: one SLVT buffer beside the mux drives the trunk
       and the top's tree, and the trunk and tree are SLVT. The pins are
       reached in 238 to 250 ps at global routing, and the split is now 340 ps
       for the cluster and 255 ps for the top (the plan's Clock section).
     - ``scripts/clock_report`` on the tile at SS; ``runs/tile_clock_tree.rst``
   * - R3-3
     - The clock plan asks the top's own sinks to match the four cluster pins
       within 30 ps, and pads them to the clusters' insertion, about 400 ps
       later. The tree follows neither. Flow ``9103b4a`` has 189.9 ps of skew
       at SS and 190.2 ps at FF (limit 100): at FF an AXI4 station register
       behind the loader gate (``u_w_station.skid_data[101]``) is clocked at
       266.0 ps, and cluster 3 reaches 456.2 ps with its internal latency.
       The mean arrival that every tile port budget counts from thus sits
       about 170 ps ahead of the cluster registers, which is the offset that
       fails hold in R3-1.
     - Serious
     - Give the tree one target: the top's registers and memories, the gated
       ones included, are balanced to the cluster registers (cluster pin plus
       the insertion in the cluster's Liberty, given to the tree builder as
       the pin's insertion). The 30 ps window applies to the four cluster
       pins only. Done: the flow pads the top's tree until its registers'
       median meets the clusters' registers, and the plan holds the top's 255
       ps to the cluster pins only.
     - ``scripts/clock_report``, tile skew at SS and FF
   * - R3-4
     - The 3% static drop is split as 1% for the cluster and 2% for the top.
       The routed cluster of ``cluster-gates`` drops 2.19% on VDD and 2.84%
       on VSS by itself, and the replanned top is estimated at 1.47% and
       1.70% (``tile-fp4``). The sums, 3.66% and 4.54%, exceed 3% on both
       rails, and the replanned grid changes only the top.
     - Serious
     - Tighten the cluster's grid where its drop lies (the M5 and M6 straps
       at 10.8 um over the west channel, for example at 5.4 um there) until
       the cluster meets its share. Move the split only from drops measured at
       both levels, with their sum at most 3% on each rail. Done: M5 every
       5.4 um and a pair beside each memory halo, where the worst drop sat at
       row ends fed from one side. That grid made the 8 um middle channel's
       wires detour (``cluster-grid``). M5 every 10.8 um with four pairs beside
       the halos signed off at 0.73% and 0.77% (``cluster-strap``). The routed
       replanned tile dropped 3.65% and 3.82% (``tile-scan-route``). With M8
       and M9 widened and the M7 pairs laid out from the clusters' pins it
       drops 1.87% and 1.82% (``tile-grid-route``), so the sums are 2.60% and
       2.59%, within 3%.
     - Sign-off ``ir`` of the cluster and of the tile
   * - R3-5
     - The spine above staging memory 1 is plain over 35.96 um in
       ``tile-fp4`` (``scripts/layout_targets dpc_tile --database``), against
       12 um. No floorplan in the outline meets the limit. The aligned 2x2
       grid leaves 36 um across, a staging memory needs a column of at least
       20.72 um (16.72 um and two 2 um halos), and the column runs the 334.8
       um between the south and north strips. Two memories with their halos
       cover at most 176 um of it, so at least 158 um of a column wider than
       12 um stands beside no memory, and nothing on the data flow is placed
       there. A band across the tile gives the same result. The pending list
       still gives 14.13 um from the old floorplan.
     - Serious
     - None within the outline. Keep the miss in the pending list with 35.96
       um and this derivation as its cause, in place of the old figure.
     - Listed in ``signoff/pending`` (``plain_strips``) with 35.96 um and
       this cause; ``scripts/layout_targets dpc_tile``
   * - R3-6
     - The flow removes the port buffer of every mesh port
       (``port_buffer_skip`` is ``mesh_*``), the north and south ones too, so
       1,184 switching tile ports (74 inputs and 74 outputs on each of eight
       cluster edges) meet a cluster pin with no buffer or pad between.
       Sign-off's electrical check wants a buffer or pad at each port that
       switches, and on the routed tile it already lists ``scan_en`` for
       this. No run has shown whether a hardened block's pin, with the
       cluster's port buffer behind it, meets the rule. This row rests on
       reasoning only.
     - Serious
     - Keep the port buffer on the north and south mesh ports, where the 12
       um strips have rows and hold repair can act, and limit
       ``port_buffer_skip`` to the west and east ports. Read the
       ``port_buffers`` item of the tile's timing check on the first routed
       tile. If it lists the west and east ports, the plan has no floorplan
       for them yet, because a buffer at those pins needs a side margin, and
       ``tile-fp2`` could not route one. Done in part: the north and south
       mesh ports keep their port buffers (``port_buffer_skip`` is
       ``mesh_[ew]*``). The routed tile confirms the row: the electrical check
       lists the 592 west and east ports under ``port_buffers``, and their
       nets have no wire and so no parasitics. The plan has no floorplan for
       a buffer at those pins. Both items are now pending as the tool's, since
       sign-off cannot see the cluster's own port buffer behind each pin, and
       ``scripts/mesh_ports`` shows on ``tile-grid-route`` that each of the 592
       ports lies on exactly one cluster pin with a buffer behind it and no
       wire.
     - Sign-off electrical and parasitics checks of the tile,
       ``scripts/mesh_ports``
   * - R3-7
     - The derivations of the cluster's mesh budgets still count the tile's
       port buffer. The plan's table of cluster ports leaves 90 ps "for the
       tile's port buffer" and reaches 460 ps with "the port buffer and
       wire", and the constraints' cluster budgets name 70 ps of port buffer
       and wire and a 24 um spine. At the west and east edges the cluster pin
       is the tile pin, so the 70 ps between 390 and 460 ps is slack that no
       cell can spend.
     - Minor
     - Derive the mesh budgets again for pins on the cluster pins, for the
       12 um north and south wires and for the 36 um spine, and give the hold
       budget of R3-1 in the same place.
     - The plan's table and the constraints' cluster budgets no longer count a
       port buffer and name the 36 um spine; the hold budget of R3-1 is open
   * - R3-8
     - The room for the top's logic counts the loader relays as one register
       stage, about 280 flops and 90 um2. Each relay holds a ``LINK_DEPTH``
       buffer, an output register and a credit counter, and the synthesized
       tile of flow ``9103b4a`` has 174 flops in each relay, 696 in all.
     - Minor
     - Count the relays at about 700 flops and check them against the 400
       um2 of rows that each cluster has within 15 um of its loader pins.
     - open; ``scripts/cell_density.py`` on the placed tile
   * - R3-9
     - Several figures of the sections Tile, Spine and Power do not add up.
       The spine's parts sum to 35.97 um, because the gap to cluster 1 is
       2.01 um (195.41 to 197.42 um), not 2.02 um. The strips and clusters
       sum to 358.93 um against a side of 358.92 um. The spine above the
       second crossing is 59.5 um (287.39 to 346.94 um), not 71.0 um. With
       M9 every 10.8 um, three pairs stand between two bump pairs 43.2 um
       apart, not one.
     - Minor
     - Correct the figures. No conclusion changes, because 59.5 um is still
       short of the 86 um that a memory and its halo need.
     - open
