Activity gates and regular Vt for the idle ratio
================================================

The idle ratio is 19.1% at SS against the 15% limit (cluster-rebuild with
tile-rebuild), and the clusters' free-running clock branch holds 4.13 mW of the
11.38 mW of idle power. Each cluster's free-running root drove 459 sinks: 114
clock gates that synthesis gives to buffer entries and send registers, 344
registers with no gate (pointers, counts, ``head_valid``, ``full``, credit
registers) and the root gate. Leakage is the other large share at SS, where
low Vt leaks about seven times as much as regular Vt.

Two changes were built as ``cluster-activity``, first on a branch of the flow
and then taken onto main, where the ECO stage ran again with two clock fixes
that its first sign-off asked for (see `Sign-off`_).

RTL
---

The control registers of every link end, and of the word switch's two local
buffers and router, take their clock from one activity gate each
(``dpc_clock_gate``, test enable tied low so that scan insertion joins it to
``scan_en``). The enable is set in reset and in every cycle in which one of
those registers can change (an arriving word, a take or the credit pulse after
it at a receiver, a send, a returned credit or the end of a valid pulse at a
sender). No port changes behaviour in any cycle.

The first version also put the entries and send registers behind the activity
gates. Their own synthesized gates then stood behind a second gate, and the
cluster's tree at the clock tree stage reached 372.4 ps of insertion and
126.9 ps of skew at SS, against 305.7 ps and 82.1 ps on cluster-rebuild at the
same stage. The entries and send registers went back to the free-running
clock, behind their own gates only.

=========================================  ===============  ==========
Sinks of the free-running root, a cluster  cluster-rebuild  activity
=========================================  ===============  ==========
Clock gates                                114              159
Registers                                  344              12
Root gate                                  1                1
In all                                     459              172
=========================================  ===============  ==========

Counts are from the synthesized netlist (``make LEVEL=dpc_cluster synth``),
tracing each clock pin back to ``clk``.

Each changed module was proven equal to its earlier version in Yosys, with the
clock gate as a latch model, by a miter over every output and register and
``sat -tempinduct`` (link receiver and sender at 8 and 32 bits, switch buffer
with and without its head register, router, 9 cases, all proven by induction
of length 1). Removing one enable term from each module made its proof fail.
These proofs were run outside the repository and are not a project check.
``make bench`` passed 14 of 14 on the final RTL. The sign-off command's bench,
coverage and mutant checks passed on the first version at both levels (cluster
15 of 15, tile 17 of 17). In the tile's mutant draw a new mutant survived,
``u_loader_relay2.u_tx`` losing its reset, which needs a better test before
this RTL lands.

Regular Vt
----------

The ECO swaps every low-Vt cell to regular Vt when its worst setup slack at SS
exceeds 250 ps and its output slew is under 200 ps, leaving cells that drive the
clock network alone. Regular Vt is about 25% slower at SS, so a path of 1,000 ps
whose every cell is swapped keeps its slack. The flavours share their layout,
so a swap alone is neither legalized nor rerouted.

From cluster-rebuild's final database, cells above 250 ps of slack hold about
47% of the cluster's leakage at SS, reckoned from the mean leakage of each cell
in the SS Liberty. An earlier form of the swap, which also swapped fill and
untimed cells, was tried on a copy of cluster-rebuild's routed database. It
left one setup endpoint and 21 slew misses for the repair, and 70 nets to route
again, and that copy was stopped during its reroute.

Results
-------

The cluster of both changes was built from synthesis to its views with
``make`` on the branch (six threads, detailed routing and the ECO on ten). Its
detailed route ended clean after 12 passes. The ECO swapped 26,949 cells to
regular Vt, then added or resized 6 cells and rerouted 25 nets to 0 markers,
and its report after the reroute gives setup met and hold +11.2 ps.

``scripts/clock_report`` on it, with the flow's parasitics in place of
sign-off's:

===================  ===============  ================
Cluster tree         cluster-rebuild  cluster-activity
===================  ===============  ================
Insertion at SS      305.8 ps         296.9 ps
Skew at SS           69.3 ps          59.6 ps
Insertion at FF      187.7 ps         180.9 ps
Skew at FF           50.1 ps          44.6 ps
===================  ===============  ================

``THREADS=6 scripts/idle_power_ratio --corners SS`` read this cluster's final
netlist with the flow's parasitics and tile-rebuild's final netlist with
sign-off's parasitics, so the top's own link ends had no activity gates. It
gave 7.07 mW idle against 52.30 mW under the workload, 13.5% at SS against the
15% limit (19.1% on cluster-rebuild with tile-rebuild).

==========================  ===============  ================
Idle power at SS (mW)       cluster-rebuild  cluster-activity
==========================  ===============  ================
Free-running clock branch   4.13             2.42
Word switch                 2.15             1.68
Byte-switch link ends       1.11             0.17
Top's clock tree            1.42             1.42
Standard cells, idle        11.38            7.07
Standard cells, workload    59.50            52.30
==========================  ===============  ================

Sign-off
--------

