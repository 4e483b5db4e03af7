Verification
============

The tile is verified at its ports. A self-checking testbench, ``dpc_tile_tb``, drives every port of
``dpc_tile`` and compares what comes out against a reference model written from the interface
specification. The model never looks at the RTL and the testbench never reaches inside ``dut``.
A second testbench, ``dpc_cluster_tb``, drives the ports of one ``dpc_cluster`` in the same way. It
reaches what the top keeps inside the tile: the loader port and ``pm_clk_en``.

The model (``model/dpc_model.py``) executes the instruction set of every quad, the switches and
routes, the DMA commands of the loader port and the loader descriptors. It works at the level of
executed cycles and message order. Its buffers are unbounded and a cluster blocks when it reads an
empty input, so stalls and credit timing change nothing in it, as the specification promises for
the hardware. The vector generator (``model/gen_vectors.py``) runs the model alongside a script for
each run and writes both into ``tb/vectors/NAME.hex``. The testbench then plays the script against
the RTL and checks every stream, register and memory image that the model predicted.

Running the testbench
---------------------

Build and run every run from the repository root with the bench target of ``tb/bench.mk``::

    make bench

Both testbenches are built with Verilator under ``build/bench/``. Each run writes
``build/bench/NAME.log`` and the target closes with a line such as ``14 passed, 0 failed``.
``BENCH_JOBS`` sets Verilator's build threads (4 unless given). A single run is started by hand with
its plusargs::

    build/bench/obj/Vdpc_tile_tb +test=sleep +period_ns=1.111
    build/bench/cluster_obj/Vdpc_cluster_tb +test=cluster_clock +period_ns=1.111

``+seed=N`` changes the random ready pattern of the memory model. ``+trace_link=N`` prints every
item sent or received on link ``N``, which helps when a stream check fails.

The vectors are committed. After a change to the model or to a run, regenerate them and run the
model's own checks::

    python3 model/gen_vectors.py
    python3 -m pytest model

``python3 model/gen_vectors.py sleep idle`` regenerates only the named runs. The generator is
deterministic, so unchanged runs give identical files.

Testbench
---------

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``clk`` takes its period from ``+period_ns``. ``pclk`` runs at 100 MHz with its own phase. The
testbench samples the tile's outputs and drives its inputs a tenth of a period after each rising
edge of ``clk`` (and 0.5 ns after each edge of ``pclk``), so every input behaves like the output of
a neighbour's register and no race with the gated clocks inside the tile is possible.

In the ``scan_clock`` run ``scan_mode`` is 1 and ``scan_en`` is 0 from the start. The testbench then
drives ``scan_clk`` at 10 ns whatever ``+period_ns`` says, and times both the core and the APB side
from it, because the test muxes clock both domains from ``scan_clk``. The ``clk`` and ``pclk`` pins
are held low, run from their own generators (``clk`` at ``+period_ns``, ``pclk`` at 10 ns with another
phase), or are held high, as the script asks.

Mesh neighbours
~~~~~~~~~~~~~~~

Every one of the 40 edge links in each direction has a neighbour model. Links are numbered by edge
position (``n0``, ``n1``, ``s0``, ``s1``, ``e0``, ``e1``, ``w0``, ``w1``) times five, plus 0 for the
word link and 1 to 4 for byte links 0 to 3.

The sending side starts with ``LINK_DEPTH`` credits when reset ends, drives ``valid`` only with a
credit in hand, and uses a returned credit from the next cycle on. A credit that the tile returns
beyond ``LINK_DEPTH`` fails the run. A send can wait a given number of cycles before its first item
and between items.

The receiving side compares each item with the head of the expected stream for that link and
fails on a mismatch, on an item that nothing expects, and on an item sent while the tile holds no
credit. It returns each credit after a selectable delay, or holds all credits. It never grants
more credits than the expected stream still needs, so a stream closes exactly at its end. The last
``LINK_DEPTH`` credits of a finished stream therefore stay with the bench until more items are
expected, and a run that holds credits from the start of a descriptor first waits 40 cycles for
them to return.

While the tile is in reset, from the fourth ``clk`` edge after ``rst_n`` falls until the third edge
after it rises, every link ``valid`` and ``credit`` and every AXI ``valid`` and ``ready`` output must
be low. The neighbours leave reset at the fourth edge after ``rst_n`` rises, which is when the
clusters leave it, and the first word they send is captured at the fifth. A ``clk`` edge at time 0
is not counted, because the sign-off simulations start the tile's clock nets from random values and
that edge then need not reach its registers.

Memory model
~~~~~~~~~~~~

``tb/tb_axi_memory.sv`` holds 128 KB, seen at address 0 and at one more 4 GB page that a run can
name. Any other address answers ``DECERR`` with zero data. A run can mark one read window and one
write window as erroneous, answering ``SLVERR`` or ``DECERR``. Read data in an error window is the
stored data, and writes in an error window are not stored. The ready and response valid signals
are random with a selectable probability.

A run can also fix the write response latency. ``B`` then follows the last ``W`` beat of its burst by
exactly that many cycles, and the burst's data is stored only when ``B`` is issued, which is the
latest that AXI4 allows. A read that overtakes the write therefore returns the old data. The model
also keeps the cycle of each ``B`` handshake and of the first ``AR`` request after a mark, so that a
run can check the order of a read behind a write.

The model checks every request against the manager rules of the specification: ID, size, burst
type, cache, protection, lock, QoS and region, at most 16 beats, no 4 KB crossing, full strobes,
``WLAST`` on the last beat only, at most four read bursts outstanding, one write burst at a time,
and requests held stable until accepted.

APB driver and reset sequences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB driver uses ordinary setup and access phases and samples ``apb_pready`` at the falling
edge of ``pclk``. A transfer that waits 400 ``pclk`` cycles fails.

