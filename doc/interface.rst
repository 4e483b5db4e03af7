Interface specification
=======================

This document gives everything that is visible at the ports of ``dpc_tile`` and
``dpc_cluster``: the ports, the link, loader, DMA, sleep and wake, APB and AXI4
protocols, the instruction set that a cluster executes, and the registers. You
can verify the tile from it without reading the RTL. Wherever two requests can
meet on one address or resource, the outcome is stated, or it is stated that the
order is free.

All core logic runs on ``clk`` (1.111 ns). Times are given in ``clk`` cycles
unless another clock is named. Signals are active high unless the name ends in
``_n``.

Constants
---------

=================  =======  =====================================================
Name               Value    Meaning
=================  =======  =====================================================
``LINK_DEPTH``     4        Entries in every link's receive buffer, and the
                            credit count that a sender starts with
``IMEM_ROWS``      256      Rows of each instruction memory (64 bits)
``DMEM_ROWS``      256      Rows of each data memory (128 bits)
``ALU_LATENCY``    3        Executed cycles from an ALU operation to its result
``BMU_LATENCY``    2        Executed cycles from a BMU operation to its result
``ADD_LATENCY``    1        Executed cycles from an adder operation to its result
``DREAD_LATENCY``  2        Executed cycles from a data read to its bytes
=================  =======  =====================================================

``LINK_DEPTH`` is a constant of the package ``dpc_pkg``. A hardened block is
instantiated without parameter overrides, so the value is the same in every
copy.

Tile ports
----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====  ========================================================
Port                Dir    Bits  Function
==================  =====  ====  ========================================================
``clk``             in     1     Core clock, 900 MHz, from the chip's tree at mid-south
``rst_n``           in     1     Core reset, asserted asynchronously, chip-wide
``pclk``            in     1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``         in     1     APB reset, asserted asynchronously
``scan_clk``        in     1     Scan shift clock, 100 MHz
``scan_mode``       in     1     1 selects ``scan_clk`` at every clock root
``scan_en``         in     1     1 shifts the scan chains
``scan_in``         in     4     Scan chain inputs
``scan_out``        out    4     Scan chain outputs
==================  =====  ====  ========================================================

``scan_mode`` and ``scan_en`` are 0 in functional mode. The chains are stitched
in the layout. Chain ``i`` of the tile runs from ``scan_in[i]`` through chain
``i`` of clusters 0, 1, 2 and 3 and then through chain ``i`` of the top to
``scan_out[i]``.

Mesh links
~~~~~~~~~~

Each edge carries two clusters' links. Index 0 is the west cluster on the north
and south edges, and the south cluster on the east and west edges.

=========================================  =====  ====  ======================================
Port                                       Dir    Bits  Function
=========================================  =====  ====  ======================================
``mesh_<d><k>_word_o_data``                out    32    Word leaving the tile
``mesh_<d><k>_word_o_valid``               out    1     Word valid
``mesh_<d><k>_word_o_credit``              in     1     Credit returned by the neighbour
``mesh_<d><k>_word_i_data``                in     32    Word entering the tile
``mesh_<d><k>_word_i_valid``               in     1     Word valid
``mesh_<d><k>_word_i_credit``              out    1     Credit returned to the neighbour
``mesh_<d><k>_byte_o_data``                out    32    Four byte links, link ``j`` in bits
                                                        ``8j+7:8j``
``mesh_<d><k>_byte_o_valid``               out    4     Valid of each byte link
``mesh_<d><k>_byte_o_credit``              in     4     Credit of each byte link
``mesh_<d><k>_byte_i_data``                in     32    Four byte links entering
``mesh_<d><k>_byte_i_valid``               in     4     Valid of each byte link
``mesh_<d><k>_byte_i_credit``              out    4     Credit of each byte link
=========================================  =====  ====  ======================================

``<d>`` is one of ``n``, ``s``, ``e``, ``w`` and ``<k>`` is 0 or 1. Byte link
``j`` of a cluster belongs to byte switch ``j``, which serves quad ``j``.

The clusters connect to the edges as follows.

=======  ==========  ===================  ===================  ===================  ===================
Cluster  Position    North                South                East                 West
=======  ==========  ===================  ===================  ===================  ===================
0        south-west  cluster 2            ``mesh_s0``          cluster 1            ``mesh_w0``
1        south-east  cluster 3            ``mesh_s1``          ``mesh_e0``          cluster 0
2        north-west  ``mesh_n0``          cluster 0            cluster 3            ``mesh_w1``
3        north-east  ``mesh_n1``          cluster 1            ``mesh_e1``          cluster 2
=======  ==========  ===================  ===================  ===================  ===================

AXI4 manager
~~~~~~~~~~~~

The tile is an AXI4 manager with 128-bit data and 40-bit addresses. It issues
only INCR bursts of 1 to 16 beats of 16 bytes, never crossing a 4 KB boundary,
with all byte strobes set, ``AxID`` 0, ``AxSIZE`` 4, ``AxCACHE`` 0, ``AxPROT``
0, ``AxLOCK`` 0, ``AxQOS`` 0 and ``AxREGION`` 0. Up to four read bursts may be
outstanding, and responses return in order because every ID is 0. Writes are
issued one burst at a time: the next ``AW`` follows the last ``B``.

