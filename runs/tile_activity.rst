Tile on the cluster with activity gates
=======================================

Run ``tile-activity`` laid the tile out again from synthesis with ``make`` on
the views of ``cluster-activity`` (``runs/cluster_activity.rst``): the link ends
of the top's loader relays and loader ports now have activity gates too, since
they share ``dpc_link_rx`` and ``dpc_link_tx`` with the clusters. The
floorplan, power grid and clock tree scripts are those of ``tile-rebuild``.

Build
-----

Synthesis to global routing took 12 min on eight threads. Global routing
ended with setup met and hold at -17.5 ps in the flow's report (-14.0 ps on
tile-rebuild). The detailed route ran on eleven threads beside the cluster's
second ECO, its sign-off and a CI run, and took 3 h 29 min (1 h 26 min alone on
tile-rebuild), with markers close to tile-rebuild's pass by pass (13,402,
3,028, 2,426, 137, 19, 2, 2 and 0 there):

======  ======  =====  =====  ===  ==  =  =  =
Pass    1       2      3      4    5   6  7  8
======  ======  =====  =====  ===  ==  =  =  =
Run     13,894  3,180  2,562  168  15  9  9  0
======  ======  =====  =====  ===  ==  =  =  =

The tile's placement and route used the cluster views of the first ECO of
``cluster-activity``. The cluster's ECO ran twice more while the tile
routed, the second time as signed off (a resized and five moved clock pads, 38
nets), and the ECO stage onward used the
final views. A later ``make`` then found the floorplan's inputs changed and
wrote the floorplan again before it was stopped, so the tile's stage stamps from
global placement to routing were rewritten by hand to the final views. A clean
``make`` builds every stage on the final views.

ECO
---

The ECO stage of 91c620f ran once with 35 ps of setup and 18 ps of hold margin,
to cover in one round what the reroute cost on tile-rebuild (setup from +10.9
to -13.5 ps, hold from +10.1 to -3.6 ps). Its hold repair inserted 2,327 hold
buffers, and legalisation could not place them::

    [INFO RSZ-0032] Inserted 2327 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The stage ran again with 25 ps and 12 ps (734e1b7), on fourteen
threads. On the extracted routed tile it started from setup -41.3 ps and hold
-11.7 ps. It resized four clock pads to BUFx12f (clock slew up to 206.6 ps at
SS behind one of them), split 17 groups of far registers onto buffers of their
own and kept none on a far buffer, moved six registers to nearer leaves, and
repaired 134 slew pins (186 buffers), setup to +25.0 ps and hold with 807 hold
buffers. With the pins of the 1,114 cells abutting the 1,060 new, resized or
moved cells, 2,957 nets were routed again.

The reroute converged more slowly than tile-rebuild's, which had rerouted 875
nets:

=============  =====  =====  =====
Pass           1      2      3
=============  =====  =====  =====
tile-activity  9,762  1,073  (stopped)
tile-rebuild   4,214  378    249
=============  =====  =====  =====

The first two passes took 28 and 38 min on fourteen threads with other jobs
beside them, and the stage was stopped in its third pass. The rule that routes
the pins of every cell abutting a new one again added the nets of 1,114 cells,
and 2,957 nets against 875 on tile-rebuild are the likely cause of the slow
start. No DRT-1231 stop occurred.