The core reset sequence asserts ``rst_n`` between ticks, drives one word into ``mesh_w0`` while the
tile is in reset (it must be dropped), and checks an APB access while the core is in reset. It then
releases ``rst_n`` shortly after a ``pclk`` edge P0, so that the core synchronizer releases before
the next edge P1 and the APB flag clears at P2. Variant 1 places the first access cycle of a read
in the ``pclk`` cycle that ends at P2 and expects an error response in that cycle. Variant 2 starts
the access phase at P2 and expects a normal read of ``ID``. A word queued during the reset is sent
in the first cycle after it.

The APB reset sequence asserts ``presetn`` during the access phase of a write that repeats the
register's value, checks that ``apb_pready`` and ``irq`` stay low and that mesh items keep
arriving, and starts a read of ``ID`` in the same ``pclk`` cycle in which ``presetn`` rises.

Scripts
~~~~~~~

Each ``tb/vectors/NAME.hex`` begins with a comment that names the generator. Word 0 is the
watchdog limit in cycles. Each operation after it is one word with the code in bits 31:24 and a
small argument in bits 23:0, followed by its data. The testbench prints each step as it reaches a
note in the script.

====  ===================  ========================================================
Code  Operation            Data
====  ===================  ========================================================
00    end                  Checks that every stream is complete
01    note                 Text to print
02    APB write            Address in the argument, then the value
03    APB read             Expected value and mask
04    APB error            A transfer that must complete with ``apb_pslverr``
05    APB poll             Mask, value and a time limit
06    memory write         Beats in the argument, 40-bit address, data
07    memory check         As above, compared with the memory model
08    send                 Link, count, first delay and gap, items
09    expect               Link, count, items
0A    send pattern         Link, count, timing and seed
0B    expect pattern       Link, count and seed
0C    wait for streams     Time limit
0D    wait                 Cycles
0E    credit delay         Link (FF for all), delay (FFFF holds credits)
0F    memory settings      Ready percentage, error windows and responses, extra page
10    wait for items       Link, total count, time limit
11    window start         Prints ``*_start_ns`` for the workload and idle windows
12    window end           Prints ``*_end_ns`` and the items of every link
13    figure               Prints a rate figure over the window
14    rate check           Fails when a link carried fewer items a cycle than given
15    core reset           Variant, and a word to send in the first cycle after
16    APB reset            Address and value of the abandoned write
17    clear links          Drops every queued and expected item
18    check irq            Expected level
19    check count          Exact number of items received on a link
1A    check credits        Links whose credits must all have returned
1C    clock pins           ``clk`` and ``pclk`` pins in the ``scan_clock`` run: 0 held low,
                           1 running, 2 held high
1D    clock enable         ``pm_clk_en`` in the cluster testbench
1E    loader span          Slot. With bit 8 it marks the AXI write count, else it
                           waits for the next write request and keeps the cycles
                           from the last read beat to it
1F    loader figure        Two slots, their words per link and a minimum rate. With
                           bit 8 it checks the rate and prints no figure
20    read beat            With bit 8 it marks the last AXI read beat, else it waits
                           for the next read beat and then the given cycles
21    write latency        ``B`` latency in the argument, 0 for the random default
22    read order           With bit 8 it marks, else it waits for the given number of
                           ``B`` handshakes and the first ``AR`` after the mark, and
                           fails unless that ``AR`` comes after the last of them
23    count window         Link, cycles, expected count. The link returns a credit for
                           every item from then on, and counts the items that nothing
                           expects instead of failing on them
24    spacing              Link, items to skip, item count, spacing in cycles and a
                           time limit. Prints the spacings seen and fails on any other
25    switch figure        Links, switches crossed by each item and switch count.
                           Prints ``idle_words_per_switch_cycle`` over the window
====  ===================  ========================================================

Byte links pack four items into each data word, item 0 in bits 7:0. A pattern item ``i`` is
``seed ^ (i * 0x9E3779B1)``, cut to the link's width.

Reference model and assembler
-----------------------------

The assembler (``model/asm.py``) turns one line per row into instruction words. A line holds the four
element instructions separated by ``|``, then ``;`` and the quad controls::

    quad 0
      MOV D0 | XOR E0 R1 | SHL ONES 3 | ST ONE R4 ; add0=add dmem=read send bsend=E2 alu=MAC
      4 * NOP | NOP | NOP | NOP
      NOP | NOP | NOP | NOP ; sleep

The controls are ``add0`` and ``add1`` (``add``, ``sub``), ``dmem`` (``read``, ``write``,
``ptr``), ``send``, ``sleep``, ``bsend=E0`` to ``E3``, ``alu=`` an ALU operation in quads 0 and 2,
and ``bmu=`` a BMU operation in quads 1 and 3. ``N *`` repeats a row.

The model raises an error when a program fetches an unwritten instruction row or reads an
unwritten data row, since the sign-off simulations fill memories with random data. It also flags
the two rounding cases that the specification leaves open (see `Decisions`_), and the generator
changes the program so that they never occur.

Runs
----

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints ``FIGURE cycles``. Together the
twelve tile runs took 29 s on RTL, run one after another from the built bench on a machine busy with
a detailed route on twelve threads (a010061), against the 40 s that sign-off allows. Before the
three parts of ``loader``, ``sleep`` and ``stalls`` were added they took about 14 s on RTL and about
22 s on the netlist that the mutant check builds, measured by the sign-off command. The netlist time
with those parts has not been measured on its own, and the cluster's gate-level and mutant checks
passed with them. The two runs of the
cluster testbench (see `Cluster testbench`_) take well under a second.

==============  ============================================================  ===========================
Run             Covers                                                        Review finding
==============  ============================================================  ===========================
workload        Sustained throughput and the activity for power               DR-4, DR-7
loader          Descriptors, broadcast, data blocks each way, writes to a     DR-3
                running quad, status and interrupt, register decode, a load
                queued behind a store to the same address