=====================  =====  ====  =====================================
Port                   Dir    Bits  Function
=====================  =====  ====  =====================================
``m_axi_awid``         out    4     Always 0
``m_axi_awaddr``       out    40
``m_axi_awlen``        out    8     Beats - 1, at most 15
``m_axi_awsize``       out    3     Always 4
``m_axi_awburst``      out    2     Always 1 (INCR)
``m_axi_awlock``       out    1     Always 0
``m_axi_awcache``      out    4     Always 0
``m_axi_awprot``       out    3     Always 0
``m_axi_awqos``        out    4     Always 0
``m_axi_awregion``     out    4     Always 0
``m_axi_awvalid``      out    1
``m_axi_awready``      in     1
``m_axi_wdata``        out    128
``m_axi_wstrb``        out    16    Always all ones
``m_axi_wlast``        out    1
``m_axi_wvalid``       out    1
``m_axi_wready``       in     1
``m_axi_bid``          in     4     Ignored
``m_axi_bresp``        in     2     Bit 1 only: 1 is an error
``m_axi_bvalid``       in     1
``m_axi_bready``       out    1
``m_axi_arid``         out    4     Always 0
``m_axi_araddr``       out    40
``m_axi_arlen``        out    8
``m_axi_arsize``       out    3
``m_axi_arburst``      out    2
``m_axi_arlock``       out    1
``m_axi_arcache``      out    4
``m_axi_arprot``       out    3
``m_axi_arqos``        out    4
``m_axi_arregion``     out    4
``m_axi_arvalid``      out    1
``m_axi_arready``      in     1
``m_axi_rid``          in     4     Ignored
``m_axi_rdata``        in     128
``m_axi_rresp``        in     2     Bit 1 only: 1 is an error
``m_axi_rlast``        in     1
``m_axi_rvalid``       in     1
``m_axi_rready``       out    1
=====================  =====  ====  =====================================

A full register slice stands on each channel at the tile's south edge, so every
output is driven from a register, and every input is captured in a register
without logic before it. A response of ``SLVERR`` or ``DECERR`` on ``R`` or
``B`` sets ``STATUS.ERROR`` with ``ERR_KIND`` 1. The transfer still completes:
read data with an error response is stored as it arrived.

APB subordinate
~~~~~~~~~~~~~~~

===============  =====  ====  ===========================================
Port             Dir    Bits  Function
===============  =====  ====  ===========================================
``apb_psel``     in     1
``apb_penable``  in     1     Ignored; the access phase is the cycle after the setup phase
``apb_pwrite``   in     1
``apb_paddr``    in     12    Byte address; bits 1:0 are ignored
``apb_pwdata``   in     32
``apb_prdata``   out    32
``apb_pready``   out    1
``apb_pslverr``  out    1
``irq``          out    1     Loader interrupt, level, in the ``pclk`` domain
===============  =====  ====  ===========================================

The APB interface runs on ``pclk`` and the registers live in the ``clk``
domain. Each transfer crosses with a four-phase request and acknowledge. The
request is raised at the end of the first access cycle, and the ``clk`` side
acknowledges at the fourth ``clk`` rising edge after it, or at the fifth when
the loader clock was stopped (see `Loader clock stop`_). ``apb_pready`` is 1 in
the third ``pclk`` cycle after the first ``pclk`` edge that samples the
acknowledge. A new request also waits until the acknowledge of the previous
transfer has been seen to fall. At 900 MHz and 100 MHz even five ``clk`` cycles
fit within one ``pclk`` cycle, so every access phase takes exactly five ``pclk``
cycles (four wait states), whether or not the loader clock was stopped. See
`Resets`_ for the error response while the core is in reset.

Cluster ports
-------------

============================================  ======  ====  =======================================
Port                                          Dir     Bits  Function
============================================  ======  ====  =======================================
``clk``, ``rst_n``                            in      1     Core clock and the reset from the top's
                                                            distribution register (synchronous)
``scan_en``, ``scan_mode``                    in      1
``scan_in``, ``scan_out``                     in/out  4
``mesh_<d>_word_o_*``, ``mesh_<d>_word_i_*``                One word link set per edge, as at the
                                                            tile
``mesh_<d>_byte_o_*``, ``mesh_<d>_byte_i_*``                Four byte links per edge, as at the tile
``ld_i_data``                                 in      32    Word from the loader
``ld_i_valid``                                in      1
``ld_i_credit``                               out     1     Credit to the loader
``ld_o_data``                                 out     32    Word to the loader
``ld_o_valid``                                out     1
``ld_o_credit``                               in      1     Credit from the loader
``pm_clk_en``                                 in      1     1 runs the gated domain
``pm_sleep_req``                              out     1     Every quad is halted or done
``pm_idle``                                   out     1     No work remains inside the gated domain
``pm_wake_req``                               out     1     Work is waiting for the gated domain
============================================  ======  ====  =======================================

The cluster's ``rst_n`` is synchronous to ``clk``. The cluster registers it
once more before use.

Links
-----

Every link, mesh or loader, carries ``data`` and ``valid`` forward and a
one-cycle ``credit`` pulse back. A sender may drive ``valid`` only while its
credit counter is above zero, and decrements the counter for each word sent.
The receiver returns one credit pulse for each entry that leaves its buffer.
The counter starts at ``LINK_DEPTH`` when reset ends.

