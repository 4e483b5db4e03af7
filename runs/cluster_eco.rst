Cluster ECO reroute
===================

The ECO stage was run with its repair on, on the routed cluster of the run
``cluster-gates``. Both runs below start from that database and use four
threads::

   LEVEL=dpc_cluster BUILD_DIR=build/dpc_cluster THREADS=4 CORNERS="slow fast" \
     openroad -no_init -threads 4 -exit flow/eco.tcl

The run before the fix used ``flow/eco.tcl`` of commit ``1257432`` with
``set eco_repair 1`` put ahead of it. The run after the fix used the stage of
commit ``387f4dd``, where ``flow/settings/dpc_cluster.eco.tcl`` turns the
repair on.

Repair
------

The stage's own extraction found the setup miss and the slew misses that
sign-off had reported, and the hold misses at the mesh inputs that the 40 ps
hold budget of the current constraints adds (``eco_before.txt``)::

   wns max -9.27
   worst slack min -38.56
   u_word_switch.g_link_out[0].u_tx.out_data[15]$_DFFE_PP_/D  320.00  363.28  -43.28 (VIOLATED)

The repair then reported::

   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0038] Inserted 60 buffers in 39 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0046] Found 1113 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 711 hold buffers.
   eco: 780 new or resized cells
   eco: 1532 nets to route again

By the resizer's own estimate, setup ended at +12.6 ps and hold at +10.2 ps.

Cause
-----

The stage extracted the routed wires in the session that later routes them
again. Extraction reorders every net's wire and drops the router's patches.
The DEF written from the routed database before extraction has 76,809 patch
rectangles in its nets, and the one written after it has 3. The detailed router
then read the routed nets as full of markers. The run before the fix repeated
the earlier ECO attempt on this database::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       elapsed time = 00:06:08, memory = 16864.00 (MB).
       Completing 30% with 649952 violations.
       elapsed time = 00:07:30, memory = 19212.93 (MB).

It was stopped there. Fill removal and the guides did not cause it, since both
runs remove the fill and the router reads about 455,000 guides in each (454,906
and 455,272), as the routed nets keep theirs from global routing. In its first
three passes the router leaves every net that has wires as it is and routes
only the others along their guides.

Fix
---

The stage now extracts in a second OpenROAD session, which ``flow/eco.tcl``
starts on itself with ``ECO_EXTRACT`` set. That session writes
``eco_before.spef``, and the repair session reads it for both corners and
keeps the wires as they were routed. The second extraction, for
``eco_after``, still comes after the database has been written. The repair
margins are in the cluster's ECO settings: 10 ps for setup and hold and 15%
for slew and capacitance.

Results
-------

Router passes of the run after the fix:

=====  =========================  ==========  ===========
Pass   Markers at the end         Time (min)  CPU (h:min)
=====  =========================  ==========  ===========
1      2,197                      24.2        1:34
2      143                        24.7        1:37
3      93                         2.6         0:09
4      26 at 80%, stopped         2.6         n/a
=====  =========================  ==========  ===========

Before the router, the stage spent about 6.5 minutes: 1.5 for the extraction
session, 2.5 for the repair and 2.4 for pin access. Most markers after the
first pass were shorts between new and untouched nets on M2 to M6, near the
hold buffers at the mesh inputs.

=================================  ======================  ======================
Item                               Before (``1257432``)    After (``387f4dd``)
=================================  ======================  ======================
Patches in the routed nets         3 of 76,809             76,809
Markers, 30% of the first pass     649,952                 716
New or resized cells               748                     780
Nets routed again                  1,468                   1,532
First pass                         stopped at 7.5 min      24.2 min, 2,197
Router passes run                  part of 1               3, and 80% of the 4th
=================================  ======================  ======================

Open
----

The reroute now touches only the changed nets, but the stage is still slow.
The first two passes each visit every part of the block, because markers
remain in most of it after the first pass, and each took about as much CPU
time as the first pass of the full route (1 h 55 min). The run after the fix
reached the one-hour limit that it was started with during the fourth pass, at
26 markers, so it wrote no database. The fill, the ``eco_after`` extraction and
its report, the final stage and the sign-off run of timing and routing were
therefore not run, and this record has no slack, slew or marker count after
the ECO. The restart after DRT-1231 did not occur and is untested.

Leaf buffers left in place
--------------------------

The ECO stage of ``cluster-strap`` (flow ``5511f7f``) moved the far registers
of three leaf buffers to nearer leaves, found those three leaves empty, and
removed them. Their feed net, ``clkbuf_2_2_0_clk_free``, was then routed again,
and its new route slowed the sibling leaf ``clkbuf_leaf_32_clk_free`` from 28.6
ps to 69.2 ps at FF. That leaf carries the clock gates of the east word link's
receive entries, so hold at FF fell from -8.7 ps before the stage to -26.5 ps
after it, on 172 endpoints. The repair could not see it, because it timed the
feed net on its old parasitics.

A leaf whose loads are all far now keeps them, and its feed is not touched.
The run ``cluster-keep`` took the routed database of ``cluster-strap`` through
the ECO stage of ``20bf6ac`` on eight threads, then the final stage, the views
and the GDS::

   eco: clkbuf_leaf_18_clk_free keeps its 4 far loads
   eco: clkbuf_leaf_25_clk_free keeps its 4 far loads
   eco: clkbuf_leaf_37_clk_free keeps its 4 far loads
   eco: 45 new or resized cells
   eco: 116 nets to route again

The router ended with no marker, and the stage's second extraction read setup
met and hold +6.3 ps.

==========================  ======================  ======================
Sign-off figure             ``cluster-strap``       ``cluster-keep``
==========================  ======================  ======================
Setup, worst (SS)           +24.7 ps                +17.8 ps
Hold, FF                    -26.5 ps                +6.3 ps
Hold, TT                    -11.0 ps                +18.6 ps
Hold in shift, FF           -19.8 ps                +6.3 ps
Static drop, worst rail     0.77%                   0.77%
Insertion and skew, SS      306.1 ps, 69.8 ps       305.8 ps, 69.3 ps
Insertion and skew, FF      193.5 ps, 55.6 ps       187.7 ps, 50.1 ps
==========================  ======================  ======================

The sign-off figures are from ``signoff run signoff/dpc_cluster.toml -j 6
--record``, and the clock figures from ``scripts/clock_report dpc_cluster``.

An earlier attempt of the same run wrote no database: the stage's script was
edited while the stage ran, and OpenROAD reads its script in pieces as it runs,
so it read the edited file from its old offset and the session ended without an
error after the fill. The final stage then ran on the old ECO database. That
attempt is not counted. The script was edited during the counted run as well,
while its router ran, but that session had by then read the rest of the old
script: its log shows the fill, the database, the second extraction and the
report in their order, and only then an error on the edited file's last lines
(exit status 1). Its database and reports are those of the old script.