backpressure    Every link filled against held credits, slow and immediate    DR-6
                credit return, interlock
sleep           Traffic into and through sleeping clusters, data at the       DR-1, DR-2, DR-3, R2-1,
                clock stop in every cluster, a DMA read across evaluations,   R2-3, R2-5
                a byte waiting for a halted quad
idle            Every word switch at a quarter of its capacity, all asleep    Idle power target
core_reset      Core reset alone in mid-traffic and at every cycle of a load  DR-11
                into a sleeping cluster
apb_reset       APB reset alone in mid-traffic
axi_error       ``SLVERR`` and ``DECERR`` on reads and writes
routes          Rerouted C port, C port between pairs, blocked multicast      DR-5, DR-7
stalls          Stalls in every cluster and their invisibility, full Q and C  DR-6, R2-2, R2-4, R2-6
                inputs, ``SEND_CONFLICT``, DMA to a running quad, restarts
                on waiting words from 1 to 256 rows
isa             Every operation, source and control value, ALU corner
                operands, configuration write order, partial ``HALT``
scan_clock      Both domains on ``scan_clk`` through the test muxes, with
                ``clk`` and ``pclk`` held low, running and held high
==============  ============================================================  ===========================

workload
~~~~~~~~

One 256-row program per quad is broadcast to all four clusters, with 32 data rows per quad. Every
row of every quad has an operation in all four elements, adds in both adders, reads the data
memory (one row in 32 reloads the pointer instead), sends one byte, and starts the pair unit. Quads
0 and 2 issue ``MAC`` in every row, and quads 1 and 3 a BMU operation. One quad in each row sends
its results as a word, so every cluster sends one word a cycle from its C input to a tile edge,
and each quad one byte a cycle on its byte link. Four through streams cross two clusters each at
one word a cycle. The program has no sleep row and wraps, and it reads one word from the mesh
each time it passes row 0.

All 24 output streams are checked item by item for 900 executed cycles. The figures are measured
over a window of 400 cycles from the items that reach the edge. Executed cycles are counted from
the C and byte streams, because the program sends one word and four bytes in every executed cycle.

==================================  ======================================================
Figure                              Measured as
==================================  ======================================================
``element_ops_per_cluster_cycle``   16 times the slowest C or byte stream's items a cycle
``byte_adds_per_cluster_cycle``     8 times the same rate
``int16_macs_per_cluster_cycle``    2 times the same rate
``words_per_link_cycle``            Slowest word stream (C streams and through streams)
``workload_start_ns``               Start of the window, for the power run
``workload_end_ns``                 End of the window
==================================  ======================================================

The run also fails when any of these streams carries less than one item a cycle in the window.

loader
~~~~~~

The run reads every APB register after reset, writes all ones to each descriptor register and
checks the implemented bits, and expects error responses from unmapped offsets. One image is
broadcast to quads 0 and 2 of clusters 0, 1 and 3 from an address above 4 GB, and another to quad
1. The data blocks go in with ``LOAD_DMEM``. The programs copy and transform data rows, send bytes
and words, and the results come back with ``STORE_DMEM`` and are compared with the model's memory
image. ``RSTAT`` results, ``DONE``, ``irq`` with ``IRQ_EN`` and the ``SLEEP`` register are checked
on the way.

Quad 1 of cluster 2 is then started on a program that waits for a byte. A broadcast to quads 1 and
2 of clusters 1 and 2 and a ``LOAD_DMEM`` to that quad must answer with an error from cluster 2
only (``ERROR``, ``ERR_KIND`` 2, ``ERR_CLUSTERS`` 4). The running quad then gets its byte and must
still run its own program, and its data memory must hold its old contents. A ``WCFG`` of a
register that does not exist must also answer with an error. Finally two long broadcasts fill the
descriptor queue, ``QUEUE_FULL`` is seen, and a third ``START`` sets ``ERROR`` with ``ERR_KIND`` 3.

Before that, with ``DONE`` and ``ERROR`` set and ``IRQ_EN`` clear, the run checks the register
decode. Every offset that differs from a register offset in one of address bits 11:2 and maps to
nothing (86 offsets, for example 0x10C and 0x04C next to ``OP``) gets a write of all ones and a
read. Each must complete with ``apb_pslverr``, and the read must return 0. Every register is then
read back and must hold its value, so a decoder that ignores an address bit shows as a changed
register or a cleared status bit.

Last, the run measures the loader's links to the clusters, which must carry one word a cycle like
every other link. The tile's ports show the sending only at its two ends. After a ``HALT`` of quad
0 everywhere, a ``LOAD_DMEM`` of 256 rows is broadcast to that quad of all four clusters with a
``STORE_DMEM`` of one row queued behind it, and ``QUEUE_FULL`` must show that the store was queued
before the broadcast ended. The span from the last AXI read beat of the broadcast to the first
cycle of the store's write request holds the sending of 1,025 words (header and 1,024 data words)
and a fixed latency. The same is then done with 128 rows (513 words). The rate is the difference in
words over the difference in cycles, so a fixed latency such as a relay stage cancels and only a
change of the sustained rate shows. Both pairs are repeated for cluster 2 alone, and the run fails
when either rate is below one word a cycle. The stored row is compared with the model's.

==============================================  ==========================================
Figure                                          Broadcast
==============================================  ==========================================
``loader_words_per_link_cycle_four_clusters``   256 and 128 data rows to all four clusters
``loader_words_per_link_cycle_one_cluster``     The same to cluster 2 alone
==============================================  ==========================================

Sign-off reports them as ``bench_loader_words_per_link_cycle_four_clusters`` and
``bench_loader_words_per_link_cycle_one_cluster``. They are measured in the ``loader`` run rather
than in ``workload``, so that the workload's activity for power and its cycle count stay as they
were. With the credit of every loader link delayed by two registers in a copy of the RTL, both
figures fell to 0.667 and the run failed.