A word hop is one cycle, flop to flop: the sender's output register drives the
port with no logic after it, and the port drives the receiver's buffer with no
logic before it. The credit takes the same path back. A credit returns four
cycles after the word that it frees was sent (send, capture, forward, credit),
so four entries sustain one word a cycle on every link.

While a cluster or the tile is in reset, its links return no credit, drop every
arriving word, and drive ``valid`` and ``credit`` low. Because the core reset is
chip-wide, every link leaves reset with full counters and empty buffers. The
top's logic leaves reset one cycle before the clusters', which register the
reset once more. One cycle of skew between the two ends of a link is safe,
because no word can reach the receiver before the cycle after the sender leaves
reset, and the link-credit model shows that two cycles would lose a word.

Switches
--------

Each cluster has four byte switches and one word switch. A byte switch has the
ports N, S, E, W and Q (its quad). The word switch has N, S, E, W and C (the
quads). Each output is routed statically from one input by the configuration
registers. An input may feed several outputs (multicast).

Forwarding rules:

* Every output takes at most one entry a cycle, from the input that it selects,
  and only when it has room (a link output needs a credit, the Q and C outputs
  need a free buffer entry).
* The head of an input leaves its buffer in the cycle in which every output that
  selects it has taken it. Each output takes it once. An output that has taken
  the head waits for the next one while the others catch up, so a multicast
  that one output cannot take stalls that input only. Other inputs and outputs
  are not blocked.
* Entries of one input leave in arrival order on every output.
* A route change takes effect in the cycle after the write. The output then
  starts with the head of its new input, even if it had already taken the head
  of its old one, and the old input's head no longer waits for it. To move a
  stream without losing or repeating an entry, change a route only while the
  inputs it touches are empty.
* Room is judged from registers at the start of the cycle: a credit or a free
  entry that arrives in a cycle can be used in the next one.

A word or byte that enters an output with no route, or an input that no output
selects, stays in its buffer. Its link then runs out of credit, which a program
can see as a stalled sender.

The C output of the word switch holds ``LINK_DEPTH`` entries that the quads
read (see `Instruction set`_). The C input holds ``LINK_DEPTH`` entries that the
quads send. The Q output and the Q input of each byte switch hold
``LINK_DEPTH`` entries as well.

Cluster execution
-----------------

Quads and evaluations
~~~~~~~~~~~~~~~~~~~~~

A cluster holds four quads. Quad ``q`` has elements ``4q`` to ``4q+3``, one
instruction memory, one data memory, byte switch ``q``, and two byte adders.
ALU 0 and BMU 0 serve quads 0 and 1. ALU 1 and BMU 1 serve quads 2 and 3.

Each quad is **halted** or **running**. Reset and the DMA command ``HALT`` halt a
quad, and only the command ``START`` runs it. A running quad is either
**executing** or **done**.

* ``START`` makes the quads that it names executing from address 0. A quad
  fetches and decodes each instruction word before it executes it, so its
  first word executes a few cycles after the command.
* A quad executes one instruction word (four 16-bit instructions) a cycle, at
  addresses 0, 1, 2 and so on. The address wraps from 255 to 0.
* A quad whose instruction has the sleep bit set ends its evaluation with that
  instruction, and becomes done after it unless the next evaluation begins at
  once. A done quad executes nothing.
* The next evaluation begins after a cycle in which every running quad is done
  or executes its sleep instruction, and an entry that a running quad can take
  is left after that cycle's reads: an entry in the word switch's C output, or
  in the Q output of a running quad's byte switch. In the next cycle every
  running quad executes address 0. A quad has fetched address 0 by the time
  its sleep instruction executes, so with data waiting, address 0 executes in
  the cycle right after the sleep instruction, and a program of ``L`` words
  repeats every ``L`` cycles. When the quads are already done, address 0
  executes in the cycle after the first one in which an entry is in the output.
* A byte in the Q output of a halted quad waits for that quad and begins no
  evaluation.

Evaluation restart does not depend on the clock gate. Loader words and bytes
that pass through the byte switches from one link to another never restart a
quad.

ALU, BMU and data-read operations that are still in flight when an evaluation
ends complete on their own, while the quads wait or run the next evaluation. A
row of the next evaluation that reads one of them within its latency therefore
sees either the old or the new result, and a program must not rely on either.

Lockstep and stalls
~~~~~~~~~~~~~~~~~~~

All four quads of a cluster run one static schedule. They stall together, so
the order of their accesses to the C port is the order of the schedule.

The cluster stalls in a cycle when any executing quad's instruction word:

* reads source ``BYTE`` while its byte switch's Q output is empty;
* reads source ``WORD`` while the C output is empty;
* sends a byte while its byte switch's Q input is full; or
* sends a word while the C input is full.

A stalled cycle has no effect on any quad: no register, result, pointer, adder,
ALU, BMU, memory or switch buffer changes because of the stalled instruction
words, and every pipeline in the quads, adders, ALUs and BMUs holds. Latencies
count executed cycles only, so a program gives the same results whatever the
stalls. The decision uses registered state only.

Halting
~~~~~~~

``HALT`` stops the quads that it names after the current cycle. Operations
already issued to an ALU or BMU complete, and so do data reads. A halted quad
keeps its registers and results. ``START`` of a quad that is already running
restarts it at 0.

