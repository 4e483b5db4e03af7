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
beside them, and the stage was still in its third pass when the work
was landed, so the tile has no ECO result, final database or sign-off run. The
rule that routes the pins of every cell abutting a new one again added the nets
of 1,114 cells, and 2,957 nets against 875 on tile-rebuild are the likely cause
of the slow start. No DRT-1231 stop occurred.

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

What was not run
----------------

The tile's ECO, final stage, GDS, sign-off, clock report, flat timing, edge hop,
layout targets and scan shift simulation were not run on ``tile-activity``. The
figures of the tile in the README remain those of ``tile-rebuild``, built on the
RTL before the activity gates.