backpressure
~~~~~~~~~~~~

The run starts by filling every link of the tile. Each cluster routes its word switch and all four
byte switches the same way, so that two paths (``w0`` through clusters 0, 1, 3, 2 and 0 to ``s0``,
and ``e0`` through clusters 1, 0, 2, 3 and 1 to ``s1``) and the turns at the corners use every edge
input, every edge output and both directions of each of the 40 links between clusters. The bench
sends 24 items into each of the 40 edge inputs while every edge output holds its credits. After 150
cycles each edge output must have delivered exactly ``LINK_DEPTH`` items. By then every receive
buffer on the way is full and every sender inside the tile is out of credit, so a sender that
starts with too many credits overwrites a full buffer. The credits then return slowly and at last
at once, every buffer wraps several times, and all 40 streams must arrive whole and in order.

Word and byte streams then cross every cluster while the edge receivers return credits nine cycles
late, then again with credits returned at once. With slow credits the run checks that no link
ever sends without a credit and that every item arrives in order. With immediate credits every
through link must carry one item a cycle over a window of 300 cycles, which needs the full credit
loop of ``LINK_DEPTH`` entries.

In the second part a sender in cluster 0 reads mesh words that the bench sends only 200 cycles after
the quads start, with gaps, and feeds bytes to a receiver in cluster 1 that reads a byte every few
rows. Both edges towards the bench return credits slowly. The words, bytes and ALU results that
come out must equal the model's, which has no timing at all.

sleep
~~~~~

Cluster 1 runs one evaluation and sleeps. The run then sends four bytes and four words into the
sleeping cluster and checks the four evaluations that follow, in order. The same byte link is
then routed through clusters 1 and 0 and must carry one byte a cycle. Through bytes follow with
every gap from 0 to 15 cycles, so that some arrive as the cluster enters sleep and a transfer
meets the last gated edge. Every credit must return and no item may be repeated.

Next the run waits for each evaluation's result and sends the next byte and word from 0 to 11
cycles later, which places them between the sleep instruction and the clock stop. A loader
command (``RSTAT`` and ``WCFG``) and a through byte then reach the sleeping cluster, and the run
checks that no result appears and that the quad stays done. Then a ``STORE_DMEM`` of 64 rows from
halted quad 3 starts, and the bench sends four bytes and words 60 cycles apart from 20 cycles after
``CTRL.START``. Four evaluations of quad 0 start and end, and the cluster requests sleep between
them, while the 256 words of the read are still leaving the cluster. The descriptor must finish and
the memory image must be complete.

Last, quads 0 and 1 of every cluster run a program that reads a word (quad 0) and a byte (quad 1)
in each of its first four rows and then sleeps. The bench sends 25 bursts of four words and four
bytes to each cluster, each burst back to back, with a gap before each burst that grows by one
cycle from 0 to 24. Some bursts arrive in the cycle in which the sleep controller decides to stop the
clock. The quads then restart and execute while the gated clock misses one edge, and a pop from
the C or Q output in that cycle must wait for an edge that reaches the gated registers, as the
specification requires for every transfer across the gate. Each evaluation must consume exactly
its own burst.

idle
~~~~

Every quad runs a two-row evaluation and sleeps. Each word switch then routes N to S, S to N, E to W
and W to E, and all eight word inputs of the tile carry one word every fourth cycle through two
clusters to the opposite edge, so every word switch forwards one word a cycle, a quarter of its
four outputs' capacity, while ``SLEEP`` shows every cluster asleep. The run prints
``idle_start_ns`` and ``idle_end_ns`` for a window of 1,600 cycles, checks that each stream kept its
rate, and prints ``idle_words_per_switch_cycle`` from the words that reached the edges in the
window, each counted once for each of the two switches that it crossed.

core_reset
~~~~~~~~~~

All clusters run a word-fed evaluation loop, the four through streams run, and a 256-row broadcast
has just started when ``rst_n`` falls. The run checks the quiet outputs during reset, the dropped
word, an APB error response during reset, and the variant 2 APB probe after the flag edge. The
word sent in the first cycle after reset must be accepted. After reset every register reads its
reset value, every quad is halted, the accepted word leaves at ``mesh_s0`` once a route is set, and
every credit returns. The tile then runs the traffic again. A second reset uses the variant 1 probe
before the flag edge.

Three more resets each cut short a 256-row ``LOAD_DMEM`` broadcast while its words stream to every
cluster, 300, 520 and 790 cycles after it starts. A timed broadcast after them must carry at least
one word a cycle on every loader link, and 8 rows loaded into cluster 2 must read back intact.

Last, 16 resets each cut short a one-row ``LOAD_DMEM`` into cluster 2 while the cluster sleeps, 0
to 15 cycles after the command's AXI read beat. The memory model holds the read until the command
is queued, so each reset falls on a known cycle, and together they cover the command from before
its header leaves the loader until its last credit has returned. While the cluster wakes for the
first words, those words hold credits of its loader link and nothing moves on the link, so only a
credit counter that restarts full in reset gets them back. After each reset a 20-row broadcast
into cluster 2 is timed against a 4-row one that was timed after a reset with nothing in flight,
and the two must give at least one word a cycle. Before each command ``SLEEP`` must show cluster 2
asleep.

apb_reset
~~~~~~~~~

Traffic runs, ``DONE`` and ``IRQ_EN`` are set so that ``irq`` is high, every descriptor register
holds a known value, and a broadcast is running when ``presetn`` falls. After the reset the first
transfer must complete normally, the broadcast must finish, the streams must be complete, and
every register, ``STATUS`` and ``irq`` must be as before.

axi_error
~~~~~~~~~