Instruction set
---------------

Instruction word
~~~~~~~~~~~~~~~~

Row ``r`` of a quad's instruction memory holds the instructions of its four
elements for address ``r``: bits ``16e+15:16e`` for element ``e`` of the quad.
Each element instruction has four fields.

======  ===============================================================
Bits    Field
======  ===============================================================
15:12   ``op``: element operation
11:7    ``a``: source of operand A
6:4     ``b``: register of operand B (R0 to R7), or a shift count
3:0     ``x``: quad control; its meaning depends on the element's place
======  ===============================================================

Element operations
~~~~~~~~~~~~~~~~~~

Each element has a result register ``RES`` and a register file R0 to R7, all 8
bits. ``A`` is the selected source and ``B`` is register ``R[b]``. Every
operation but ``NOP`` writes ``RES``, and the new value is readable by every
element of the quad in the next executed cycle.

====  =======  =================================================
op    Name     Result
====  =======  =================================================
0     NOP      ``RES`` holds
1     MOV      ``A``
2     AND      ``A & B``
3     OR       ``A | B``
4     XOR      ``A ^ B``
5     NOT      ``~A``
6     SHL      ``A << b`` (``b`` is a count from 0 to 7)
7     SHR      ``A >> b``, logical
8     SRA      ``A >> b``, arithmetic
9     ROL      ``A`` rotated left by ``b``
10    CEQ      ``8'hFF`` if ``A == B``, else 0
11    CLT      ``8'hFF`` if ``A < B`` as signed bytes, else 0
12    CLTU     ``8'hFF`` if ``A < B`` as unsigned bytes, else 0
13    MINU     unsigned minimum of ``A`` and ``B``
14    MAXU     unsigned maximum of ``A`` and ``B``
15    ST       ``A``, and ``R[b]`` is written with ``A``
====  =======  =================================================

Sources
~~~~~~~

For element ``e`` (0 to 3) of its quad:

======  ==========  =====================================================
a       Name        Value
======  ==========  =====================================================
0-7     R0-R7       Register ``R[a]``
8-11    E0-E3       ``RES`` of element ``a - 8`` of the same quad
12      ADD         The register of the adder of the element's pair
13      BYTE        The head of the quad's byte switch Q output; consumed
14      ALU         Byte ``e`` of the pair's ALU result
15      BMU         Byte ``e`` of the pair's BMU result
16-19   D0-D3       Byte ``a - 16`` of the element's lane of the data-read
                    register
20      WORD        Byte ``e`` of the head of the C output; consumed
21      ZERO        ``8'h00``
22      ONE         ``8'h01``
23      ONES        ``8'hFF``
24-31   (reserved)  ``8'h00``
======  ==========  =====================================================

The head of the Q output is consumed at the end of an executed cycle in which
any element of the quad reads ``BYTE``. The head of the C output is consumed at
the end of an executed cycle in which any element of any quad reads ``WORD``.
All readers in that cycle see the same entry. ``NOP`` reads its ``a`` source
like any other operation, so with ``BYTE`` or ``WORD`` it stalls on an empty
output and consumes the head.

Quad control
~~~~~~~~~~~~

The field ``x`` of each element instruction controls one part of the quad.

=======  ======  ==================================================================
Element  Bits    Function
=======  ======  ==================================================================
0        1:0     Adder 0, on E0 and E1: 0 none, 1 ``E0 + E1``, 2 ``E0 - E1``, 3 none
0        3:2     Data memory: 0 none, 1 read, 2 write, 3 load the pointer from E0
1        1:0     Adder 1, on E2 and E3: as adder 0
1        2       Send the word ``{E3, E2, E1, E0}`` to the C input
1        3       Sleep: the quad is done after this instruction word
2        2:0     Byte send: 0 to 3 none, 4 to 7 send ``RES`` of element ``x - 4``
2        3       Reserved, 0
3        3:0     Pair unit: ALU operation in quads 0 and 2, BMU operation in quads 1
                 and 3
=======  ======  ==================================================================

All values that an instruction word sends, adds or passes to a unit are the
``RES`` values at the start of its cycle, before that cycle's writes. In the
same way, a data-memory write stores ``{R7, R6, R5, R4}`` as they were at the
start of its cycle.

Adders
~~~~~~

An adder computes modulo 256. Its register is written in the executed cycle of
the operation and read as ``ADD`` in the next executed cycle by elements 0 and 1
(adder 0) or 2 and 3 (adder 1). With no operation, the register holds.

Data memory
~~~~~~~~~~~

Each quad's data memory has 256 rows of 128 bits. Element ``e`` owns bits
``32e+31:32e`` of each row, its lane. The quad's auto-increment unit holds an
8-bit pointer, 0 after reset.

* Read: row ``pointer`` is read, and the pointer increments. Two executed cycles
  later (``DREAD_LATENCY``) the sources D0 to D3 show the row's bytes, and they
  hold until the next read.
* Write: row ``pointer`` is written, each element's lane with ``{R7, R6, R5,
  R4}`` of that element, and the pointer increments.
* Load pointer: the pointer becomes ``RES`` of element 0.

The pointer wraps from 255 to 0.

ALU
~~~

