Cluster grid and ECO
====================

Run ``cluster-grid`` rebuilt the cluster from synthesis with flow 1257432: M5
straps every 5.4 um and a pair beside both sides of every memory halo, clock
gates split across macros and placed on their nearest register, a 40 ps hold
budget at the mesh inputs, and repair margins of 55 ps (setup), 20 ps (hold)
and 30% (slew) at global routing. It ran on 8 threads. The ECO stage of flow
63deced and its fix (rerouting only what it changes) then ran on its routed
database on 10 threads.

Drop
----

The drop script that sign-off wrote for ``cluster-gates`` was run again on that run's routed database with the grid redrawn, before any
rebuild, to choose the grid:

===================================================  ========  ========
Grid (M5 straps)                                      VDD       VSS
===================================================  ========  ========
Every 10.8 um (``cluster-gates``, sign-off)           2.19%     2.84%
Every 5.4 um                                          0.83%     1.18%
Every 2.7 um                                          0.34%     0.52%
Every 5.4 um, a pair beside both sides of each halo   0.36%     0.39%
Every 10.8 um, a pair where a row end is more than    0.80%     0.81%
6.5 um from a strap (3 um back on the pin side)
Same, 4.5 um back on the pin side                     0.80%     1.05%
===================================================  ========  ========

These probes were run by hand, with the grid redrawn by a script that is not
committed, so they stand only as the reason for the choice. The figure that
counts is the sign-off run of ``cluster-strap`` below.

The worst point of ``cluster-gates`` was two clock buffers at the end of rows
beside quad 1's memory halo, at (55.35, 70.74) um, fed along the M2 rails
from the strap 10.8 um away only.

What the dense grid cost
------------------------

``cluster-grid`` took the 5.4 um grid with pairs at every halo. The 8 um
channel between quads 1 and 2, which carries every wire between the two halves
of the cluster below the memories' M4, then held four strap pairs with a via
stack on every rail. Detailed routing needed 18,070 markers in its first pass
(15,727 in ``cluster-gates``) and ended at 0 after 65 min, but wires in that
channel detoured. At global routing a west mesh output missed setup by 24.6 ps,
and on the extracted routed cluster (``eco_before``)::

    _42158_/A2                            320.00 1209.38 -889.38 (VIOLATED)
    wire993/A                             320.00 1194.84 -874.84 (VIOLATED)
    _45663_/B                             320.00  843.37 -523.37 (VIOLATED)

Eleven pins in the channel were at 0.79 to 1.21 ns of slew. The grid of flow
5511f7f keeps M5 at 10.8 um and adds a pair only where a row end is more than
0.6 of a pitch from a strap: four pairs in all, one of them in that channel,
and those that face a memory's pins 3 um back from the halo.

ECO
---

The ECO stage had rerouted the whole block because its extraction, in the same
session, dropped the router's patches (``runs/cluster_eco.rst``). It now
extracts in a session of its own. On ``cluster-grid`` it moved 21 registers and
clock gates from leaf buffers 30 to 55 um away to nearer ones, removed three
leaf buffers left with no load (whose nets had no guides, which the stage's
guide check caught on its first try), added or resized 29 cells and rerouted 86 nets in
about 28 min (23.5 min in the router):

=======================================  ===============  ===============
Figure (SS, extracted)                   Before the ECO   After the ECO
=======================================  ===============  ===============
Setup WNS, TNS                           -28.3, -35.8 ps  0.0, 0 ps
Hold WNS                                 -1.5 ps          -4.5 ps
Pins over the slew limit                 20               20
Router markers                           0                0 (5 passes)
=======================================  ===============  ===============

The slew of the eleven pins in the channel was not repaired, so the cause had
to go at the grid. The final stage read setup met and hold -5.8 ps, with the
tree at 230.4 to 289.5 ps (59.1 ps of skew, SS without derate). No sign-off
run was made on ``cluster-grid``.

Rebuild with the sparse grid
----------------------------

Run ``cluster-strap`` rebuilt the cluster with flow 5511f7f (M5 every 10.8 um
and four pairs beside the halos, the rest as in ``cluster-grid``) on 8
threads:

==============================  =================  ====================
Figure                          ``cluster-grid``   ``cluster-strap``
==============================  =================  ====================
Setup WNS at global routing     -24.6 ps           0.0 ps
Hold WNS at global routing      -1.8 ps            +1.8 ps
First routing pass              18,070 markers     16,241 markers
Detailed routing                65 min, 0 left     39 min, 0 left
Pins over the slew limit        20 (to 1.21 ns)    29 (to 0.53 ns)
before the ECO
ECO                             86 nets, 28 min    130 nets, 0 left
Setup WNS after the final       0.0 ps             0.0 ps
stage (SS)
Hold WNS after the final stage  -5.8 ps            -26.4 ps
Clock tree (SS, no derate)      230.4 to 289.5 ps  225.1 to 291.5 ps
Cell area                       15,177 um2         15,149 um2
==============================  =================  ====================

The ECO met setup and removed every slew miss on ``cluster-strap``, but hold at
the fast corner fell from -8.7 ps to -26.4 ps. The worst path runs from
``mesh_e_word_i_data[21]`` to a word switch link register whose gate hangs on
a leaf buffer 69 ps long (``clkbuf_leaf_32_clk_free``), 56 ps after the mean
clock that the -40 ps budget counts from. The ECO's hold repair timed the new
buffers' nets on wire-load estimates (``EST-0027``) before they were routed,
and added too little delay. A second round of repair on the rerouted wires, or
hold repair at global routing with the mesh inputs' budget in view, is the
next step.

Sign-off of ``cluster-strap`` (``signoff run signoff/dpc_cluster.toml -j 6
--record``, figures in ``runs/signoff.csv``): 24 checks pass, slack is open on
hold, and the drop reads 0.73% on VDD and 0.77% on VSS. ``scripts/clock_report``
reads 306.1 ps and 69.8 ps of skew at SS, 193.5 ps and 55.6 ps at FF, and
``scripts/layout_targets`` 9.52% of hold cells. The picture ``runs/dpc_cluster.png``
is this run's GDS.