The stage ran a third time without that rule (1605f30, twelve threads, beside
the cluster's third ECO on three). The repair was the same as before, cell for
cell, and 1,938 nets were routed again, to 0 markers in seven passes in 2 h 26
min. The first pass still covers the whole tile and took about 45 min:

=============  =====  ===  ===  ==  =  =  =
Pass           1      2    3    4   5  6  7
=============  =====  ===  ===  ==  =  =  =
Markers        6,007  546  371  19  7  7  0
=============  =====  ===  ===  ==  =  =  =

Its report on the extraction of the new wires gives setup -33.9 ps at SS and
hold -7.3 ps (both corners in one session), against +25.0 ps of setup before the
reroute. The five setup misses run from the core reset register ``core_rst_n``
to the enables of five of the top's clock gates, whose clock arrives at 347.5 ps
while the register's arrives at 573.6 ps. On that net two of the ECO's slew
buffers, timed without wires when they were inserted, got 68.2 and 70.1 ps of
wire delay::

                   207.5   68.2 1111.4 ^ load_slew2159/A (BUFx24_ASAP7_75t_SL)
                   213.6   70.1 1327.3 ^ _19002_/B (AND2x4_ASAP7_75t_SL)
                                 -33.9   slack (VIOLATED)

Sign-off
--------

The tile's stage stamps from the floorplan to the ECO were rewritten by hand
to the cluster's views of 0cff895 (``runs/cluster_activity.rst``), whose only
change is the pad resized to BUFx6f. Its LEF is unchanged, and its timing views
differ by 7 ps in the minimum clock tree path and by less than 0.1 ps in every
arc. ``signoff run signoff/dpc_tile.toml -j 6 --record`` then read the tile's
final database with the cluster's final netlist and parasitics:

::

    FAIL  electrical   12 of 14 items passed
    OPEN  slack        39 of 42 items passed
    OPEN  clocks       11 of 13 items passed
    OPEN  parasitics   0 of 3 items passed
    SIGNOFF FAIL dpc_tile (not signed off): 26 passed; failed: electrical; open: parasitics, slack, clocks

Routing, DRC (258 rules, 0 markers), LVS, IR, gate-level simulation, coverage
and both mutant draws pass. The electrical check failed only on the pending row
for slew, since no pin misses its slew limit any more. The row was removed.

==============================  ======================  ======================
Tile sign-off                   tile-rebuild            tile-activity
==============================  ======================  ======================
Setup at SS                     -13.5 ps, 2 endpoints   -33.9 ps, 5 endpoints
Hold at FF                      -3.6 ps, 8 endpoints    -3.4 ps, 4 endpoints
Clock slew at TT                89.4 ps, 2 pins         64.7 ps, 2 pins
Slew                            2 pins over 320 ps      met
Drop, VDD and VSS               1.87%, 1.82%            1.81%, 1.76%
Router and DRC markers          0                       0
==============================  ======================  ======================

The hold misses lie on scan inputs in the loader (``u_loader.reply_row[0]`` to
``u_loader.fill_reading``, -3.4 ps). The two clock slew misses lie behind
``clkpad_3_223044``, which the ECO had resized to BUFx12f for 98.6 ps at SS. It
drives 29 registers in a column 19 um tall beside the west staging lane, and
its slew is set by the wire, so the slew at TT (64.7 ps) is close to that at SS
(69.5 ps in the ECO's report) rather than the 1.43 times smaller that the
resize bound of 80 ps at SS assumes.

Second ECO round
----------------

The ECO then ran a second round (eco_rounds 2) on the extraction of the first
round's wires, from the first round's database, on eight threads, with the
cluster's views of 0cff895 and a hold margin of 0 ps for that round. It
repaired 7 slew pins (9 buffers), setup from -33.9 to +25.5 ps and added 4
hold buffers, and routed 28 nets again to 0 markers in six passes (609, 83,
50, 6, 6, 0) in about 1 h 45 min. Its session with both corners loaded still
read -15.4 ps of hold at the port ``mesh_e0_word_o_data[3]``, which no buffer
can mend and which sign-off, one corner at a time, does not find (output hold
+11.8 ps at FF). The round ran by hand from the first round's database, which the
flow's stage with eco_rounds 2 produces as its first round, and its stamp was
rewritten to the settings of this commit.

``signoff run signoff/dpc_tile.toml -j 14 --record`` on the final database
after the views were rebuilt from it:

::

    OPEN  slack        40 of 42 items passed
    OPEN  clocks       11 of 13 items passed
    SIGNOFF OPEN dpc_tile (not signed off): 26 passed; open: parasitics, slack, clocks, electrical

==============================  ======================  ======================
Tile sign-off                   one ECO round           two ECO rounds
==============================  ======================  ======================
Setup at SS                     -33.9 ps, 5 endpoints   +9.1 ps
Hold at FF                      -3.4 ps, 4 endpoints    -0.9 ps, 1 endpoint
Clock slew at TT                64.7 ps, 2 pins         64.6 ps, 2 pins
Drop, VDD and VSS               1.81%, 1.76%            1.81%, 1.76%
Result                          FAIL (stale row)        OPEN
==============================  ======================  ======================

Every check that the pending list does not name passes, DRC and LVS among them.
The open items are the hold miss (``u_apb_regs.access_data[19]`` into the scan
input of ``access_data[15]``, -0.9 ps at FF in both modes), the clock slew
behind ``clkpad_3_223044`` and the two tool rows on the abutted mesh ports.

Third ECO round
---------------

The third round (36d24fb) ran by hand from the second round's database, as the
flow's stage with eco_rounds 3 runs its last round, on ten threads
(``ECO_ROUND=3``, 68 min). It mends the three items that the second round's
sign-off left open, each at its cause:

* Clock slew. The round measures each clock buffer's worst clock slew at a
  register, clock gate or memory at TT, on the second round's extraction, in a
  session of its own with only the typical views loaded. Behind
  ``clkpad_3_223044`` it found the 64.6 ps that sign-off had found. Besides its
  column of 29 registers, the pad's net ran 62 um to the input of
  ``clock_split_11``, a buffer that the first round had placed among far
  registers, and that wire set the column's slew. The round gave that load to
  a copy of the pad beside it, fed from the pad's own input net::

      eco: clkpad_3_223044, 64.6 ps of clock slew at TT, gives its 1 loads beyond 25 um to clock_clone_0

* Scan enable. The placement stage's ``buffer_ports`` leaves out inputs under
  case analysis, so ``scan_en`` had no port buffer, and the clock tree stage's
  hold repair put every load but one clock gate's test enable behind a hold
  buffer beside the pin. The round moves that load behind the buffer::

      eco: 1 loads of port scan_en moved behind hold10514

  Sign-off's ``port_buffers`` item had counted 593 ports without a buffer:
  the 592 abutted mesh ports and ``scan_en``.

* Hold and setup. The round repairs with 10 ps of setup and 4 ps of hold
  margin. Setup found 10 endpoints within the margin and swapped the pins of 2
  cells. Hold found 124 endpoints within 4 ps, the worst of them the port
  ``mesh_e0_word_o_data[3]`` at -15.4 ps, which the session with both corners
  loaded reads short and no buffer can mend (see above), and inserted 7 hold
  buffers.

Eight cells were new and 19 nets were routed again, to 0 markers in six passes
(196, 16, 11, 1, 1, 0). The stage stamp was rewritten to the ECO settings of
36d24fb. ``make final``, ``make views gds`` and
``signoff run signoff/dpc_tile.toml -j 14 --record`` followed:

::

    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   12 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    SIGNOFF OPEN dpc_tile (not signed off): 28 passed; open: parasitics, electrical

==============================  ======================  ======================
Tile sign-off                   two ECO rounds          three ECO rounds
==============================  ======================  ======================
Setup at SS                     +9.1 ps                 +10.0 ps
Hold at FF                      -0.9 ps, 1 endpoint     +4.4 ps
Clock slew at TT                64.6 ps, 2 pins         52.7 ps
Ports without a buffer          593                     592 (the mesh ports)
Drop, VDD and VSS               1.81%, 1.76%            1.81%, 1.76%
Result                          OPEN                    OPEN (tool rows only)
==============================  ======================  ======================

Every check passes but the two tool rows on the 592 abutted west and east mesh
ports (``doc/checks.rst``), among them setup and hold in both modes at every
corner, clock slew and port skew, DRC (258 rules, 0 markers), LVS, routing,
the drop, gate-level runs (24 of 24), equivalence, both mutant draws and the
hand-off views rebuilt from this database. The worst setup path runs from the
core reset register to a clock gate's enable (+10.0 ps at SS), the worst hold
path from ``u_loader.entry_fill[0]`` to ``u_loader_clock.gate_en`` (+4.4 ps at
FF).

Idle ratio
----------

``THREADS=3 scripts/idle_power_ratio --corners SS`` read the final netlist of
``cluster-activity`` with sign-off's parasitics and the routed database of
``tile-activity`` before its ECO, with parasitics estimated from placement. Its
item for final netlists fails for that reason, and its ratio item passes:

::

    idle_power_ratio: SS: standard cells 6.995 mW idle, 52.400 mW under the workload (macros 4.380 and 81.900 mW, left out)
    idle_power_ratio: idle ratio SS: ok, 13.3% of full load, limit 15%

==========================  ===================  ======================
Idle power at SS (mW)       tile-rebuild         tile-activity (routed)
==========================  ===================  ======================
Free-running clock branch   4.13                 2.44
Word switch                 2.15                 1.69
Byte-switch link ends       1.11                 0.17
Top's clock tree            1.42                 1.43
Standard cells, idle        11.38                6.99
Standard cells, workload    59.50                52.30
Ratio                       19.1%                13.3%
==========================  ===================  ======================

The ECO adds hold and repair buffers to the top, which the figure does not hold,
and the top's parasitics are estimates, so 13.3% is not the final figure. TT was
not measured.

Cluster clock
-------------

``scripts/clock_report dpc_cluster`` on ``cluster-activity`` with sign-off's
parasitics gives 297.0 ps of insertion and 74.8 ps of skew at SS (limit 70 ps of
the plan's split), and 180.9 ps and 50.8 ps at FF. The earliest registers are
the nine behind the pad that the ECO resized to BUFx12f for clock slew (from
222.1 ps at SS, where every other group starts at 237 ps or later), so the resize that mended clock slew
at TT cost the cluster's skew at SS. A pad of the same strength as the one it
replaced, split by distance, would keep both.

Own checks after the third round
--------------------------------

Each of the project's own checks ran on its own on the final databases of this
tile and of ``cluster-activity``, with sign-off's parasitics of each level
(scripts as at 36d24fb). ``scripts/clock_report``, tile part:

::

    clock_report: top insertion SS: ok, 221.8 ps to the latest of 4 cluster pins, limit 255
    clock_report: top matching SS: ok, cluster pins within 16.6 ps, limit 30
    clock_report: tile insertion SS: MISS, 595.9 ps to the latest register or macro, limit 595
    clock_report: tile skew SS: MISS, 161.5 ps across the partitions, the top and the macros, limit 100
    clock_report: tile insertion FF: ok, 401.9 ps to the latest register or macro, limit 595
    clock_report: tile skew FF: MISS, 132.6 ps across the partitions, the top and the macros, limit 100

The clock arrivals of the top's registers at SS (``report`` of each clock pin's
arrival on the same parasitics) show where the skew comes from. About 3,800 of them
arrive between 480 and 558 ps, and the nine latest are all behind split
buffers that the first ECO round added beside far registers, one buffer stage
below their leaf:

==========================================  ===============  ==========
Register                                    Split buffer     SS (ps)
==========================================  ===============  ==========
``u_apb_regs.u_request_sync.stage2``        clock_split_7    595.9
``u_sleep_ctrl.pm_clk_en[0]``               clock_split_6    594.3
``u_sleep_ctrl.pm_clk_en[2]``               clock_split_13   593.1
``u_sleep_ctrl.pm_clk_en[3]``               clock_split_12   592.1
``u_sleep_ctrl.pm_clk_en[1]``               clock_split_0    581.0
``core_rst_n``                              clock_split_1    573.7
``u_staging_buffer.macro_enable[1]``        clock_split_16   572.3
``u_loader_clock.gate_en``                  clock_split_14   572.2
``u_w_station.out_data[8]``                 clock_split_15   568.4
==========================================  ===============  ==========

Without them the top's registers end at 558 ps, and the clusters' registers
start at 434 ps (cluster 2's pin at 205.2 ps and its earliest register 229.3
ps behind it), so the tile's skew would still be 124 ps. A split fed from the
leaf's own input, as the third round's clock copy is, keeps its registers'
arrival; meeting 100 ps also needs the top's registers brought within the
clusters' window at the clock tree stage.

=====================  ==================================  ======
Check                  Figure                              Result
=====================  ==================================  ======
Layout targets         plain strips 35.96 um, top's hold   FAIL
                       cells 15.18%; SLVT, utilization
                       and scan pass
Flat timing            setup -10.3 ps at SS, hold -19.2    FAIL
                       ps at SS and -17.9 ps at FF,
                       shift hold -28.1 ps at SS; hops
                       meet
Edge hop               abstract optimistic by up to 9.9    FAIL
                       ps of setup and 26.7 ps of hold
Mesh ports             592 abutted ports pass, every       PASS
                       other port buffered or accounted
Scan shift simulation  20 items                            PASS
Idle ratio             13.3% at SS, 9.8% at TT             PASS
=====================  ==================================  ======

The flat setup miss runs from ``core_rst_n`` into cluster 0's reset register,
and the flat hold misses from the AXI read data inputs into ``u_r_station``,
where flat the port budgets count from a mean clock arrival that the clusters'
registers pull about 60 ps ahead (``doc/checks.rst``, Last results). The edge
hop figures equal those after the second round: no hop net changed.

Clock balance attempt (tile-balance)
------------------------------------

Run ``tile-balance`` took the third round's database through two more ECO
rounds on ten threads (c180430): a fourth round that only edits the clock and
a fifth that repairs on the extraction of the fourth's wires. It was stopped in
the fifth round's reroute, was not signed off, and the flow change was taken
back (bf9bfd3). The tile stays on the third round's database.

The fourth round put one clock cell in front of each cluster's clock pin, chosen
from the delay that each cell adds on placement estimates of the third round's
database (BUFx2 38.4, BUFx4 30.8, BUFx8 22.0 and BUFx12f 14.1 ps at SS, the
same at every pin within 0.3 ps), and fed each split buffer whose registers
arrived after 545 ps at SS from higher up its branch, one or two buffer stages
above its leaf. Clock arrivals at SS, the third round's with sign-off's
parasitics and the fourth round's on the flow's extraction of its wires:

==================================  ===========  ===========
Sink                                Round 3      Round 4
==================================  ===========  ===========
Cluster pins                        205.2-221.8  243.9-244.9
Staging memories' clock pins        459.7-461.2  459.0-464.2
Top's earliest register             477.0        477.0
``u_sleep_ctrl.pm_clk_en[2]``       593.1        597.4
``u_request_sync``, later of two    595.9        569.0
Loader's latest register            558.4        558.4
==================================  ===========  ===========

The cluster pins landed within 1.3 ps of the 243.6 ps derived. The splits did
not: ``clock_split_13`` and ``clock_split_12`` (``pm_clk_en[2]`` and ``[3]``),
127 and 135 um from their leaf, moved onto the input net of a BUFx4 pad, which
took 54.5 ps under their wires and reached its own branch 39 ps later than
before, so that ``scan_lockup_0_0`` and other registers of that branch rose to
568 ps. The memories' BUFx12f stood 4.6 um from the memories' own clock buffer
and added no delay. At FF the latest register was ``pm_clk_en[2]`` at 401.8
ps, and the earliest cluster register about 284 ps (the pin's arrival plus the
cluster's earliest register in its own report). The skew would have stayed
near 138 ps at SS and 118 ps at FF.

The fifth round found hold at ``mesh_e0_word_o_data[3]``, an abutted mesh
output where no buffer can stand, at -2.3 ps on the flow's extraction (the
third round's sign-off gave that output +11.1 ps at FF); its repair added two
hold buffers and a pin swap elsewhere. The flow's extraction reads hold
differently from sign-off's (-15.4 ps on the third round's database, which
sign-off passes at +4.4 ps), so the figure is not a sign-off result.

A far register is the cause in every case: a buffer beside it adds a stage,
and feeding that buffer higher up loads a weak pad with the long wire. The
next attempt moves such registers to their leaf at the clock tree stage, or
builds the top's leaves where its registers stand, before routing.