The ALU of a pair takes operand A as ``{E3, E2, E1, E0}`` of the even quad and
operand B as ``{E3, E2, E1, E0}`` of the odd quad. The even quad's element 3
selects the operation. The result register is readable as source ``ALU`` by
both quads three executed cycles after the operation (``ALU_LATENCY``) and
holds until the next operation's result. A 16-bit lane ``i`` is bits
``16i+15:16i`` and an 8-bit lane ``i`` bits ``8i+7:8i``. ``sat`` clamps to the
signed range of the width.

====  ======  ================================================================
op    Name    Result
====  ======  ================================================================
0     NONE    No operation
1     ADD8    Each 8-bit lane ``A + B``, modulo 256
2     SUB8    Each 8-bit lane ``A - B``, modulo 256
3     ADDS8   Each 8-bit lane ``sat8(A + B)``, signed
4     SUBS8   Each 8-bit lane ``sat8(A - B)``, signed
5     ADD16   Each 16-bit lane ``A + B``, modulo 65536
6     SUB16   Each 16-bit lane ``A - B``
7     ADDS16  Each 16-bit lane ``sat16(A + B)``, signed
8     SUBS16  Each 16-bit lane ``sat16(A - B)``, signed
9     MUL16   ``A[15:0] * B[15:0]``, signed, 32 bits
10    MAC     ``ACC = sat32(ACC + A[15:0] * B[15:0])``, signed; the result is
              the new ``ACC``
11    MACZ    ``ACC = A[15:0] * B[15:0]``; the result is the new ``ACC``
12    NAR16   ``sat16(round(ACC, s))`` sign-extended to 32 bits, with
              ``s = B[4:0]``
13    NAR8    Lanes 0 and 1: ``sat8(round(A16[i], s))`` for 16-bit lanes
              ``i = 0, 1`` of A, with ``s = B[3:0]``; bits 31:16 are 0
14    MAXS8   Each 8-bit lane, the signed maximum of A and B
15    NONE    No operation
====  ======  ================================================================

``ACC`` is a 32-bit accumulator, 0 after reset. Back-to-back ``MAC`` operations
accumulate every cycle, so an ALU completes one INT16 multiply-accumulate a
cycle.

Stochastic rounding: ``round(x, s)`` is ``(x + R) >> s`` (arithmetic), where
``R`` is the low ``s`` bits of the ALU's 16-bit random register. With ``s = 0``
it is ``x``. The random register is a Fibonacci LFSR with taps 16, 14, 13 and
11 (new bit 0 is ``r[15] ^ r[13] ^ r[12] ^ r[10]``, shifted in at the bottom).
It steps once for each ``NAR16`` or ``NAR8``, after use. Its value after reset is
``16'hACE1``, and the configuration register ``SEED`` sets it.

BMU
~~~

The BMU of a pair takes the same operands as its ALU. The odd quad's element 3
selects the operation. The result is readable as source ``BMU`` by both quads
two executed cycles after the operation (``BMU_LATENCY``), and holds until the
next result. ``p = B[4:0]`` is a bit position, ``n = B[12:8]`` a field length
with 0 meaning 32, and ``m`` the mask of ``n`` ones.

====  ======  =========================================================
op    Name    Result
====  ======  =========================================================
0     NONE    No operation
1     SHL     ``A << p``
2     SHR     ``A >> p``, logical
3     SRA     ``A >> p``, arithmetic
4     ROL     ``A`` rotated left by ``p``
5     EXT     ``(A >> p) & m``
6     EXTS    ``(A >> p) & m``, sign-extended from bit ``n - 1``
7     INS     ``(A & ~(m << p)) | ((B[31:16] & m) << p)``, 32 bits
8-15  NONE    No operation
====  ======  =========================================================

Sends
~~~~~

A byte send puts a byte into the Q input of the quad's byte switch, and a word
send puts ``{E3, E2, E1, E0}`` into the C input of the word switch. Two quads
must not send a word in the same executed cycle. If they do, the word of the
lowest-numbered quad enters, the others are lost, and the status bit
``SEND_CONFLICT`` is set.

Loader port and DMA
-------------------

The loader reaches each cluster's DMA engine over the loader port, outside the
switches' routes. The loader sends commands on ``ld_i``, and the cluster answers
on ``ld_o``. Both are links as above. Every command ends with one response word
from the cluster.

Command header:

======  ==========================================================
Bits    Field
======  ==========================================================
31:28   ``cmd``
27:24   ``quads``: a mask, or the quad index in bits 25:24
23:16   ``row``: first row
15:8    ``count``: rows - 1
7:0     ``index``: configuration register
======  ==========================================================

====  =======  ===========================  =================================================
cmd   Name     Words after the header       Effect
====  =======  ===========================  =================================================
1     WIMEM    ``2 * rows``                 Writes rows of the instruction memories of the
                                            quads in the mask, low word of each row first
2     WDMEM    ``4 * rows``                 Writes rows of one quad's data memory, lane 0
                                            (bits 31:0) first
3     RDMEM    none                         Reads rows of one quad's data memory: the cluster
                                            sends ``4 * rows`` words, lane 0 first, then
                                            the response
4     HALT     none                         Halts the quads in the mask
5     START    none                         Starts the quads in the mask
6     WCFG     1                            Writes configuration register ``index``
7     RSTAT    none                         The cluster sends the status word, then the
                                            response
