Tile detailed routing
=====================

The tile of the run ``tile-grt`` (flow of commit ``5fbd82d``, the cluster's early
views from its globally routed database, no global derate) is the one routed to
GDS. Its first detailed routing (four threads) was stopped after three passes
with about 5,300 markers left (``runs/tile_global_route.rst``).

Where the markers lie
---------------------

A run of two passes on twelve threads (19,943 and then 6,161 markers, 18 and
28 minutes) wrote the router's marker report, counted here in 12 um squares by
``scripts/route_markers``::

   x 168-180, y 132-144 (spine, above staging memory 0)      603
   x 168-180, y  24-36  (spine, below staging memory 0)      593
   x 168-180, y  36-48                                        581
   x 168-180, y 144-156 (spine, under the row channel)       567
   x 180-192, y   0-12  (south strip, east of the middle)    408
   x 168-180, y 120-132 (spine, beside staging memory 0)     387
   x 192-204, y   0-12                                        344

More than half of the markers lie in the spine's west half around staging
memory 0 and in the middle of the south strip, the places where the placer packed the
top's cells to 0.80 to 0.96 of each 6 um square (``scripts/cell_density.py``
on the globally routed database). By type they are shorts on M3
(1,116), end-of-line keep-outs on M2 to M4 (1,980) and spacing on M3 (598).
1,491 of them touch VDD or VSS: beside each staging memory the power grid's
channel repair draws a narrow M7 strap pair at x = 169.9 to 170.3 um, 0.4 um
in front of the memory's halo, and ties it to every M2 rail with a via stack
on M3 to M6. That stack wall stands between the memory's 267 signal pins on M4
and the cells that drive them.

Spreading the top's cells
-------------------------

A rerun from synthesis with a placement density of 0.55 and one free site on
each side of every cell (padding in global and detailed placement) kept the
fullest 6 um square at 0.83 after the clock tree, against 0.96 in the globally
routed tile of ``tile-grt``. It cost timing:
setup -81.8 ps after the tree, hold repair stopped at -47.0 ps on scan inputs
(649 buffers, 3,320 endpoints, RSZ-0064), and at global routing setup was
-256.9 ps on the loader's data to cluster 3's port before the repair in the
incremental global router stopped on its own fault (GRT-0229, an edge usage of
65,535, an underflow). The settings went back to a density of 0.65 without
padding, and the tile was routed as it stood.

Routing on from a saved database
--------------------------------

The database of those two passes was routed again (eleven threads), to carry on
where they stopped. Both of its passes ended with exactly 6,138 markers and the
same count on every layer and rule, so the router mended none of the markers
that it had read with the wires. Carrying on from a saved database is therefore
no way to route the tile in parts. The route stage now takes a bound on the
router's passes from the level's settings (``route_passes``, four at the tile),
so that it ends, writes its database and reports what is left.

Routed tile
-----------

The route stage's command (``flow/detail_route.tcl`` of commit ``111ed6f``, four
passes), run on the globally routed tile of ``tile-grt`` on eleven threads with a
marker report after each pass as well, is the run ``tile-route``:

=====  ===========  ==========
Pass   Markers      Time (min)
=====  ===========  ==========
1      19,943       23.3
2      6,161        36.7
3      5,353        30.9
4      1,935        29.7
=====  ===========  ==========

The first two passes repeat the earlier runs on four and twelve threads marker
for marker. Wire length is 280,589 um with 231,563 vias. The 1,935 markers left
lie where the first ones did (``scripts/route_markers build/dpc_tile/route_drc.rpt``)::

   x 168-180, y 132-144 (spine, above staging memory 0)      368
   x 168-180, y 120-132 (spine, beside staging memory 0)     359
   x 168-180, y  36-48  (spine, below staging memory 0)      246
   x 168-180, y 144-156 (spine, under the row channel)       191
   x 180-192, y   0-12  (south strip, east of the middle)    149

They are shorts on M3 (412) and M2 (114), end-of-line keep-outs on M2 to M5 and
spacing on M3 and M5; 495 of them touch VDD or VSS. The ECO stage passed the
database on without repair, the final stage extracted it, and ``flow/gds.py``
streamed it with the routed cluster's GDS into one layout of 197 cells.

After extraction, with the routed cluster's timing views (one corner a session),
the final stage reports setup WNS -276.4 ps and TNS -3,645.9 ps at SS, on the
loader's data path to cluster 2's port (``_15385_`` to
``u_loader.g_port[2].u_tx.out_data[9]``), and hold -3.2 ps, from cluster 0 to the
loader's receive buffer. Its clock report reads insertion 241.5 to 746.0 ps over
2,957 clock pins of the top at SS without derate (skew 504.5 ps).

Sign-off run
------------

``signoff run signoff/dpc_tile.toml -j 12 --record`` on ``tile-route`` (commit
``111ed6f``, about 35 minutes) ended SIGNOFF FAIL. Every FAIL below comes from a row
of ``signoff/pending`` written before the tile was routed, under which nothing
failed any more: those checks pass, and their rows are gone. The OPEN checks are
the tile's misses, each now in ``signoff/pending`` with its figure::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   FAIL  antenna      0 of 1 items passed
   FAIL  placement    4 of 5 items passed
   PASS  size         2 of 2 items passed
   FAIL  grid         7 of 8 items passed
   OPEN  structure    5 of 7 items passed
   PASS  design       14 of 14 items passed
   OPEN  crossings    4 of 5 items passed
   FAIL  parasitics   3 of 4 items passed
   OPEN  electrical   2 of 13 items passed
   OPEN  macros       10 of 11 items passed
   OPEN  slack        33 of 45 items passed
   FAIL  corners      11 of 12 items passed
   PASS  bench        17 of 17 items passed
   OPEN  gatesim      0 of 24 items passed
   FAIL  power        4 of 5 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  equiv        5 of 6 items passed
   OPEN  clocks       10 of 13 items passed
   FAIL  exceptions   3 of 4 items passed
   FAIL  constrained  19 of 20 items passed
   FAIL  sdc          22 of 23 items passed
   OPEN  routing      4 of 35 items passed
   OPEN  ir           0 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  rtl          5 of 6 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  drc          3 of 16 items passed
   OPEN  levels       0 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed

A run of the nine checks that had failed on stale rows (``--only``, with the
rows removed) passed all eight that apply (antenna has no rules in the kit). A run
of the gate-level check alone after 532f5a7, whose cluster checks wait for a
reset, still stopped every run at 1 to 2 ns, now on the cluster's stall check and
the link transmit check: the power-up state can raise the cluster's reset for a
cycle before the real reset arrives.

The slack, clock and electrical figures time the clusters by their Liberty views;
``scripts/flat_timing`` times both routed netlists flat (``doc/checks.rst``).

Next
----

- The wall of power vias beside each staging memory: the top's rails there
  need another way to the grid than the channel repair's M7 straps, for example
  a strap pair at the strip's outer edge on M3 only, or rows left out of that
  strip with the memory's logic above and below it.
- The cells of the spine's south end and of the middle of the south strip need
  room: a lower density there, or a region with a partial blockage, without the
  timing cost that global padding had.
- The top's clock tree: its registers spread over 500 ps, the likely source of
  the top's hold buffers and of the hold misses in flat timing.