The memory model answers ``SLVERR`` to the reads of an image, ``DECERR`` to the reads of a data
block, ``DECERR`` and then ``SLVERR`` to the writes of ``STORE_DMEM``, and ``DECERR`` to reads and
writes outside its address range, with half the ready cycles random. Each descriptor must still
finish with ``DONE``, ``ERROR`` and ``ERR_KIND`` 1 and no cluster in ``ERR_CLUSTERS``. The image
and data read with an error response must be stored as they arrived, which the run shows by
running the image and storing the data block to a clean address.

routes
~~~~~~

The word switch of cluster 0 routes its C output from ``mesh_w0`` and its C input to ``mesh_w0``.
After a program has run with that route, a new image is broadcast to clusters 0 and 1 and must
run. Next, quad 0 of cluster 0 sends ALU 0 results as words to its own C output and to cluster 1
in one multicast, and quads 2 and 3 of both clusters read them and return bytes. Last, a word
stream from ``mesh_w1`` is multicast by cluster 3 to ``mesh_n1`` and ``mesh_e1`` while
``mesh_n1`` holds its credits. ``mesh_n1`` must then have exactly ``LINK_DEPTH`` words and
``mesh_e1`` exactly one more, while another stream through cluster 3 completes. When the credits
return, both outputs must carry the whole stream in order.

stalls
~~~~~~

The run starts with one 48-row image in all 16 quads. Elements 0 and 1 change their results in
nearly every row with an operation that normally gives another value when it runs twice (rotate,
invert, or XOR with a register that is not 0), so a stalled row that executes twice or a row that is
skipped changes the streams. Elements 2 and 3 fold data-memory, ALU and BMU results into ``R3``
every other row, and the quads send one word and four bytes in every row. Quads 0 and 2 issue every
ALU operation, and ``MAC`` in the rows where quad 0 waits for data. Quads 1 and 3 issue every BMU
operation. Quad 0 reads a byte, then a word, and quad 2 reads a word two rows later, so a pair that
ran ahead of a stalled pair would take the word scheduled for quad 0. The bench feeds the clusters
differently: cluster 0 gets its inputs at once, cluster 1 its bytes late, cluster 2 its words late,
and cluster 3 both.

The image runs six times. In the first evaluation every output of every cluster holds its credits,
in the next four one byte link of each cluster does (a different quad each time, so that a single
full Q input stalls its cluster), and in the last the word links do. After 250 cycles each held
link must have delivered exactly ``LINK_DEPTH`` items. The credits then return at a different rate
in each cluster. Every stream must equal the model's.

In cluster 0, quad 0 reads a byte that the bench sends 150 cycles after the start, quad 2 reads a
word that comes 320 cycles after the start, and the byte and word links towards the bench return
credits slowly, so the Q and C inputs fill. ALU 0 accumulates across the stall and its results are
read across it, quad 1 uses BMU results across it, and the instruction after each stall must
execute once. All results must equal the model's. Quads 1 and 2 of cluster 2 then send a word in
the same row. Only quad 1's word may leave, ``RSTAT`` must show ``SEND_CONFLICT``, and a second
``RSTAT`` must show it cleared. Last, ``STORE_DMEM`` from a running quad of cluster 3 must answer
with an error and write zeros over a memory region filled beforehand. The quad runs a 256-row
program without a sleep that reads or writes its data memory in every row, so the request meets
the quad's own accesses. Every pass writes the same values to the same rows, so after ``HALT`` a
``STORE_DMEM`` of all 256 rows must equal the model's image after one pass.

isa
~~~

Two rounds of random programs run on all 16 quads, with a different 64-row program in every quad
of every cluster. The generator draws every element operation, every source including the
reserved codes, every adder, data memory, send and pair-unit value, and places at least some
``BYTE`` and ``WORD`` reads. The last three rows start no unit operation or data access, so each
evaluation ends settled. Each program runs two evaluations, the second started by waiting input.
Byte and word streams, ``RSTAT`` of every cluster, and the data memories of two clusters per round
are compared with the model. ``SEED`` differs in every cluster.

A directed program then runs in all four clusters for 61 slots of four rows. In each slot every
quad reads one data row and moves it into its results, quads 0 and 2 start one ALU operation, and
quads 1 and 3 catch the two results and send them as words. Quad 0 also sends a byte every fourth
slot. Both ALUs see the same operations:

* ``ADD16``, ``SUB16``, ``ADDS16`` and ``SUBS16`` with a carry or borrow between the bytes of each
  16-bit lane (``0x00FF + 0x0001``, ``0x0100 - 0x0001``), some of them also saturating;
* ``MACZ`` followed by ``NAR16`` with a shift of 3 (ALU 0) and 9 (ALU 1);
* six ``NAR8`` for each shift from 1 to 8, and one for each shift from 9 to 15.

The generator tracks both random registers, so it can choose every ``NAR8`` lane from the value of
``R`` in use. For shifts 1 to 8, lane 0 makes ``x + R`` land exactly on 64 or -64 times ``2^s``,
which moves the result by one for any wrong bit of the round mask. Lane 1 lands on 127, 128, -128
and -129 times ``2^s`` (clamped to the 16-bit range at a shift of 8), or on ``0x800`` and ``0x7FF``,
so the rounding carry sets or leaves bit 11. For shifts 9 to 15 the lanes land on 1 and -1 times
``2^s``. ``SEED`` is chosen so that each bit of ``R`` is set in some operation that rounds it away
and, from bit 8 up, in some that does not, on both ALUs.

Before this program ``SEED`` is written with a value whose low byte is 0, the index of
``BROUTE0``. Clusters 0 and 1 write every route after ``SEED``. Clusters 2 and 3 write ``BROUTE0``
before it and the other routes after it, and their ``WROUTE`` value has the low byte 5, the index
of ``SEED``. The program then runs a second time with new data, after one route of each cluster
is written again, and its ``NAR8`` results must continue the random sequences from where the first
pass left them. A route write that reloads or disturbs a random register, or a ``WCFG`` that
decodes the value word as an index, changes the rounded results or loses quad 0's bytes.