====  =======  ===========================  =================================================

Rows past 255 (``row + count`` above 255) wrap to row 0.

Response word: bits 31:28 repeat ``cmd``, bit 27 is the error flag, and the
rest is 0. A command sets the error flag when:

* ``WIMEM`` names a running quad. That quad's memory is not written, the halted
  quads' memories are.
* ``WDMEM`` or ``RDMEM`` names a running quad. The memory is untouched, and
  ``RDMEM`` still sends ``4 * rows`` words, all 0.
* ``cmd`` is 0 or from 8 to 15, or ``WCFG`` names a register that does not
  exist. Nothing changes.

A quad's memories are reached by its program or by the DMA, never both in one
cycle, because the DMA touches only a halted quad's memories.

Configuration registers (``WCFG``):

=====  ==========  ===============================================================
index  Name        Fields
=====  ==========  ===============================================================
0-3    BROUTE0-3   Routes of byte switch ``index``: bits 2:0 output N, 5:3 S, 8:6 E,
                   11:9 W, 14:12 Q
4      WROUTE      Routes of the word switch: as above, with C in bits 14:12
5      SEED        Bits 15:0 the random register of ALU 0, 31:16 of ALU 1
=====  ==========  ===============================================================

A route field selects its input: 0 none, 1 N, 2 S, 3 E, 4 W, 5 Q (or C), 6 and
7 none. All routes are 0 after reset.

Status word (``RSTAT``): bits 3:0 quad ``q`` halted, 7:4 quad ``q`` done, 8
``SEND_CONFLICT`` (cleared by reading), and the rest 0.

Sleep and wake
--------------

The top's sleep controller keeps one state machine per cluster and drives its
``pm_clk_en``. A cluster's gated domain holds its quads, elements, adders,
ALUs, BMUs, the routing of its byte switches, its DMA engine and its eight
memories. The word switch, the link ends of each byte switch (input buffers,
credit counters and credit-return registers), the loader port ends and the
``pm_`` logic are never stopped by sleep. The control registers of the link
ends, local buffers and router take their clock from activity gates of their
own, which open in reset and in every cycle in which one of those registers can
change. The ports see the same cycles as with a free clock, so these gates add
no wake latency and no wait state.

=================  ==============================================================
Signal             Meaning (registered)
=================  ==============================================================
``pm_sleep_req``   Every quad is halted or done
``pm_idle``        No work remains inside the gated domain: every byte switch
                   buffer is empty, the C input and output are empty, the DMA
                   is idle with no loader word waiting, and no ALU or BMU
                   operation is in flight
``pm_wake_req``    A byte waits in a byte switch input, a word in the C output,
                   or a loader word in the loader port
=================  ==============================================================

The controller drops ``pm_clk_en`` in the cycle after it sees ``pm_sleep_req``
and ``pm_idle`` both 1, and raises it in the cycle after it sees
``pm_wake_req``. ``pm_clk_en`` is 1 from reset. The cluster registers
``pm_clk_en`` next to its root clock gate, so the gated registers miss the
second rising edge after ``pm_clk_en`` falls, and get the second rising edge
after it rises again.

Across the gate:

* Every register that a neighbour or the loader writes, and every credit
  counter and credit-return register, is on the free-running branch.
* A transfer between the free-running logic and the gated domain (a pop from a
  link buffer, a push into a link output or the C input, a pop from the C
  output) is decided by logic in the cycle and takes effect only when the
  enable register shows that the closing edge of that cycle reaches the gated
  registers. Both sides then act on the same edge, or neither does.
* No valid or credit register sits in the gated domain, so no pulse can be
  frozen high by the gate.

Sleep loses nothing. A neighbour may keep credits for a sleeping cluster and
send at any time: the word or byte waits in the free-running buffer, raises
``pm_wake_req``, and continues once the clock runs.

Loader clock stop
-----------------

The register file's ``clk`` side, the loader, the staging buffer, the AXI4
manager and the AXI4 stations share one clock gate in the top. Its enable is a
register, and the clock runs in a cycle when the cycle before had any of this
activity:

* an APB transfer seen by the ``clk`` side and not yet finished (from the
  synchronized request until the handshake has returned to idle);
* a descriptor in the loader's queue, being filled or being sent;
* a staging row read and not yet sent;
* an AXI4 burst issued and not yet completed, or a transfer held in a station;
* core reset.

The loader's link ends, the loader relays, the sleep controller, the reset
registers and the request synchronizer of the register file run on the
free-running clock, so credits and words on the loader links are handled as in
`Links`_ whether or not the gate is open. The clusters are not behind this
gate.

What you see at the ports:

====================================  =========================================================
Port or event                         Effect of the clock stop
====================================  =========================================================
APB transfer                          The ``clk`` side acknowledges one ``clk`` cycle later, which
                                      adds no wait state at the nominal clocks (see
                                      `APB subordinate`_)
``irq``                               None: the interrupt register is updated before the
                                      clock stops
``m_axi_rready``, ``m_axi_bready``    0 while the clock is stopped and in the cycle before it
                                      stops. They rise in the second cycle after the activity
                                      that restarts the clock, so they are 1 whenever a burst is
                                      outstanding.
