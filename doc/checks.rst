Project checks
==============

The sign-off command judges each level of the tile on its own. The targets that span both levels,
and the few that the command does not measure at all, are held by eight scripts of the project's own
under ``scripts/``. Each one reads the build of both levels, prints what it read and ran and the
figures it found, and ends with PASS or FAIL. It exits with 1 on a missed target and also on a
missing input, so a check never passes on a build that does not exist yet.

Running the checks
------------------

Run all eight from the repository root::

    make checks

Each check has its own target as well (``make check-scan-shift`` and so on). Logs are kept in
``build/checks/logs/`` and the run closes with a line such as ``4 passed, 2 failed``. Every tool run
uses at most four threads.

=====================  ====================  ==============================================================
Target                 Script                Passes when
=====================  ====================  ==============================================================
``check-xprop``        ``xprop_sim``         No control output of ``dpc_tile`` is unknown after 16 cycles
                                             of reset
``check-layout``       ``layout_targets``    The cluster is square at 54 +- 2% utilization, no plain strip
                                             of the tile is wider than 12 um, hold buffers take under 10%
                                             of the cell area, SLVT cells are at most 28% of the cells, and
                                             each level has four chains within one flop of each other
``check-scan-shift``   ``scan_shift_sim``    Every chain of both levels shifts a pattern through in exactly
                                             its length, and the chains are balanced as above
``check-clock``        ``clock_report``      Cluster insertion at most 295 ps with 70 ps of skew, top
                                             insertion at most 300 ps to the cluster pins matched within
                                             30 ps, tile insertion at most 595 ps with 100 ps of skew
``check-flat-timing``  ``flat_timing``       Setup and hold slack of the flat tile are not negative at SS
                                             and FF in both modes, nor is the hop between abutted tiles
``check-edge-hop``     ``edge_hop``          Two abutted tiles give every hop net the same setup and hold
                                             slack within 5 ps with the tile's timing abstract as flat, at
                                             SS and FF, and the flat slack is not negative
``check-idle-power``   ``idle_power_ratio``  Idle standard-cell power is at most 15% of full load at SS
``check-mesh-ports``   ``mesh_ports``        Every tile port without a port buffer lies on exactly one
                                             cluster pin, with no wire, and the cluster has a buffer or
                                             inverter behind that pin
=====================  ====================  ==============================================================

The checks are written for the routed build: ``build/LEVEL/final.odb`` and ``final.v`` from the
flow, and the parasitics ``build/signoff/LEVEL/parasitics/CORNER.spef`` that a sign-off run leaves.
The flow's own ``build/LEVEL/final.spef`` stands in for the latter until sign-off has run. Until
the final build exists, the scripts fall back on the latest database (``place.odb`` today) and say
so. The placed
netlist is written to ``build/checks/LEVEL/place.v`` with parasitics estimated from placement, and
flat timing and power then run with ideal clocks. Figures from such a run are estimates, and the
missing input is reported as a miss.

Scan shift simulation
---------------------

``scan_shift_sim`` traces every chain of a level's netlist from ``scan_in[i]`` through the SI pins,
buffers, inverters and lockup latches to ``scan_out[i]``. At the tile it follows chain ``i`` of the
top into the clusters and checks the order that the interface specification gives: clusters 0, 1,
2 and 3 first, then the top's own flops. Every scan flop must lie on a chain.

The balance rule is applied to each level's own flops. The four chains of a cluster, and the four
segments of the top, must be within one flop of each other. A whole tile chain also passes through
four cluster chains, so two tile chains may differ by up to five flops.

Where the flow has written ``build/LEVEL/scan_chains.json``, the traced chains must agree with it
flop for flop, including whether each flop inverts. The script reads this form:

============  ==========================================================================
Key           Content
============  ==========================================================================
``chains``    One entry per chain, in the order of the scan inputs
``flops``     The chain's flops in shift order, each with ``name`` (instance name) and
              ``inverts`` (true when the flop's output is the complement of its SI)
============  ==========================================================================

The simulation holds ``scan_mode`` and ``scan_en`` at 1 and runs the shift clock at 100 MHz. Each
scan input receives one walking one, then alternating bits for two cycles longer than the chain,
then ``1100``. Every bit must appear at ``scan_out`` after exactly the chain's length in cycles,
inverted when the chain inverts an odd number of times. Verilator runs it by default (about two
minutes for a cluster and five for the tile). ``--simulator icarus`` keeps four states and takes
about five minutes for a cluster.

The cell models are written into the build folder from the functions in the kit's Liberty, because
Icarus 13 refuses the kit's behavioural sequential models (``ifnone`` on an edge path). The fakeram
model reads one cycle after the address and writes the word as given. The kit's own model ORs new
data into the old word.

Four-state reset simulation
---------------------------

``xprop_sim`` simulates the RTL of ``dpc_tile`` in Icarus with every register starting at X. Icarus
13 cannot elaborate some of the RTL's variable part-selects, so Yosys first elaborates ``rtl/`` with
``read_slang`` and ``proc`` and writes it out as Verilog, keeping the hierarchy.

The clocks run at their own periods. ``rst_n`` is held for 16 cycles of ``clk`` and ``presetn`` for
16 cycles of ``pclk``. Every valid, credit, ready, ``apb_psel``, ``apb_penable`` and test input is
held at 0, and every other input takes a new known value each cycle. The control outputs are every
valid, credit, ready and last, ``irq``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` (42 ports).
Each one is sampled on every falling edge of ``clk`` from the 16th cycle of its own domain's reset
until 100 ns after ``presetn`` is released, and a single unknown bit fails the check.

Layout targets
--------------

``layout_targets`` reads the latest placed or final database of each level.

* Utilization is cells, taps and macros over the core. The partition is sized at floorplan, so the
  cluster is judged there, and the figure at the measured stage is printed beside it.
* A plain strip is measured as the side of the largest square in the tile's core that holds no logic
  cell and no macro. Fill, decap and tap cells do not count. A 12 um channel between two clusters
  gives exactly 12 um.
* Hold buffers are the cells that repair names ``holdN``, together with every delay cell (``HB*``)
  that is new since ``place.odb``, because the flow repairs hold after the clock tree and after
  global routing. Their area is taken over the area of all logic cells, without taps and fill. A
  database from before hold repair gives nothing to measure and fails.
* The SLVT share counts cells of the ``_SL`` flavour over all logic cells, at each level and over
  the whole tile (four clusters and the top).
* The scan chains are traced from the database as in the scan simulation, and every scan flop must
  lie on one. At the tile a chain passes each cluster from ``scan_in[i]`` to ``scan_out[i]``, and
  the cluster's share is counted from its chain description or its netlist (``--cluster``). A
  chain that enters or leaves a cluster on another chain's pin, ends on a cluster pin, or skips a
  cluster is a miss. Whole chains may differ by one flop for each level that they cross, and the
  top's own segments by one.

Clock report
------------

``clock_report`` reads each level's database with its functional constraints and propagated
clocks, at SS and FF. Parasitics come from the sign-off SPEF when the database is final, or from
extraction with the kit's rules, or from placement before routing. It prints the late rising
arrival of ``clk`` at each cluster clock pin and each memory clock pin, and the earliest and latest
arrival in each register group (a quad, a byte switch, the word switch, a top unit).

The cluster is judged from its own clock pin and the top at the four cluster pins. The cluster's
constraints are read without their input driving cells, so that its pin is driven as the tile's
trunk drives it: the tile's arrival at the pin already counts that buffer, and with the BUFx4 of
the constraints the cluster's registers came 36 ps later at SS (``cluster-clean``). The tile-wide
figures add each cluster's arrivals to the arrival at its pin. The top's own registers and memories
count in the tile-wide figures only, since the plan centres them on the clusters' registers. Skew
is the spread of the late arrivals, so the 5% derates do not enter it.

Flat timing
-----------

``flat_timing`` links ``build/dpc_tile/final.v`` over ``build/dpc_cluster/final.v`` in ``sta``, reads
the top's SPEF and then the cluster's once for each copy (``read_spef -path``), and reads the
tile's constraints for each mode. The constraints are read after the parasitics, because they place
the port budgets at the mean clock arrival. Setup and hold are reported at SS and FF in ``func`` and
``shift``, with the worst paths in ``build/checks/flat/MODE.CORNER/``.

The hop between two abutted tiles is checked as a path budget. Both tiles receive the same clock
edge at their ``clk`` pins. For each group of mesh outputs the script takes the latest arrival at
the pin, and for each group of inputs on the opposite edge the required time at the pin (slack plus
arrival). The hop slack is the difference. Hold is taken the same way from the earliest arrival.
The port budgets of the constraints cancel out of both figures.

Edge hop
--------

``edge_hop`` compares the tile's timing abstract with flat timing where two tiles abut. It writes a
top with two copies of ``dpc_tile`` that share ``clk``, ``scan_mode`` and ``scan_en``, once joined at
the east edge (``u_west`` and ``u_east``) and once at the north edge (``u_south`` and ``u_north``).
Every mesh port of the one edge meets its partner on the other, ``mesh_e0_word_o_data`` on
``mesh_w0_word_i_data`` and ``mesh_e0_word_i_credit`` on ``mesh_w0_word_o_credit`` for example, so
both directions of each edge are timed, with 148 hop nets in each. The tops, their hop nets and
their constraints are written to ``build/checks/edge_hop/``.

Each case is timed in ``sta`` at SS and FF in two views:

========  ======================================  ==========================  ===========================
View      Tile                                    Clusters                    Parasitics
========  ======================================  ==========================  ===========================
Abstract  ``build/dpc_tile/dpc_tile.CORNER.lib``  Inside the abstract         None between the tiles,
                                                                              since the pins abut
Flat      ``build/dpc_tile/final.v``              ``dpc_cluster.CORNER.lib``  The tile's SPEF for each
                                                                              copy, port nets joined
========  ======================================  ==========================  ===========================

The abstract is written with ``flow/abstract.tcl``, as ``make handoff`` writes it, when it is missing
or older than the routed tile, its SPEF, the cluster's view or the tile's constraints. The SPEF is
sign-off's at each corner where it exists and the flow's ``final.spef`` otherwise. Both views read
the clock, the uncertainty, the derates and the test-mode case analysis of
``constraints/dpc_tile.func.sdc``, so both carry the 5% OCV.

With ``read_spef -path`` alone for each copy, the timer leaves out the wires of the nets that
cross between the tiles. On ``mesh_n0_word_o_data[3]`` the driving port buffer then sees 0.52 fF
and no wire delay, against 1.35 fF and 0.45 ps with both tiles' wires, and every port left open at
the top draws a warning. The script therefore reads each copy's SPEF without its port nets, and
writes the port nets of both copies as one net under the top's name, with the two port nodes made
one node where the pins abut (``edge_hop_CASE.CORNER.spef``). The west and east mesh nets have no
wire in the tile's SPEF, so they are timed on pin capacitance in both views.

The figures are taken at the first pin inside the capturing tile on every hop net. A net misses
when its setup or hold slack differs by more than 5 ps between the views, when its flat slack is
negative, or when either view leaves it untimed. The arrival is counted from the clock edge at the
shared ``clk`` pin, so it holds the launching tile's clock tree, the cluster's clock-to-output arc
and the wire. Note that the registers at both ends sit inside the cluster's Liberty view in both
views, so the check compares the tile's abstract only, not the cluster's.

Results on the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run read the routed tile of ``tile-scan-route`` with the views of ``cluster-strap``
(``THREADS=2 make check-edge-hop`` over commit e5e977f, 85 s). Sign-off's parasitics of that tile
were not at hand, so the flow's ``final.spef`` served at both corners. Slack is the worst over the
148 nets, and the difference is the largest on one net, abstract less flat, in ps:

=========  =====  ======  ==========  ==============  ==========
Hop        Check  Corner  Flat slack  Abstract slack  Difference
=========  =====  ======  ==========  ==============  ==========
E to W     Setup  SS      442.1       451.3           +9.8
W to E     Setup  SS      474.7       484.6           +9.9
N to S     Setup  SS      427.9       434.9           +7.7
S to N     Setup  SS      387.5       393.8           +7.1
E to W     Hold   SS      233.8       251.3           +19.0
W to E     Hold   SS      189.2       208.8           +19.5
N to S     Hold   SS      271.4       297.8           +26.6
S to N     Hold   SS      271.5       295.2           +24.1
E to W     Setup  FF      757.3       763.9           +6.6
W to E     Setup  FF      730.9       737.5           +6.6
N to S     Setup  FF      728.1       732.5           +4.9
S to N     Setup  FF      720.7       725.4           +5.2
E to W     Hold   FF      103.0       113.9           +12.6
W to E     Hold   FF      63.6        76.6            +13.0
N to S     Hold   FF      143.0       159.2           +16.3
S to N     Hold   FF      123.3       137.1           +14.4
=========  =====  ======  ==========  ==============  ==========

Every hop meets setup and hold flat, and the abstract is optimistic on every net. Fifteen of the
sixteen figures miss the 5 ps agreement, and only N to S setup at FF meets it.

On the west and east edges the launching side agrees exactly (the late arrivals match to 0.1 ps),
and the setup difference lies wholly in the capturing tile. The abstract's setup and hold arcs are
scalar and contain the capturing tile's clock insertion from its ``clk`` pin to the cluster pin
(about 196 ps at SS). A derate never reaches a check arc, while flat timing takes 5% off that
insertion for setup and adds 5% for hold, which is the 9.2 to 9.9 ps at SS and 6.3 to 6.6 ps at
FF. Hold loses more, because the abstract has one clock-to-output arc for each output, taken from
the late path. The early analysis applies the early derate to that delay, so the early arrivals
are 7 to 10 ps late at SS on the west and east edges and 16 to 19 ps late on the north and south
edges.

On the north and south edges the abstract's clock-to-output arc is 8 to 9 ps later than flat at SS
and 4 to 5 ps later at FF, which takes back part of the setup difference. These outputs leave
through a port buffer and a 12 um wire and see about 1.2 fF from the neighbour, below the first
index of the abstract's load table (2.88 fF). The cause of this difference was not isolated.

Idle power ratio
----------------

``idle_power_ratio`` builds the tile testbench over both netlists in Verilator (about 13 minutes,
and reused while the netlists stay the same). It runs ``+test=idle`` and ``+test=workload`` once
to read their ``FIGURE`` lines for the measurement windows, and again to dump each window as a
VCD. The VCDs are reused while they are newer than the testbench. In ``sta`` both windows are read
in turn and ``report_power`` is taken for each. Standard-cell power is the sum of the sequential,
combinational and clock groups, without the macros. The ratio is judged at SS, the corner of the
targets, and printed at TT for reference.

A level that has no placed database yet is read from ``build/LEVEL/synth.v``, without parasitics.
Clocks are propagated only when both levels have a clock tree, and are ideal otherwise. Either
fallback is reported as a miss. In a level without a clock tree, each clock gate and clock mux
drives its whole domain unbuffered, and ``sta`` limits a net's activity to one transition per slew
(14 ns of slew on the synthesized tile's core clock counted it at a fifteenth of its rate). The
outputs of those cells are therefore given a slew of 50 ps (``set_assigned_transition``). The
kit's clock pin power changes by under 10% between 5 and 80 ps, so the exact value matters little.

Idle power by unit
~~~~~~~~~~~~~~~~~~

Beside the ratio, the script splits each window's standard-cell power by group and by unit, so
that you can see what an idle tile still clocks. For every leaf cell ``sta::instance_power`` gives
the internal, switching and leakage power, written to ``build/checks/power/CORNER/WINDOW.cells``.
Every register is then reported again with the activity of its data and output pins set to 0
(``sta::set_power_pin_activity``), which leaves the internal power of its clock pin
(``WINDOW.clock_pins``). Each pin keeps its duty from the VCD, because the kit gives a flop's clock
pin power by the state of ``D`` and ``QN``. Scan lockup latches are left out of this pass and count
whole as registers. The groups are made from these figures:

==================  ============================================================================
Group               Contains
==================  ============================================================================
Clock network       Dynamic power of the cells on the clock network (clock gates, clock muxes,
                    the tree's buffers and inverters) and of every register's clock pin
Registers           The rest of each register's dynamic power, with the nets that it drives
Combinational       Dynamic power of every other standard cell
Leakage             Leakage of every standard cell
==================  ============================================================================

Note that ``report_power`` puts a register's clock pin in its sequential group, so the clock
network here is larger than the report's clock group by exactly that share.

The clock network is traced through the netlist from the clock ports, through every logic cell and
the clock pin of every clock gate, up to the register clock pins. In a cluster, the cells behind the
root gate (``u_clock.u_root_gate``) form the gated branch, and the others, the root gate included,
form the free-running branch. A register belongs to the unit whose instance name it carries.
Synthesis flattens each level and numbers most logic cells, so a logic cell takes the unit that most
of the cells that it drives belong to, counting the nearest registers first. A cell that drives
only ports or macros takes the unit of its drivers. The rows are these, with the cluster rows
summed over the four clusters:

===========================  =====================================================================
Row                          Cells
===========================  =====================================================================
Top clock tree               Clock gates and clock buffers of the top, outside the clock root
AXI stations                 ``u_aw_station``, ``u_w_station``, ``u_b_station``, ``u_ar_station``,
                             ``u_r_station``
AXI manager                  ``u_axi_manager``
Loader                       ``u_loader``
Staging buffer logic         ``u_staging_buffer`` without its SRAMs
Sleep controller             ``u_sleep_ctrl``
APB registers                ``u_apb_regs``, in both clock domains
Clock root                   ``u_clock_root``
Top others                   Reset synchronizers and the top's own glue
Free-running clock branch    Clock cells of a cluster that are not behind the root gate
Gated clock branch           Clock cells behind the root gate
Word switch                  ``u_word_switch``
Byte-switch link ends        ``u_rx`` and ``u_tx`` of every byte switch
Loader port                  ``u_dma.u_ld_rx`` and ``u_dma.u_ld_tx``
Gated logic                  Every other register on the gated branch, and its logic
Other ungated logic          The ``pm_`` handshake, the root gate's enable, the reset stage and
                             the stall copies
===========================  =====================================================================

The table is printed with the clock pins of each row (register and clock-gate clock pins) and the
workload's total beside it, and kept in ``build/checks/power/CORNER/breakdown.txt``. The script then
names the three rows outside the gated branch with the most idle dynamic power, which is what
clock gating can still remove. The breakdown is not judged. The script stops when the cells add up
to more than 1% away from the total of ``report_power``, or when a reported cell is not found in the
netlists.

Idle power by unit, before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlists were not at hand for the breakdown, so it was taken on the cluster's clock tree
database (``cts.odb`` of the flow at f15189d, written out by ``place_views.tcl`` with parasitics
estimated from placement) and the tile's synthesized netlist (``synth.v`` at f15189d, no
parasitics and no clock tree of its own). The command was ``THREADS=3 scripts/idle_power_ratio
--corners SS`` at commit f7c8f7e. It gave 10.62 mW idle against 57.00 mW under the workload, or
18.6% at SS, which is near the 18.8% of the routed build. Figures are in mW at SS, the cluster rows
add up the four clusters, and "ungated" counts the register clock pins with no clock gate between
them and the clock port.

=========================  =====  =========  =====  =======  ======  =====  =======  ========
Row                        Clock  Registers  Logic  Leakage  Total   Pins   Ungated  Workload
=========================  =====  =========  =====  =======  ======  =====  =======  ========
Top clock tree             0.049  0.000      0.000  0.000    0.049   43     0        0.049
AXI stations               0.407  0.000      0.000  0.033    0.440   577    230      0.441
AXI manager                0.080  0.000      0.000  0.014    0.094   176    88       0.093
Loader                     0.115  0.000      0.000  0.061    0.176   1588   126      0.177
Staging buffer logic       0.005  0.000      0.000  0.019    0.025   280    6        0.023
Sleep controller           0.004  0.000      0.000  0.000    0.004   4      4        0.004
APB registers              0.143  0.000      0.000  0.013    0.156   313    194      0.156
Clock root                 0.156  0.000      0.000  0.000    0.156   0      0        0.156
Top others                 0.005  0.000      0.000  0.000    0.005   7      7        0.005
Free-running clock branch  4.085  0.000      0.000  0.048    4.133   600    0        4.434
Gated clock branch         0.000  0.000      0.000  0.119    0.119   1364   0        9.471
Word switch                0.460  0.244      0.967  0.291    1.963   4088   376      5.458
Byte-switch link ends      0.846  0.000      0.000  0.327    1.174   3456   896      1.980
Loader port                0.053  0.000      0.000  0.069    0.122   696    56       0.134
Gated logic                0.000  0.000      0.000  1.926    1.926   17412  0        34.324
Other ungated logic        0.048  0.012      0.000  0.010    0.071   64     64       0.087
Standard cells             6.455  0.257      0.968  2.931    10.610  30668  2047     56.992
=========================  =====  =========  =====  =======  ======  =====  =======  ========

The clock network takes 61% of the idle power, and the free-running branch of the clusters alone
39%. Each cluster drives its 150 free-running clock gates (``ICGx4``, split by the flow), its 348
ungated registers and the root gate through 144 large buffers (121 ``BUFx8`` and 23 ``BUFx12f``),
which cost about 1 mW per cluster whether or not anything moves. The gated branch and the gated
logic cost only their leakage when asleep. The largest idle consumers that clock gating can still
reach are these:

* The free-running branch of the clusters (4.09 mW). Its cost comes from the number of sinks on
  the ungated branch, 600 clock-gate pins and 1,392 register clock pins over the four clusters, so
  fewer and larger enable gates on that branch shrink it.
* The byte-switch link ends (0.85 mW of clock). 896 of their 3,456 clock pins take the clock with
  no gate, while the links carry nothing in the idle run.
* The word switch (0.46 mW of clock, 1.96 mW in all). 376 of its 4,088 clock pins are ungated.
  Most of its logic power (0.97 mW) carries the mesh traffic and stays.

The top's own ungated registers come next, with the AXI stations (230 ungated of 577) at 0.41 mW.
The top has no clock tree yet, so its clock network here is only its clock gates and clock muxes,
and the top's tree and padding, hold buffers and routed wires are not measured. Its clock gates and
muxes were given a 50 ps slew as described above.

Mesh ports
----------

At the west and east edges each mesh pin of the tile lies on its cluster's pin, with no wire and no
cell between them (the plan, section Tile). Sign-off sees the cluster as a macro, so its electrical
check lists these 592 ports as having no port buffer, and its parasitics check lists their nets as
having no parasitics. ``mesh_ports`` stands in for both items. It shows that the cluster's own port
buffer serves each of these tile ports and that the abutment alone joins the two pins.

The script reads ``build/dpc_tile/final.v``, ``build/dpc_cluster/final.v``,
``build/dpc_tile/final.odb``, the cluster's LEF ``build/dpc_cluster/dpc_cluster.lef`` and the tile's
constraints of both modes. It first sorts every bit of every tile port by what the port's net
reaches at the tile level:

================  ===============================================================================
Class             Net at the tile
================  ===============================================================================
Port buffer       Exactly one other pin, the input of a buffer or inverter for an input port or
                  its output for an output port
Tied off          Tie cells or a constant only
Unused            Nothing at all, on an input port
Clock source      A port that ``create_clock`` names in either mode, when it reaches no cluster pin
Held              A port that ``set_case_analysis`` holds in every mode
Joined            At least one cluster pin
================  ===============================================================================

Any other port is a miss, and so is an output that reaches nothing. Clock sources and held ports
are printed as notes with what they reach, since they have no port buffer either. A buffer or
inverter is recognised by its function in the kit's Liberty, so the ``HB*`` delay cells count as
buffers. A connected cell that is neither a kit cell, a fakeram nor ``dpc_cluster`` stops the check.

Each joined port must then meet all of these rules:

* The tile net holds the port and one cluster pin and nothing else, and the two directions agree.
* In the cluster's netlist, the net of an input pin reaches exactly one cell pin, the input of a
  buffer or inverter. The net of an output pin is driven by one buffer or inverter and has no other
  load and no other port. The cluster's flow buffers every port (``buffer_ports`` at placement),
  which leaves nothing else on these nets, so logic that reads its own output port is a miss.
* In the routed database the net has no wire or special wire, the database joins the port to the
  same cluster pin, and the tile's pin shape overlaps the cluster pin on the same layer with a
  positive area. The cluster pin is taken from the LEF and placed through the instance's transform.

The abstract of ``dpc_cluster`` inside the database is also compared pin by pin with the LEF,
because the tile may have been laid out with an earlier abstract. The result is printed for each
side and cluster (``west u_cluster0`` and so on) with the smallest overlap, and at most 20 failing
ports of each group are named. ``--tile``, ``--cluster``, ``--database`` (an ``.odb``, or a ``.def``
that is read with the kit's LEF and ``--lef``), ``--lef`` and ``--sdc`` (once for each mode) replace
the defaults.

The last run took 4 s with two threads on the routed tile of ``tile-scan-route`` and the netlist and
LEF of ``cluster-strap``. Every group passed:

===================  =====  ======  =======================
Group                Ports  Passed  Smallest overlap (um)
===================  =====  ======  =======================
``west u_cluster0``  148    148     0.192 x 0.024
``west u_cluster2``  148    148     0.192 x 0.024
``east u_cluster1``  148    148     0.156 x 0.024
``east u_cluster3``  148    148     0.156 x 0.024
===================  =====  ======  =======================

The east clusters stand 0.036 um short of the east edge, on their pins' track grid, which shortens
their overlap. Behind the 592 cluster pins stand 288 ``BUFx2_ASAP7_75t_R``, 302
``BUFx4_ASAP7_75t_L`` and 2 ``BUFx16f_ASAP7_75t_R``. Of the other 1,131 port bits, 1,041 have a
port buffer, 74 AXI outputs with fixed values are tied off, and 13 inputs are unused
(``apb_penable``, ``apb_paddr[1:0]``, ``m_axi_bid``, ``m_axi_rid``, ``m_axi_bresp[0]`` and
``m_axi_rresp[0]``). ``clk`` and ``pclk`` go straight to the clock root's muxes (``AO22x2``), and
``scan_mode`` reaches the two muxes, their inverters, one ``AND2`` and the four clusters with no
port buffer. The notes name all three.

Bad inputs
----------

``make check-cases`` runs each script on a small input under ``tests/cases/`` that it must reject,
and ends with ``11 bad inputs rejected, 0 accepted``.

====================  ==========================================================================
Input                 Expected misses
====================  ==========================================================================
``scan_shift``        Chains of 2, 2, 3 and 4 flops, one flop on a stopped clock, and a chain
                      description with two flops swapped and one wrong inversion
``xprop``             A valid output from a register without a reset
``layout``            A 60 um block with a 24.7 um empty square, 35% hold cells, 40% SLVT and 20%
                      utilization, run as tile and as cluster
``layout`` (scan)     A tile whose chain 1 skips cluster 2, on a stand-in cluster whose chains 2
                      and 3 leave on each other's outputs
``clock``             A chain of 16 buffers ahead of three of four registers (500 ps at SS)
``flat_timing``       A 150 ps clock and an east output four inverters behind its register
``edge_hop``          A tile model that claims 20 ps from clock to the east output, where its
                      netlist takes about 150 ps at SS
``power``             Two power reports whose standard cells give 15.1%
``mesh_ports``        Two clusters and nine mesh ports: a cluster input into a register, a cluster
                      output driven by a register, another read by the cluster's own logic, a tile
                      net that also feeds a gate, a wired net, a pin 0.5 um off its cluster pin,
                      and an interrupt output driven by a register with no port buffer
``block_views``       Tile settings that read the cluster's Liberty at a fourth corner, which no
                      make rule builds before the tile's stages
====================  ==========================================================================

Last results
------------

The last runs read the routed cluster of ``cluster-fixes`` and the routed tile of ``tile-fixes``
after its two ECO rounds (426d353): ``final.odb``, their netlists and sign-off's parasitics of each
level, each check run on its own with the scripts as at 527cf6a. The cluster's routing, DRC and LVS
pass in sign-off; the tile's DRC and LVS pass, and its routing fails on one router marker. The
four-state reset simulation runs in CI and passed in the CI dry run named in the README.

======================  ===================================================================  ======
Check                   Figure                                                               Result
======================  ===================================================================  ======
Cluster utilization     53.9% at floorplan, 58.9% routed, 161.46 um square                   Pass
Plain strips            35.96 um square with no logic cell at (161.46, 322.33) um, in the    Miss
                        spine above staging memory 1
Hold buffers            Cluster 10.28% of its logic area, the top's own 13.35%               Miss
SLVT share              0.4% of the cluster's cells, 8.2% of the top's, 1.2% of the tile's   Pass
Cluster scan chains     1607, 1606, 1606 and 1606 flops, each shifting in exactly its        Pass
                        length, in agreement with the flow's description
Tile scan chains        7400, 7396, 7396 and 7396 flops, the clusters' chains and then the   Pass
                        top's, each shifting in exactly its length through both routed
                        netlists
Clock tree              Cluster 260.5 ps, skew 67.8 ps at SS. Cluster pins at 257.0 ps,      Pass
                        matched within 20.1 ps. Tile 517.5 ps, skew 90.3 ps at SS and
                        74.7 ps at FF
Flat timing             Setup -3.9 ps at SS and met at FF; hold met at SS and FF in both     Miss
                        modes (+3.9 ps at FF)
Edge hop (flat)         Setup at least +308.3 ps (N to S, SS), hold at least +53.5 ps (W to  Pass
                        E, FF)
Abstract at the hop     Up to 11.6 ps of setup and 28.4 ps of hold at SS off flat            Miss
Mesh ports              592 of 592 on one buffered cluster pin, no wire; every other port    Pass
                        buffered, tied, unused, a clock source or held
Idle ratio              16.1% at SS (8.41 of 52.10 mW), 13.2% at TT, at the specified load   Miss
======================  ===================================================================  ======

The flat setup miss runs from the input ``m_axi_arready`` into ``u_ar_station.out_data[24]``,
which sign-off meets by 15.5 ps: flat, the mean clock arrival that the port budgets count from
takes in the clusters' registers, and the path is launched at 481.5 ps at SS, the clock arrival of
a cluster register, later than the mean that sign-off reads with the cluster's timing view. On
``tile-activity``, on the RTL before 0f8b091, flat timing missed setup by 10.3 ps at SS and hold by
17.9 ps at FF, and the tile's skew was 161.5 ps at SS.

Idle power by unit, on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``tile-activity`` and ``cluster-activity``, ``THREADS=3 scripts/idle_power_ratio`` on the two
final netlists with sign-off's parasitics (22 min, most of it the testbench's build) gave 6.955 mW idle against 52.200 mW under the workload
at SS, or 13.3%, and 9.8% at TT. The idle run then drove four through streams, so each word switch
forwarded 0.5 words a cycle, half the load of the idle target. The run now drives one word a cycle
through every word switch. At that load the final netlists of ``tile-fixes`` and
``cluster-fixes`` with sign-off's parasitics read 8.41 mW idle against 52.10 mW, 16.1% at SS (13.2%
at TT), a miss of the 15% limit; the word switches draw 3.20 mW of it against 1.68 mW below
(``runs/rtl_fixes.rst``). Figures are in mW at SS, at half the load, with the
same rows as above:

=========================  =====  =========  =====  =======  =====  =====  =======  ========
Row                        Clock  Registers  Logic  Leakage  Total  Pins   Ungated  Workload
=========================  =====  =========  =====  =======  =====  =====  =======  ========
Top clock tree             0.823  0.000      0.000  0.584    1.407  82     0        1.407
AXI stations               0.000  0.000      0.000  0.117    0.117  577    0        0.121
AXI manager                0.000  0.000      0.000  0.016    0.016  174    0        0.016
Loader                     0.000  0.000      0.000  0.092    0.092  1718   0        0.095
Staging buffer logic       0.000  0.000      0.000  0.036    0.036  409    0        0.034
Sleep controller           0.004  0.000      0.000  0.000    0.004  4      4        0.004
APB registers              0.006  0.000      0.000  0.024    0.030  313    44       0.032
Clock root                 0.002  0.000      0.000  0.000    0.002  0      0        0.002
Top others                 0.005  0.001      0.024  0.048    0.077  707    8        0.366
Free-running clock branch  2.379  0.000      0.000  0.043    2.422  792    0        2.785
Gated clock branch         0.000  0.000      0.000  0.116    0.116  1364   0        9.329
Word switch                0.209  0.232      1.147  0.090    1.678  4088   0        5.514
Byte-switch link ends      0.000  0.000      0.001  0.165    0.166  3456   0        0.904
Loader port                0.000  0.000      0.000  0.028    0.028  696    0        0.070
Gated logic                0.000  0.000      0.000  0.691    0.691  17412  0        31.431
Other ungated logic        0.049  0.009      0.000  0.008    0.066  64     64       0.098
Standard cells             3.476  0.243      1.172  2.058    6.950  31856  120      52.207
=========================  =====  =========  =====  =======  =====  =====  =======  ========

Against the breakdown before routing, the top's stations, manager, loader and staging logic now sit
behind the loader's clock gate and cost only leakage, the link ends and the word switch's buffers
have activity gates, and the free-running branch fell from 4.09 to 2.38 mW of clock. The top's
routed clock tree (1.41 mW with its leakage) and the free-running branch (2.42 mW) are 55% of the
idle power left.
