Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the plan and the specification, and the testbench run
(``+test=NAME``) or flow run that covers it. Rows DR-1 to DR-11 come from the
first review of the plan. Rows R2-1 to R2-6 come from a second reading of the
plan, and each was checked against the specification and the RTL as built.
Row C-1 records a change of the architecture made during implementation.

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
     - Cluster 400 ps and 70 ps, top 195 ps and 30 ps.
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