Other AXI4 outputs                    Every ``valid`` is 0 while the clock is stopped
Loader links, mesh links, ``pm_``     None
====================================  =========================================================

No AXI4 handshake, APB transfer, descriptor, interrupt or credit is lost,
because each of them either holds the clock or runs on the free-running clock.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer at the top, then one distribution register in the top and one in
each cluster. Every control register of the ``clk`` domain is reset. Datapath
pipeline registers of the ALUs and BMUs are not, because they are read only
behind a valid bit that is reset. Hold ``rst_n`` low for at
least 16 ``clk`` cycles, because the gated domain takes its synchronous reset
from a running gated clock, which the enable register gives from its own reset. After reset every
quad is halted, every buffer is empty, every credit counter is full, every route
is 0, the loader is idle, and the APB-visible registers hold their reset values.
An AXI transfer in flight is abandoned: the chip resets the network in the same
cycles. While the tile is in reset it accepts no transfer on any port. From
the third ``clk`` rising edge after ``rst_n`` falls, the mesh links drive
``valid`` and ``credit`` low, so they return no credit, and every word that
arrives from the second edge on is dropped. ``m_axi_rready``, ``m_axi_bready``
and every AXI ``valid`` are 0 from the second edge.

APB reset
~~~~~~~~~

``presetn`` resets only the APB interface in the ``pclk`` domain. The register
file, the loader and the clusters are unchanged. A transfer in flight at the
reset is abandoned, and its request to the core returns to idle through the
four-phase handshake. While ``presetn`` is low, ``apb_pready`` and ``irq`` are
0. The first transfer after ``presetn`` rises completes normally.

Core reset seen from APB
~~~~~~~~~~~~~~~~~~~~~~~~

The APB side decides from one flag, the core reset synchronized into ``pclk``
by two ``pclk`` stages from the output of the core reset synchronizer. While the
flag is set, a transfer completes in its first access cycle with
``apb_pslverr`` 1, ``apb_prdata`` 0 and no effect. The flag follows the core
reset's synchronized state at the second ``pclk`` rising edge after it changes:

* ``rst_n`` falls: the core reset synchronizer asserts at once, and the flag is
  set at the second ``pclk`` rising edge after that.
* ``rst_n`` rises: the core synchronizer releases at the second ``clk`` rising
  edge, and the flag clears at the second ``pclk`` rising edge after that.

APB registers
-------------

=======  ============  ======  ================================================================
Offset   Name          Access  Fields
=======  ============  ======  ================================================================
0x00     ID            RO      ``32'h4450_4301``
0x04     CTRL          RW      Bit 0 ``START`` (write 1 to queue the descriptor; reads 0),
                               bit 1 ``IRQ_EN``
0x08     STATUS        RW      Bit 0 ``BUSY`` (RO, 1 while any accepted descriptor is not
                               done), bit 1 ``DONE`` (write 1 to clear), bit 2
                               ``ERROR`` (write 1 to clear), bit 3 ``QUEUE_FULL`` (RO), bits 5:4
                               ``ERR_KIND`` (RO, last error), bits 11:8 ``ERR_CLUSTERS``
                               (clusters that answered with an error, cleared with ``ERROR``)
0x0C     OP            RW      Bits 2:0: 1 ``LOAD_IMEM``, 2 ``LOAD_DMEM``, 3 ``STORE_DMEM``,
                               4 ``HALT``, 5 ``START``, 6 ``WCFG``, 7 ``RSTAT``
0x10     CLUSTERS      RW      Bits 3:0, a mask of clusters
0x14     QUADS         RW      Bits 3:0, a mask of quads; for the data memory, the index in
                               bits 1:0
0x18     ROW           RW      Bits 7:0, first row
0x1C     COUNT         RW      Bits 7:0, rows - 1
0x20     ADDR_LO       RW      AXI byte address bits 31:4 (bits 3:0 read 0)
0x24     ADDR_HI       RW      AXI byte address bits 39:32 in bits 7:0
0x28     CFG_INDEX     RW      Bits 7:0
0x2C     CFG_VALUE     RW      Bits 31:0
0x30     RESULT        RO      The last status word received by ``RSTAT``
0x34     SLEEP         RO      Bits 3:0 ``pm_clk_en`` of each cluster, bits 7:4
                               ``pm_sleep_req``
=======  ============  ======  ================================================================

Reset values are 0 but ID. Bits outside a register's fields read 0 and ignore
writes. A write to a read-only register (ID, RESULT, SLEEP) or to a read-only
field of STATUS has no effect and completes without ``apb_pslverr``. An access
to any other offset completes with ``apb_pslverr`` 1, reads 0 and has no
effect. ``ERR_KIND`` is 1 for an AXI error response, 2 for a cluster's error
response, and 3 for ``START`` while the queue was full.

Loader
------

Writing ``CTRL.START`` copies the descriptor registers (OP to CFG_VALUE) into
the loader's queue of two descriptors and sets ``BUSY``. The queue counts the
descriptor being executed, so ``QUEUE_FULL`` is 1 while two accepted descriptors
are not done. When the queue is full, ``START`` is ignored and sets ``ERROR``
with ``ERR_KIND`` 3. Writing the descriptor registers while the loader runs
changes only later descriptors. The loader executes descriptors in order and
sets ``DONE`` after each. A LOAD_IMEM or LOAD_DMEM behind a STORE_DMEM issues
its first AXI read only after the last write response of the store, so it reads
the stored rows. ``irq`` is ``IRQ_EN & (DONE | ERROR)``, synchronized into
``pclk``.