The flow of the branch merged onto main equals the one that built the cluster
up to its ECO stage, so the routed database was kept. ``signoff run
signoff/dpc_cluster.toml -j 4 --record`` on that first result failed two
items:

::

    FAIL  clocks   slew/func/TT: 67.19 ps (at most 60), scan_lockup_2_590/CLK; 9 of 6429 pins over
    FAIL  ir       drop/VDD: 1.123 % (at most 1), 7.86 mV at clkpad_3_01770 (105.759, 28.35)

Both lay at the pads that the clock tree stage puts in front of the
free-running root's early registers (the three lockup latches, the stall copies
and the ``pm_`` registers). One BUFx4 pad drove nine of them across 55 um, at
95.5 ps of slew at SS. A chain of three pads stood stacked at its driver, 0.1 um
from the end of a row segment beside quad 2's instruction memory, where the
rails are fed from the right only, and the drop was a single spot (7.86 mV,
against 4.66 mV in the next 10 by 5 um square).

The ECO was given two rules, and ran again from the routed database (5109eb8,
four threads beside the tile's detailed route, 44 min):

* A clock buffer behind which a register's clock slew exceeds 80 ps at SS takes
  BUFx12f. The flow's extraction read the same 95.5 ps as sign-off, and one pad
  was resized.
* A clock pad stands at least 3 um from a row end beside a macro's halo. Five
  pads moved.

A first form of the second rule moved every clock buffer within 3 um of such a
row end (103 buffers). The drop then read 0.72% (``signoff --only ir``), but the
rerouted tree nets came out longer (the net from ``clkbuf_3_6__f`` of the byte
switches' register tree went from 14.5 to 23.1 fF), and hold at FF missed by
29.5 ps in the flow's report. Only the pads move now.

=========================  ==================  ==================
Cluster sign-off           first ECO           ECO of 5109eb8
=========================  ==================  ==================
Clock slew at TT           67.19 ps (9 pins)   met
Drop, VDD and VSS          1.123%, passed      0.997%, 0.905%
Setup at SS                passed              +29.6 ps
Hold                       passed              +9.4 ps
Result                     2 checks failed     SIGNOFF PASS, 28
=========================  ==================  ==================

The ECO rerouted 38 nets to 0 markers in four passes (238, 11, 6, 0), and its
report gives setup met and hold +11.2 ps. The drop passes by 0.02 mV, now at a
tree buffer beside the same memory (``clkbuf_3_4__f``, 6.98 mV at (106.056,
28.35)), so this spot stays the cluster's weakest. Mutants: 96.7% of the general
draw and 95.0% of the control draw by the tile testbench alone.

Weakest sufficient clock cell
-----------------------------

The resize to BUFx12f took the nine registers behind the pad to 222.1 ps at SS,
against 237 ps or later for every other group, and the cluster's skew to 74.8 ps
with sign-off's parasitics (limit 70 ps of the plan's split). The ECO now tries
the level's clock cells from weak to strong (BUFx5, BUFx6f, BUFx8, BUFx10,
BUFx12f) and keeps the first under which the worst clock slew behind the buffer,
timed on the extracted wires with the cell swapped in, is at most 70 ps at SS.
The pad took BUFx6f:

::

    eco: clkpad_2_01768 resized from BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, clock slew behind it 95.5 ps at SS, 67.7 ps after
    eco: 12 new, resized or moved cells
    eco: 34 nets to route again

The stage ran again from the routed database at 0cff895 on three threads beside
the tile's ECO (55 min). The reroute of 34 nets reached 0 markers in four passes
(200, 12, 6, 0), and the flow's report gives setup met and hold +11.2 ps. The
run is ``cluster-activity`` still, at 0cff895. ``signoff run
signoff/dpc_cluster.toml -j 3 --record`` gives SIGNOFF PASS with 28 checks.

=========================  ==================  ==================
Cluster                    ECO of 5109eb8      ECO of 0cff895
=========================  ==================  ==================
Resized pad                BUFx12f             BUFx6f
Clock slew at TT           met                 53.8 ps (limit 60)
Skew at SS                 74.8 ps             67.6 ps
Insertion at SS            297.0 ps            297.0 ps
Skew at FF                 50.8 ps             49.5 ps
Setup at SS                +29.6 ps            +31.4 ps
Hold at FF                 +9.4 ps             +9.4 ps
Drop, VDD and VSS          0.997%, 0.905%      0.997%, 0.905%
Result                     SIGNOFF PASS        SIGNOFF PASS
=========================  ==================  ==================

Skew and insertion come from ``scripts/clock_report dpc_cluster`` with sign-off's
parasitics. The earliest registers are now the cluster's ungrouped ones at 229.3
ps at SS. The timing view's minimum clock tree path at SS rose from 171.7 to 178.7
ps, its maximum stayed at 249.5 ps, and the clock-to-output arcs moved by less
than 0.1 ps. The LEF is unchanged. The drop still passes by 0.02 mV at
``clkbuf_3_4__f`` beside quad 2's instruction memory.

What is not done
----------------

The figures under Results came from the first ECO with the flow's parasitics
and the top of tile-rebuild. The tile built on this cluster is recorded in
``runs/tile_activity.rst``. The ratio at TT was not measured.