Last, every quad of cluster 1 runs a byte echo, and ``HALT`` names quads 1 to 3 while quad 0 is
done. ``RSTAT`` must then read ``0x1E``, and two more bytes for quad 0 must each come back with
their complement while the status stays the same.

scan_clock
~~~~~~~~~~

``scan_mode`` is 1 and ``scan_en`` is 0 for the whole run, and ``scan_clk`` toggles at 10 ns. Both
resets are applied and released with the ``clk`` and ``pclk`` pins held low, so every register
that moves is clocked by ``scan_clk`` through a test mux. The run reads ``ID``, waits for
``SLEEP`` to show every cluster asleep, and routes the word switch of cluster 0 from ``mesh_w0`` to
``mesh_s0``. Then the same work is done three times, with the ``clk`` and ``pclk`` pins held low,
running at their own rates, and held high, each time in another cluster:

* A read of ``ID``.
* ``RSTAT`` of the cluster, which must report every quad halted.
* A ``LOAD_DMEM`` of four rows into one quad and a ``STORE_DMEM`` of them to another address, which
  must equal the rows loaded.
* 16 words from ``mesh_w0``, which must leave at ``mesh_s0`` in order.

Last, ``SLEEP`` must again show every cluster asleep. The run takes 1,354 cycles of ``scan_clk``
and well under 0.1 s.

A test mux that ignores its select leaves the tile without a clock in the first part, so the first
APB read never completes. A mux that lets its functional clock through as well as ``scan_clk``
gives the core edges at the ``clk`` rate in the second part, and no clock but a constant 1 in the
third, which also stops the APB side if its own mux is the faulty one.

Load behind a store
~~~~~~~~~~~~~~~~~~~

The last part of ``loader``, after a core reset. The loader executes descriptors in order, so a ``LOAD_DMEM`` or ``LOAD_IMEM`` must read what an
earlier ``STORE_DMEM`` wrote. AXI4 orders nothing between a read and a write whose ``B`` has not
arrived, so the first ``AR`` of the later descriptor must follow the last ``B`` of the store.

Each case loads known rows into quad 0 of cluster 0 and writes other contents at an address X.
With the memory model answering every ``B`` 600 cycles after the burst's last ``W``, the part queues
a ``STORE_DMEM`` of those rows to X and, straight after it, a ``LOAD_DMEM`` from X into quad 2 of
cluster 1. It prints the cycle of the store's last ``B`` and of the load's first ``AR``, and fails
when the ``AR`` comes first. Memory at X must then hold the rows, and a ``STORE_DMEM`` from quad 2
of cluster 1 must return them too. The cases are 2 rows, 12 rows that cross a 4 KB page (two write
bursts of 5 and 7 beats), and 32 rows (two bursts of 16).

Byte for a halted quad
~~~~~~~~~~~~~~~~~~~~~~

The last part of ``sleep``, after a core reset. Quad 0 of cluster 0 runs one row that sends a word to ``mesh_w0`` and sleeps, while quads 1 to 3
stay halted. Byte switch 2 routes its Q output from S. After the first word, one byte arrives on
``mesh_s0`` byte link 2 and waits in the Q output of halted quad 2. Only waiting data that a running
quad can take starts an evaluation, so ``mesh_w0`` must carry no word over the next 600 cycles. The
link returns every credit during that window, so the count shows every restart. Quad 2 is then
started on a program that reads the byte and sends it to ``mesh_w0`` byte link 2, where it must
arrive once, and ``mesh_w0`` must have carried exactly one word since the reset.

Restart on waiting data
~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``stalls``, after a core reset. A quad that has executed its sleep row has already fetched row 0, so an evaluation whose word is
already waiting executes row 0 in the cycle after the sleep row. Quad 0 of cluster 0 runs a program
of L rows. Row 0 reads ``WORD`` in all four elements and sends the results, which hold the word of
the previous evaluation, and row L - 1 sleeps. The word switch routes C from W and W from C. After
one evaluation the bench sends 40 words into ``mesh_w0`` as fast as the credits allow, and each
evaluation then sends one word back.

The words must leave in order with the model's values, exactly L cycles apart. The first two words
of the burst are not timed, because they can reach the C output after the quad is ready. The
part takes L = 1, 3, 7, 40 and 256, and last a 256-row program without a sleep row, which wraps from
255 to 0 and is the control at 256 cycles.

Cluster testbench
-----------------

``dpc_cluster_tb`` drives the ports of one cluster with the link models, script format and
sampling of the tile testbench. A side's links are numbered as at the tile (``n``, ``s``, ``e``,
``w`` times five, plus 1 + j for byte link j), and the loader port is link 20. Every sender drives
random data while its ``valid`` is low, because the interface specification gives data a meaning
only with ``valid``. ``rst_n`` is held for 20 cycles, and the links start at the second edge after
it rises, when the cluster's own reset register releases. The reference is cluster 0 of the tile
model, whose S and W sides are tile edges.

The script drives ``pm_clk_en``, and the testbench keeps its own copy of the cluster's enable
register, which follows ``pm_clk_en`` one edge later. An edge reaches the gated registers when that
register held 1 before it, so they miss the edges from the second after ``pm_clk_en`` falls to the
first after it rises. No byte and no loader word may leave the cluster on a missed edge, because
byte-switch routing and the DMA are in the gated domain. Word outputs are not checked, because the
word switch keeps running.

==============  ============================================================
Run             Covers
==============  ============================================================
cluster_clock   The gated clock stopped while the quads and the DMA work
cluster_loader  Configuration writes with pauses before their values
==============  ============================================================

cluster_clock
~~~~~~~~~~~~~