=============  ====================================================================
OP             Action
=============  ====================================================================
0              Does nothing and sets ``DONE``
LOAD_IMEM      Reads ``8 * rows`` bytes from ``ADDR`` into the staging buffer, then
               sends ``WIMEM`` with ``QUADS`` and ``ROW`` to every cluster in
               ``CLUSTERS``. Beat ``k`` holds rows ``2k`` (bits 63:0) and ``2k+1``.
LOAD_DMEM      Reads ``16 * rows`` bytes into the staging buffer, one row a beat,
               then sends ``WDMEM`` to every cluster in ``CLUSTERS``
STORE_DMEM     Sends ``RDMEM`` to the lowest cluster in ``CLUSTERS``, stores the
               rows in the staging buffer, then writes them to ``ADDR``, one row a
               beat
HALT, START    Sends the command with ``QUADS`` to every cluster in ``CLUSTERS``
WCFG           Sends ``WCFG`` with ``CFG_INDEX`` and ``CFG_VALUE``
RSTAT          Sends ``RSTAT`` to the lowest cluster in ``CLUSTERS`` and stores the
               status word in ``RESULT``
=============  ====================================================================

A broadcast sends each word to every selected cluster in the same cycle, and
moves to the next word only when every selected cluster has a credit. A
descriptor is done when every selected cluster's response has arrived, and a
``STORE_DMEM`` only when the write response of its last burst has arrived
after that, so you can read its rows from memory once ``DONE`` is set. A
response with the error flag sets ``ERROR`` with ``ERR_KIND`` 2 and the
cluster's bit in ``ERR_CLUSTERS``.

With ``CLUSTERS`` 0 a descriptor sends nothing and sets ``DONE`` without an
error. A load still reads its rows from AXI, a ``STORE_DMEM`` writes nothing,
and ``RSTAT`` leaves ``RESULT`` unchanged.

The staging buffer is two 256x128 memories used as halves. Descriptor ``k``
uses half ``k mod 2``, so the AXI reads of one descriptor can run while the
previous one is still being sent, except behind a STORE_DMEM. The selected
half's read data is registered beside the memories before it reaches the
loader, so a staging row reaches the loader's row queue four cycles after its
read is issued. The queue holds five rows, which keeps one row a cycle flowing
to AXI writes and one row every four cycles to a broadcast.

Loader links
~~~~~~~~~~~~

The loader does not drive a cluster's ``ld_i`` port itself. Each cluster has a
loader relay (``u_loader_relay0`` to ``u_loader_relay3``) that is placed beside
its ``ld_`` pins, so the command path has two hops:

1. The loader's output register drives a link across the spine and the row
   channel into the relay's receive buffer.
2. The relay's output register drives the cluster's ``ld_i`` port over a short
   wire.

Each hop is a complete link as in `Links`_. The relay has its own buffer of
``LINK_DEPTH`` entries and its own credit counter, which starts at
``LINK_DEPTH``. It sends the head of its buffer in the cycle in which its
counter is above zero, and returns a credit to the loader for each word it
sends on. Each hop therefore has its own four-cycle credit loop, and both hops
carry one word a cycle.

A plain register in the word and credit paths was rejected. It would make one
loop of six cycles (send, relay, capture, forward, credit, relay), and the
``LINK_DEPTH`` credits that the cluster's buffer allows would carry only
``LINK_DEPTH / 6`` words a cycle. A larger credit count cannot be used, because
the cluster's buffer holds ``LINK_DEPTH`` words and the cluster is hardened.

The relays leave reset with the loader, one cycle before the clusters, which is
the one-cycle skew that `Links`_ allows. The response path (``ld_o``)
has no relay: the cluster's output register drives the loader's receive buffer
directly.

=====================================================  =========================
Path                                                   Added latency (cycles)
=====================================================  =========================
Loader output register to the cluster's ``ld_i`` port  2
Staging read to the loader's row queue                 1
First data word of a broadcast, from the header        1
Descriptor done, loads and broadcasts                  3
Descriptor done, other commands                        2
=====================================================  =========================

Each figure is the latency that the relay and the staging read register add to
the path. They add no cycle between words, so the loader links still carry one
word a cycle.

Memory request order
~~~~~~~~~~~~~~~~~~~~

================================  ==========================================================
Requests that meet                Outcome
================================  ==========================================================
Fetch and DMA on a quad's memory  Never meet: the DMA reaches only halted quads
Program and DMA on a data memory  Never meet, as above; a request for a running quad gets
                                  the error response
Two quads sending on the C input  Lowest quad wins, ``SEND_CONFLICT`` is set
Several readers of one C or Q     All see the same entry, consumed once
head in one cycle
Multicast with a busy output      The input waits for it; the other outputs take the entry
                                  once
APB write during a running        Affects only later descriptors
descriptor
Loader fill and send              The fill uses the other half; order is free
STORE_DMEM, then a load from      The load's first AR waits for the store's last B, so the
memory                            load reads the stored rows
Two APB accesses                  Serialized by the APB protocol
================================  ==========================================================
