Three RTL faults and the shift crossing
=======================================

Three faults changed what the ports show, and each was corrected at 0f8b091
with a part of a bench run that fails on the RTL before it:

* A LOAD_DMEM or LOAD_IMEM queued behind a STORE_DMEM started its AXI reads
  as soon as it reached the loader's fill stage, while the store ahead of it
  had not had its write responses, so the load could read the old contents.
  The fill stage now holds the reads while a STORE_DMEM is in the send stage,
  which it leaves only after its last ``B``.
* The cluster restarted its done quads on a byte in the Q output of a halted
  quad, which no running quad can take, so they ran an evaluation about every
  other cycle until that quad was started. Only the Q outputs of running quads
  count now.
* A quad fetched address 0 only in the cycle of its sleep instruction, so word
  0 reached decode a cycle late and every restart on waiting data cost a cycle.
  The sleep bit of the word in decode now steers the fetch to address 0, and
  the restart is decided in the sleep instruction's own cycle from the entries
  that outlast that cycle's reads (``head_remains`` of the switch buffer).

Sign-off allows twelve bench runs, so the checks are the last parts of the
``loader``, ``sleep`` and ``stalls`` runs, each after a core reset. On the RTL
before the change (``make bench`` with ``rtl/`` of 0f8b091's parent):

::

   CHECK FAILED at 43963.8 ns: AR at cycle 39010, 382 cycles before the store's last B at cycle 39392
   CHECK FAILED at 20188.8 ns: w0.word carried 296 items in 600 cycles, expected 0
   CHECK FAILED at 45436.9 ns: w0.word items 3 to 40 left at spacings of 2 x37 cycles, expected 1

and at a010061 every run passes:

::

   [43963.8 ns] last B of the store at cycle 39392, first AR after it at cycle 39398
   [20188.8 ns] w0.word carried 0 items in 600 cycles
   [45393.6 ns] w0.word items 3 to 40, spacings in cycles: 1 x37

================================  ==================  ==================
Case                              Before              After
================================  ==================  ==================
Load behind a store, 32 rows      AR 1,224 cycles     AR 6 cycles after
                                  before the last B   the last B
Byte for a halted quad            296 words in 600    0 words
                                  cycles
Restart spacing, L = 1, 3, 7, 40  2, 4, 8, 41 cycles  1, 3, 7, 40 cycles
Restart spacing, L = 256          257 cycles          256 cycles
================================  ==================  ==================

The same change gives the idle run the load that the idle target names: all
eight word inputs carry one word every fourth cycle through two clusters, so
every word switch forwards one word a cycle (``idle_words_per_switch_cycle``
1.001 over the window, against 0.5 before).

Cluster (cluster-fixes)
-----------------------

``make LEVEL=dpc_cluster THREADS=8 ROUTE_THREADS=10 gds`` on the RTL of 0f8b091
and the flow of d0e63df, then ``make abstract`` and ``signoff run
signoff/dpc_cluster.toml -j 3 --record``. The longer restart decision shows at
the clock tree stage, where the stall register's copies were the worst
endpoint (``u_stall.g_copy[4].advance_copy``, -23.2 ps, repaired to +11.6 ps
by 27 resizes). The routed cluster read -6.8 ps before its ECO stage, whose
worst endpoint after it swapped cells with setup to spare to regular Vt was a
stall copy (``u_stall.g_copy[5]``, +7.3 ps), and one resize took the repair to
+10.2 ps. The detailed route took twelve passes
(15,787, 2,501, 2,066, 143, 24, 6, 6, 1, 1, 1, 1, 0 markers) in 1 h 6 min beside
the CI run and the tile's synthesis, and the ECO rerouted 48 nets to 0 markers.

======================  =====================  =====================
Figure                  cluster-clean          cluster-fixes
======================  =====================  =====================
RTL                     before 0f8b091         0f8b091
Setup at SS             +21.3 ps               +10.3 ps
Hold at FF              +12.0 ps               +12.0 ps
Clock slew at TT        55.3 ps                48.5 ps
Drop, VDD and VSS       1.0014%, 0.909%        0.682%, 0.650%
Insertion, skew at SS   258.6 ps, 62.9 ps      260.5 ps, 67.8 ps
Insertion, skew at FF   163.4 ps, 41.8 ps      169.9 ps, 50.2 ps
Workload power          53.16 mW               53.20 mW
Hold cells              not measured           10.28% (miss)
Sign-off                SIGNOFF FAIL, 27       SIGNOFF PASS, 28
======================  =====================  =====================

The clock figures are from ``scripts/clock_report dpc_cluster`` with sign-off's
parasitics, timed from the pin. The drop passes with room, so its row in
``signoff/pending`` is gone. The hold cells (9,225 cells, 672.5 of 6,544.0 um2,
``scripts/layout_targets``) miss the 10% target: the clock tree stage added
4,613 and global routing 4,610 with its 20 ps margin.

Tile (tile-fixes)
-----------------

``make LEVEL=dpc_tile THREADS=10 ROUTE_THREADS=12 grt`` on the views of
``cluster-fixes``, then ``route``. The clock tree stage gave 24 far buffers
and padded 122, 15 and 3 leaves in three rounds. With the staging memories 10
ps ahead of the tree's earliest register (30 ps before), it placed them at
461.8 and 455.6 ps and the cluster pins at 270.1 to 276.1 ps (placement
estimates). Global routing ended with no overflow, setup met and hold at +4.3
ps, with 3,343 hold buffers at the tree and 436 at global routing (3,076 and
1,831 on ``tile-centre``). The flow's clock report at global routing reads
399.0 ps (``u_loader.fifo_row``, early derate) to 532.8 ps (``u_cluster3``,
late derate, 248.1 ps of it inside the cluster's view).

A first detailed route on twelve threads, beside the CI run and the cluster's
sign-off, was stopped in its third pass. ``make LEVEL=dpc_tile THREADS=14
ROUTE_THREADS=14 gds`` started again from the global route (the ECO settings
of 4b31274 were committed while it routed, before its ECO stage began). The
detailed route took its eight passes in 3 h 16 min and left one marker, a
metal spacing on M3 between net ``_03977_`` and ``u_cluster0``, which the ECO
stage's reroute takes up:

======  ======  =====  =====  ===  ==  =  =  =
Pass    1       2      3      4    5   6  7  8
======  ======  =====  =====  ===  ==  =  =  =
Markers 13,604  2,935  2,395  118  19  8  8  1
Minutes 33      49     30     21   9   20 11 23
======  ======  =====  =====  ===  ==  =  =  =

The ECO stage's extraction of the routed tile read setup at -74.4 ps (TNS
-1,986 ps) and hold at -3.6 ps, and 103 slew and 24 capacitance misses, the
worst on ``scan_mode``: 507.5 ps at the core test mux's select input
(``u_clock_root.u_core_mux.u_mux/B2``) and 425.9 ps at the port, against 320
ps. Its first round resized 22 cells and added 154 buffers in
106 nets for slew and capacitance; repaired setup from -74.1 ps
(``_19461_/ENA``, a clock gate's enable) to its 25 ps margin with 44 resizes
(34 of them to a lower Vt), 6 clones, 9 pin swaps and one buffer; and added
653 hold buffers, the worst endpoint before them being
``u_apb_regs.access_data[15]`` at -21.1 ps with the crossing's 40 ps hold
uncertainty. It changed 845 cells and routes 1,628 nets again.

The first round's reroute on fourteen threads left 6,584 markers after its
first pass (36 min) and 748 after its second (37 min; ``tile-activity``'s
first round: 6,007 and 546). At the start of the third pass the router stopped
with DRT-1231 on ``u_loader.g_port[1].u_tx.out_data[13]$_DFFE_PP_/D`` (no
access point, see below). The stage destroyed the
wires of that pin's net (``net1738``) and started the reroute again, as it is
written to do. That run was stopped there, and the stage ran again from the
routed database with the same settings and thread count. It repeated the
first round to the figure: the same repair (845 cells, 1,628 nets), the same
two passes and the same DRT-1231 on the same pin. Each attempt routes from the
repaired database again (markers after each pass):

=======  ===========  ===========  =========================================================
Attempt  Pass 1       Pass 2       End
=======  ===========  ===========  =========================================================
1        6,584        748          DRT-1231, ``u_loader.g_port[1].u_tx.out_data[13]$_DFFE_PP_/D``
2        7,240        1,367        DRT-1231, ``u_apb_regs.prdata_q[2]$_SDFF_PP0_/SE``
3        7,865        1,962        1,730, 1,278 and 1,230 after passes 3 to 5; stopped
=======  ===========  ===========  =========================================================

The first two passes took 74 and 81 min in the first two attempts, and each left more
markers than the one before. In the router's source, DRT-1231 is raised when
none of a pin's access points, found again at the start of each run, lies
inside the box of the worker that takes up a net reaching that pin; here it
came each time as the third pass began. Both pins belong to scan flops
(``SDFHx1``) in rows next to the south edge, at y = 9.72 and 6.48 um in the
routed database. The stage allows four attempts.

The third attempt passed the start of its third pass but did not converge: its
markers fell only from 1,962 to 1,230 in three passes (``tile-activity``'s first
round reached 0 in seven), the fifth pass kept about three of the fourteen
threads busy (21.6 min of processor time in 7.8 min), which points to markers
left in few router boxes; they are mostly shorts on M2 (214) and M3
(198). The run was stopped in its sixth pass, 5 h 27 min after the stage began.
Where those boxes lie is not known: the router writes its marker report only at
the end. That run wrote no ECO database; the routed database was kept in the
build folder.

A probe outside the tree ran the stage's first round on the routed database up
to legalisation (the stage's script cut before the reroute, fourteen threads,
13 min) and wrote out where the 845 changed cells lie: 806 of them are
``BUFx2`` (hold and slew buffers), and 340 lie less than 12 um from the south
edge, 238 of those between x = 100 and 160 um (87 in the 10 um bin at x = 150
um, 71 at x = 110 um), in the rows along the south edge.
Legalisation moved cells by at most 34.9 um. The reroute's markers are
therefore most likely in that strip; the router's report, which would show it,
was not written.

A second probe outside the tree ran the same first round up to its report on
the routed database's extraction and wrote out every hold endpoint under 15 ps.
Only 9 endpoints missed hold, all at the crossing into the access registers,
but 595 lay under the round's 12 ps margin, 427 of them scan inputs between 8
and 12 ps:

=========================  ===  ===  ===  ===  ===  ===  ===
Hold slack under (ps)      0    2    4    6    8    10   12
=========================  ===  ===  ===  ===  ===  ===  ===
Endpoints                  9    15   27   36   64   211  595
Of them scan inputs        0    0    0    0    19   148  427
=========================  ===  ===  ===  ===  ===  ===  ===

Followed to their ends, most of the 653 hold buffers fed scan inputs of the
loader ports' and loader relays' receive buffers and the APB registers, whose
rows lie along the south edge. The tile's ECO settings now give the first
round 4 ps of hold margin and the stage two rounds, the second with 10 ps of
setup and 4 ps of hold margin (426d353).

ECO stage with 4 ps of hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=dpc_tile THREADS=14 ROUTE_THREADS=14 gds`` on 426d353 reran only
the ECO stage onward (every earlier stage hash matched) and took 4 h 55 min to
the ECO database. The first round made the same slew repair (22 resizes, 154
buffers in 106 nets) and setup repair (-74.1 to +27.3 ps), and repaired hold at
54 endpoints under 4 ps (worst ``u_apb_regs.access_data[15]``, -21.1 ps) with
117 hold buffers, against 653 at 12 ps. The probe above counted 27 endpoints
under 4 ps; it stopped ahead of the slew and setup repair, which run before
the hold repair and change the paths it times. It changed 309 cells and routed 568
nets again:

=======  ===========================================================  ============================================
Attempt  Markers after each pass                                      End
=======  ===========================================================  ============================================
1        5,058, 462                                                   DRT-1231, ``u_apb_regs.prdata_q[2]$_SDFF_PP0_/SE``, in pass 3
2        5,410, 809, 626, 378, 360, 354, 354, 354, 354, 354           ten passes, 354 markers
=======  ===========================================================  ============================================

The pin that stopped the first attempt had stopped the second attempt of the
run before; the stage destroyed the wires of its net (``net2520``, 23
scan-enable pins of the APB registers) and routed again. The first passes took
37 and 41 min, the second attempt 1 h 49 min. Of its 354 markers, 241 lay in the
spine's west lane (x = 155 to 185 um, above y = 15 um), mostly shorts and
end-of-line keep-outs on M2 and M3 among the nets of the first round's slew
buffers, 94 along the south edge and 19 elsewhere; passes 5 to 10 took half a
minute to four minutes each and did not lower them.

The second round's extraction read no setup miss and hold at -1.9 ps
(``u_apb_regs.access_data[17]/SI``). It added 10 buffers in 9 nets for slew,
found no setup endpoint under its 10 ps margin, and added 11 hold buffers, 21
cells and 40 nets in all. Its reroute took up the 354 markers with them:

======  ===  ==  ==  =  =  =  =  =
Pass    1    2   3   4  5  6  7  8
======  ===  ==  ==  =  =  =  =  =
Markers 445  30  16  2  2  1  1  1
======  ===  ==  ==  =  =  =  =  =

in 1 h 24 min. The marker left is the detailed route's own: a metal spacing on
M3 between net ``_03977_`` and the obstruction of ``u_cluster0`` at (156.56,
12.08) um. The flow's report on the extraction of the final wires gives no
setup miss and hold at +3.95 ps. A probe outside the tree (``MODE=shift
CORNER=fast`` on the final database and the flow's extraction) reads the 43
access registers at +12.9 ps of hold in shift at FF (``access_data[0]``),
against -19.6 ps on the global route before the 40 ps uncertainty, and the
worst shift hold endpoint at +3.9 ps (``u_staging_buffer.read_data[117]/SI``)::

   u_apb_regs.access_data[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  331.4  344.3   12.9 (MET)

Sign-off of tile-fixes
~~~~~~~~~~~~~~~~~~~~~~

``make views`` wrote the tile's LEF (unchanged) and its six Liberty views from
the final database, one mode and corner a session, and ``signoff run
signoff/dpc_tile.toml -j 14 --record`` (29 min) gave SIGNOFF FAIL with 26
checks passed::

    OPEN  parasitics   0 of 3 items passed, 102 s
    OPEN  electrical   12 of 13 items passed, 104 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  clocks       13 of 13 items passed, 566 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 771 s
    FAIL  routing      5 of 6 items passed, 852 s
            fail rules/Metal_Spacing/M3: 1 in .../signoff/dpc_tile/routing/violations.txt: _03977_ and inst:u_cluster0 at 156.573 12.090 um
    PASS  lvs          7 of 7 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1761 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dpc_cluster: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dpc_tile (not signed off): 26 passed; failed: routing, levels; open: parasitics, electrical; not applicable: frozen, antenna, faults, record

The two open checks are the tool rows of the abutted mesh ports, as on
``tile-activity``. The routing failure is the one marker that the router left
(above): the M2 wire of ``_03977_`` runs along the south edge of ``u_cluster0``
with its centre line at y = 12.069 um, 27 nm below the cluster's edge, and the
M3 of its via at x = 156.573 um stops 13 nm short of the cluster's M3
obstruction.
The level check failed because the tile's ``make`` had written the cluster's
GDS again from the same final database (the GDS rule follows file dates, and
the checkout is laid anew) with new timestamps, so its hash was no longer the
one that the cluster's sign-off had judged. With its timestamps zeroed, the new
stream equals the old one byte for byte, for the cluster and the tile alike
(a probe outside the tree). The GDS is now written without timestamps
(527cf6a), both streams were written again, and ``signoff run
signoff/dpc_cluster.toml -j 8 --record`` on the cluster's new stream gave
SIGNOFF PASS with 28 checks and the same figures as before (setup +10.3 ps at
SS, hold +12.0 ps at FF, drop 0.682% and 0.650%, mutants 30 of 30 and 20 of
20). Because the level check failed, the tile's sign-off counted no cluster
power: its power figure in ``runs/signoff.csv`` (6.73 mW) is the top's alone.
The tile's sign-off has not run again since.

The figures of the passing checks:

=========================  ==================================================================
Check                      tile-fixes
=========================  ==================================================================
Setup                      +15.5 ps at SS (``m_axi_arready`` to ``u_ar_station``), +142.8 ps at TT, +199.1 ps at FF
Hold                       +3.9 ps at FF (``u_staging_buffer.read_data[117]/SI``), +9.6 ps at TT, +12.5 ps at SS, the same in shift
Clock slew at TT           44.8 ps (limit 60)
Static drop                0.816% on VDD, 0.921% on VSS (the top's share 2%)
Mutants                    28 of 30 caught (one more proved equivalent), 20 of 20 control
DRC                        0 markers in the rules judged
=========================  ==================================================================

The mutant draw has a second survivor beside the known one (the cluster root
gate's test enable): ``rtl/cluster/dpc_quad.sv:312``, ``execute`` stuck at 1 in
``execute && data_pointer``, in the logic of the element's pointer. No bench
part yet shows it.

The project's own checks on the final database: ``scripts/clock_report`` passes
all 12 items (tile insertion 517.5 ps and skew 90.3 ps at SS, 337.2 ps and 74.7
ps at FF; the top's cluster pins at 257.0 ps, matched within 20.1 ps, at SS);
``scripts/layout_targets`` gives the top's hold cells 13.35% of its logic area
(5,772 cells, 420.8 of 3,151.1 um2; miss, limit 10%), SLVT 8.2% at the top and
1.2% over the tile, and the four chains of 7,400, 7,396, 7,396 and 7,396
flops; ``scripts/mesh_ports`` passes.

Shift crossing
--------------

The shift constraints had dropped the hold check from the APB request
registers to the 43 scan flops ``u_apb_regs.access_address``, ``access_data``
and ``access_write``, on the grounds that their ``D`` inputs carry nothing
while ``scan_en`` is 1. A capture cycle loads them from the request registers,
on the APB branch of the test muxes, so the check is restored (d0e63df). Only
the request synchronizer's first stage, on no chain, keeps the exception. The
repair sessions time the crossing from ``pclk`` to ``clk`` with both clocks'
edges at their ports.

On the tile's global route the function session and shift mode disagree: at
FF the shift clock reaches the request register 5.7 ps earlier and the access
register 27.6 ps later than ``pclk`` and ``clk`` do (``pclk (in)`` alone is
21.6 ps, against 0.8 ps for ``clk``), less 2.4 ps of reconvergence credit, so
the repair left the paths 30.9 ps short in shift:

======================  ======================  ======================
Worst access register   Repair session (func)   Shift mode
======================  ======================  ======================
Hold at SS              +130.5 ps               +73.8 ps
Hold at FF              +11.3 ps                -19.6 ps
======================  ======================  ======================

These are estimates from global routing (``tile-fixes``, placement and
global-route parasitics). The tile's ECO settings (4b31274) give the crossing
from ``pclk`` to ``clk`` a hold uncertainty of 40 ps, the clocks' 8 ps plus
that difference rounded up, so that the ECO stage's repair in function leaves
shift's hold met at FF. On the same global route the function session with it
reads -20.7 ps at FF, against shift's -19.6 ps. Both figures come from a probe
session outside the flow that loads the global route as the repair does
(``flow/load.tcl``, ``flow/backend.tcl``, ``shift_hold_budgets`` and, for the
first line, the uncertainty; ``MODE=shift CORNER=fast`` for the second) and
reports the hold checks into the access registers:

::

   u_apb_regs.access_address[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  347.7  327.1  -20.7 (VIOLATED)
   u_apb_regs.access_address[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  340.9  321.4  -19.6 (VIOLATED)

The probe scripts are not in the tree. The change stays in the tile's
ECO settings, an input of the tile's ECO stage alone; the earlier repair
sessions (clock tree, global routing) still time the crossing with 8 ps.

Idle ratio at the specified load
--------------------------------

With no final tile netlist, ``THREADS=1 scripts/idle_power_ratio`` wrote the
global route of ``tile-fixes`` out as Verilog and simulated it with the final
netlist of ``cluster-fixes``, both with parasitics estimated from placement
(45 min beside the tile's detailed route). The check fails, as it must on a
netlist that is not final, and the ratio misses too:

::

   idle_power_ratio: SS: standard cells 8.500 mW idle, 52.200 mW under the workload (macros 4.380 and 81.900 mW, left out)
   idle_power_ratio: idle ratio SS: MISS, 16.3% of full load, limit 15%
   idle_power_ratio: TT: ratio 13.4%, for reference

At SS, by row (mW):

=========================  =====  =========  =====  =======  =====  ========
Row                        Clock  Registers  Logic  Leakage  Total  Workload
=========================  =====  =========  =====  =======  =====  ========
Top clock tree             0.962  0.000      0.000  0.403    1.365  1.365
Free-running clock branch  2.467  0.000      0.000  0.043    2.509  2.773
Word switch                0.383  0.461      2.303  0.075    3.223  5.484
Gated logic                0.000  0.000      0.002  0.643    0.645  31.276
Other rows                 0.072  0.012      0.066  0.599    0.749  11.285
Standard cells             3.884  0.473      2.371  1.763    8.491  52.183
=========================  =====  =========  =====  =======  =====  ========

Against ``tile-activity`` at half the load (6.950 mW, 13.3%), the word switches
take 1.545 mW more (1.678 to 3.223 mW, most of it the logic that the words
toggle, 1.147 to 2.303 mW) and the rest of the tile about the same. The 15%
limit allows 7.83 mW against this workload, 0.66 mW less than the idle run
draws. The figure is an estimate of the global route; the final netlists with
sign-off's parasitics give the measurement.

On the final netlists of ``tile-fixes`` and ``cluster-fixes`` with sign-off's
parasitics, ``THREADS=4 scripts/idle_power_ratio`` (33 min) measures the miss::

   idle_power_ratio: SS: standard cells 8.410 mW idle, 52.100 mW under the workload (macros 4.380 and 81.900 mW, left out)
   idle_power_ratio: idle ratio SS: MISS, 16.1% of full load, limit 15%
   idle_power_ratio: TT: ratio 13.2%, for reference

The rows are within 0.1 mW of the global route's estimate: the word switches
draw 3.204 mW idle and the clusters' free-running clock branches 2.509 mW.

Flat timing
-----------

``THREADS=4 scripts/flat_timing`` on the final netlists of ``tile-fixes`` and
``cluster-fixes`` with sign-off's parasitics misses setup by 3.9 ps at SS, from
``m_axi_arready`` into ``u_ar_station.out_data[24]`` (sign-off: +15.5 ps on the
same path). Flat, the input budget counts from a mean clock arrival over every
register, the clusters' among them, and the path launches at 481.5 ps, the
clock arrival of a cluster register; sign-off reads the clusters through their
timing view. Hold is met flat in both modes (+3.9 ps at FF, +12.5 ps at SS),
against -17.9 ps at FF on ``tile-activity``, and the tile-edge hops meet::

   flat_timing: func SS setup: MISS, worst slack -3.9 ps, total negative -5.4 ps, paths in build/checks/flat/func.SS/setup.txt
   flat_timing: func FF hold: ok, worst slack 3.9 ps, total negative 0.0 ps, paths in build/checks/flat/func.FF/hold.txt

``scripts/edge_hop`` finds the tile's new timing abstract optimistic against
flat timing on every hop net, by up to 11.6 ps of setup and 28.4 ps of hold at
SS and 7.5 ps and 17.0 ps at FF (limit 5 ps; 9.9 and 26.7 ps at SS on
``tile-activity``); flat, the hops meet with +308.3 ps of setup at SS and
+53.5 ps of hold at FF at worst.

``scripts/scan_shift_sim`` passes its 20 items on the two final netlists: each
of the tile's four chains shifts exactly its length (7,400, 7,396, 7,396 and
7,396 cycles).

Build from an empty build folder
--------------------------------

``make signoff`` on a clean checkout of 9db8072 with an empty ``build/``
builds both levels from synthesis, each at the thread counts that
``flow/flow.mk`` pins for it: the cluster on eight threads, with detailed
routing and the ECO stage on ten, and the tile on ten, with those two on
fourteen. The cluster's Liberty at all three corners is a prerequisite of every
tile stage, since the tile's ECO stage times clock slew at the typical corner,
and ``scripts/block_views`` (``make check-block-views``, in CI) holds the
views that the tile's settings read to that list.

The cluster took 1 h 31 min from synthesis to its views, with no other job
beside it but the CI dry run and the tile's synthesis, and gave the figures of
``cluster-fixes``. The clock tree stage's worst endpoint was the stall copy at
-23.2 ps again, the detailed route left the same markers after each of its
twelve passes (15,787, 2,501, 2,066, 143, 24, 6, 6, 1, 1, 1, 1, 0; 32 min),
and the ECO stage left the same cell area (15,143 um2), with hold at +11.95 ps
on the flow's extraction.
``signoff run signoff/dpc_cluster.toml -j 4 --record`` gave SIGNOFF PASS with
28 checks in 19 min, and wrote the same 24 figures to ``runs/signoff.csv``,
which is unchanged (setup +10.3 ps, hold +12.0 ps, power 53.2 mW).

The tile's clock tree stage again padded 122, 15 and 3 leaves and added 3,343
hold buffers, and global routing added 436 hold buffers and ended with hold at
+4.3 ps and 110,323 um2 of cells, all as on ``tile-fixes``; the tile took
22 min from the cluster's views to its global route. The detailed route on
fourteen threads left the same markers after each of its eight passes
(13,604, 2,935, 2,395, 118, 19, 8, 8, 1) in 3 h 14 min, and its one marker is
again the M3 spacing of net ``_03977_`` to ``u_cluster0``, at (156.636,
12.083) um in the router's report. The ECO stage's extraction of it read setup
at -74.35 ps (TNS -1,986.02 ps) and hold at -3.58 ps, as before. The stage
then repeated both rounds of ``tile-fixes`` pass for pass: the first round's
117 hold buffers and 309 changed cells, its reroute's 5,058 and 462 markers,
DRT-1231 on ``u_apb_regs.prdata_q[2]$_SDFF_PP0_/SE`` at the third pass, and
after the restart 5,410, 809, 626, 378, 360 and 354 five times; the second
round's 11 hold buffers and 21 changed cells, and its reroute's 445, 30, 16, 2,
2, 1, 1 and 1. The stage took 1 h 48 min (4 h 55 min on ``tile-fixes``). The
typical-corner session that the second round starts ran in
it. The one marker left is again that of ``_03977_``, and the final stage read
hold at +3.95 ps on the flow's extraction. The tile's LEF and its six Liberty
views, written by ``make`` from this final database, are byte-identical to
those in ``views/``, which were written from ``tile-fixes``. ``make signoff``
then ran the cluster's sign-off (SIGNOFF PASS, 29 checks, its record check
among them: all 26 items agree with ``runs/signoff.csv``) and was stopped in
the tile's, so the tile's sign-off and ``make checks`` have not run on this
build.

A probe outside the tree ran the ECO stage's typical-corner session, which its
second round starts, on the routed database of this build: the stage's own
extraction (``ECO_EXTRACT``, 22 s), then ``CORNER=typical CORNERS=typical
ECO_CLOCK_SLEW=...`` (19 s, exit 0). It read the cluster's typical Liberty and
gave the clock slew behind each of 856 clock buffers, at most 54.5 ps at TT
(``clkbuf_leaf_5_loader_clk``) before any ECO repair.