Quad 0 gets 200 data rows and a program that reads a row every cycle and sends one of its bytes, so
that neighbouring bytes differ. Byte switch 0 routes Q to S. While the quad sends a byte every cycle,
``pm_clk_en`` falls for 1, 2, 3, 4, 7 and 24 cycles, nine cycles apart. The stream must be whole
and in order, and nothing may leave during the stops. ``RSTAT`` must then show quad 0 done and the
others halted. Last, ``pm_clk_en`` falls for 2 and 15 cycles while a ``RDMEM`` of 32 rows sends its
128 words back, which must pause and then arrive whole.

At the tile the sleep controller drops ``pm_clk_en`` only for an idle cluster, so a gated clock
that keeps running changes only the power there. In this run it sends bytes during the stops.

cluster_loader
~~~~~~~~~~~~~~

24 ``WCFG`` commands write random routes and ``SEED`` values, each with a pause of 0 to 4 cycles
between header and value. The low byte of every value word names no configuration register, so a
value written under any index but its header's answers with an error or changes a route. ``WCFG``
of registers 6 and 7 must then answer with an error, while their value words name ``WROUTE`` and
``BROUTE1``. Last, ``WROUTE`` and ``BROUTE0`` are written to carry W to S, ``SEED`` is written four
times with value words that name ``WROUTE``, all after pauses, and 12 words and 12 bytes must cross
from W to S. Every response must equal the model's.

At the tile the loader sends a ``WCFG`` value in the cycle after its header, so only this run
pauses between them.

Mutant check
------------

The sign-off mutant check left eight survivors on the first version of the runs. Each now fails
the run below.

================================================  ============  ===========================================
Mutant, at the ports                              Run           First failure
================================================  ============  ===========================================
Q input of byte switch 0 in cluster 1 never full  stalls        Wrong bytes on ``s1.byte0`` once that Q
                                                                input alone is full
``OP`` decoded without address bit 8              loader        ``OP`` reads 7 after the write to 0x10C
S receive buffer of byte switch 1 in cluster 3,   backpressure  Wrong bytes on ``s0.byte1``
write pointer
C output of cluster 0 popped while the gated      sleep         Wrong words on ``s0.word`` in the burst
clock stops                                                     sweep
ALU 0 of cluster 2, issue valid inverted          stalls        Wrong words on ``n0.word``
Credit counter of byte switch 0 in cluster 3,     backpressure  Wrong bytes on ``s1.byte0``
S output, starting at 6
S receive buffer of byte switch 2 in cluster 0,   backpressure  Wrong bytes on ``w0.byte2``
entry write
Instruction register of element 0, quad 3,        stalls        Wrong words on ``s1.word``
cluster 1, loading in stalled cycles
================================================  ============  ===========================================

A later draw left two survivors in the test-mode clock path. The first holds the input of the
inverter in the core clock's test mux at 0, so that in scan mode the core clock is ``clk`` OR
``scan_clk``. With ``clk`` held low that is ``scan_clk`` itself, which is why the ``scan_clock`` run
also runs ``clk`` and holds it high. The mutant now fails that run in its second part, where the
``LOAD_DMEM`` into cluster 2 never finishes and the watchdog ends the run.

The second holds ``scan_en`` at 0 in the test enable of cluster 0's root clock gate, so that in scan
shift the gated branch gets ``scan_clk`` only while ``pm_clk_en`` is 1. No check at the ports can
show it, and none is added. The mutant differs from the design only while ``scan_mode`` and
``scan_en`` are both 1, and the interface specification defines ``scan_en`` at 1 only as shifting
the chains, which are stitched in the layout and do not exist in the RTL. A run that held
``scan_en`` at 1 would judge behaviour that the RTL has and the netlist has not. The sign-off
simulations repeat every run on the scan-inserted netlist, where the same stimulus shifts every
register, so such a run cannot pass on both. The test enable is covered on the netlist instead.
The project's scan shift simulation of the cluster holds ``pm_clk_en`` at 0, so the chain segments
in the gated branch shift only when the test enable passes ``scan_clk``. The sign-off
configuration holds ``scan_en`` at 0 for the inserted scan logic, and the command can set aside a
mutant that shows only when a clock gate's test pin rises under such a hold. The cluster's draw sets
it aside by that rule. The tile's draw does not, so it counts there against the bar of 26 caught out
of 30, and it is the tile draw's only survivor.

A copy of the ``scan_clock`` run with ``scan_en`` at 1, kept outside the bench, shows why no run is
added. The design fails it and the mutant passes. In the RTL ``scan_en`` at 1 opens every clock gate
while each transfer still waits for the gate's enable register, so the DMAs of the clusters that
sleep between commands return wrong rows to ``STORE_DMEM`` and cluster 2 never sleeps again. That is not an error of the design, because the specification gives shift mode
no outcome but the chain contents, and a run that expected it would test the RTL rather than the
specification.

A draw after the link ends gained their activity gates left one more survivor at the tile, in
the reset of the link sender of cluster 2's loader relay. The mutant holds the relay's ``!rst_n``
at 0, but Yosys folds the double inversion wherever the sender's reset selects a value, so the
mutant reaches only the enable of the sender's activity gate and the reset value of its ready
register. The credit counter and ``valid`` still restart whenever the gate passes an edge during
reset. A copy of the RTL with the relay sender's reset tied off never restarts them, which is why
that copy failed the earlier check at 0.25 words a cycle while the sign-off command's mutant passed
at 1.000. The earlier check cut three broadcasts while their words streamed, so in the first cycle
of each reset the sender had ``valid`` high, a credit coming back and one credit left. Its gate
opened, and the counter restarted full, as in the design.

The mutant keeps a stale count only when a reset finds the sender idle with credits out, and that
happens while a sleeping cluster wakes for the first words of a command. The loads into sleeping
cluster 2 that the ``core_reset`` run now cuts at every cycle reach that state. A probe copy of the
mutant bench, kept outside the project, shows the sender across the resets around the header, from
the all-ones start that sign-off uses:

=================  =====================  ======================  =====================
Reset, cycles      Cycles from the        Credits after reset,    Loader rate after,
after read beat    header's valid         mutant and design       mutant and design
=================  =====================  ======================  =====================
3                  0                      4 and 4                 1.000 and 1.000
4                  1                      3 and 4                 0.711 and 1.000
5                  2                      2 and 4                 0.444 and 1.000
6                  3                      4 and 4                 1.000 and 1.000
=================  =====================  ======================  =====================

At 3 cycles the header's ``valid`` opens the gate in the reset's first cycle. At 4 and 5 cycles the
header waits in the sleeping cluster, the gate stays shut through the reset and the count stands,
and the timed broadcast after the reset fails. The count at 5 cycles starts from the 3 credits
that the reset before left. At 6 cycles the first data word stands at the head of the relay's
buffer in the reset's first cycle, which opens the gate and repairs the count, so each reset needs
a timed broadcast of its own. The mutant fails the run from all ones and from random starts. From
all zeros the gate never opens in the first reset, so the sender keeps a count of 0 and the run
stops on an APB poll of its first load. In the sign-off command's tile draw the mutant is now
caught by ``core_reset``, which leaves 29 of 30 caught and 20 of 20 in control logic, with the
test enable of cluster 0's root clock gate as the only survivor.

On the RTL of 0f8b091 the sign-off command's tile draw (``tile-fixes``) catches 28 of 30, with one
more proved equivalent, and 20 of 20 in control logic. Beside the root clock gate's test enable,
it leaves ``execute`` stuck at 1 in ``execute && data_pointer`` (``rtl/cluster/dpc_quad.sv``), in
the logic of an element's pointer in quad 1 of cluster 0. No bench part shows that mutant yet; it
is a listed miss, and its test is still to be written.

A later draw at the cluster level left eight more survivors. Six now fail the ``isa`` run, in
its directed part.

================================================  ============  ===========================================
Mutant, at the ports                              Run           Check
================================================  ============  ===========================================
``NAR8`` round mask for shifts 1 to 15, either    isa           Words on ``n0.word``
ALU
``NAR8`` saturation compare at -128 and 127       isa           Words on ``n0.word``
``NAR8`` rounding carry into bit 11               isa           Words on ``n0.word``
16-bit add and subtract, carry between the        isa           Words on ``n0.word``
bytes of a lane, either ALU
Random register changed by a route write          isa           Second pass words on ``n0.word``
``HALT`` that leaves quad 0 out                   isa           Status word from ``RSTAT``, echo on
                                                                ``s1.byte0``
================================================  ============  ===========================================

The other two are out of reach of the tile's ports and now fail runs of the cluster testbench,
which sign-off lists as an extra bench of the cluster.

================================================  ==============  =========================================
Mutant, at the ports                              Run             Check
================================================  ==============  =========================================
Configuration index of the DMA loaded in every    cluster_loader  Error responses on ``ld`` for
cycle, not only from a header                                     ``WCFG`` with a pause before the value
Enable register of the root clock gate held at 1  cluster_clock   Bytes on ``s.byte0`` on edges that
                                                                  the gated registers miss
================================================  ==============  =========================================

The DMA reads the index in the cycle that takes a configuration value, and the mutant's index
differs only if the cycle before it found the loader port empty. The tile's loader sends the header
and the value of a ``WCFG`` in consecutive cycles, so only a bench that drives the loader port can
pause between them. The enable register held at 1 keeps the gated domain clocked and every transfer
allowed while the cluster sleeps. A cluster sleeps at the tile only when nothing remains for its
gated domain, so there the mutant changes the power alone. Driven directly, ``pm_clk_en`` stops a
cluster whose quad is sending, and the mutant's bytes keep leaving.

Sign-off counts an extra bench for the mutant bar but not at a release. The tile testbench alone
catches 96.7% of the cluster's general draw and 95% of its control draw, above both bars.

The C output mutant was expected to be out of reach, because the clock is never stopped while a
quad executes. The specification allows it, though. The controller decides from the registered
``pm_sleep_req`` and ``pm_idle``, and an evaluation restarts without waiting for the gate, so a word
that arrives in the cycle of that decision finds the quads executing while the gated clock misses
its edge. The burst sweep of the ``sleep`` run reaches that cycle.

Decisions
---------

Where the interface specification leaves a point open, the model and the runs take the reading
below. Runs avoid the cases that the table marks as avoided.

=================================================  =====================================================
Point                                              Reading
=================================================  =====================================================
Rounding sum ``x + R`` beyond 32 bits (``NAR16``)  Not defined, avoided by the generator
or 16 bits (``NAR8``)
Register file after reset                          0, like every other ``clk`` register
Quad status of a halted quad                       Halted bit set, done bit clear
Route change with entries waiting on an            Not relied on, except one word that waits in
unrouted input                                     ``mesh_w0`` after the core reset and must leave
                                                   on the new route
``STORE_DMEM`` from a running quad                 The zero words are written to memory
``rst_n`` release timing                           Clusters run from the fifth ``clk`` edge after
                                                   ``rst_n`` rises
Functional clock pins while ``scan_mode`` is 1     No effect, whether held low, running or held
                                                   high
``scan_en`` at 1 in the RTL                        Not defined at the ports, so no run drives it
=================================================  =====================================================

Memory models
-------------

The kit's ``fakeram`` models OR a write into the old word. The loader rewrites its staging halves
on every descriptor and programs rewrite data rows, so the testbench uses its own models of
``fakeram_256x64`` and ``fakeram_256x128`` with plain writes
(``tb/cells/sram_256x64_model.v`` and ``tb/cells/sram_256x128_model.v``). The sign-off
simulations correct the kit's models themselves, so those two files must not be listed for them.
The other files in ``tb/cells/`` model the clock gate, inverter and AND-OR cells that the
wrappers use.
