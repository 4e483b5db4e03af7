Tile clock tree
===============

Runs ``tile-head``, ``tile-root``, ``tile-root-b`` and ``tile-scan`` rebuilt
the top's clock tree on the replanned floorplan of ``tile-relay``, with the
final views of the cluster from ``cluster-gates``. Each ran the flow's clock
tree and global routing stages at 4 threads. Figures are at SS on
global-routing parasitics (``estimate_parasitics -global_routing``), read with
the slow views.

Cause
-----

On ``tile-relay`` the four cluster pins were reached in 335.1 to 361.7 ps. The
test mux is an AO22 cell. There it drove the trunk and the root buffer of the
top's own tree, 32.8 fF with 203 ps of slew, in 115.1 ps, and the first trunk
buffer stood 98 um away, past staging memory 0. ``tile-head`` gave the trunk a
buffer of its own beside the mux and made the trunk SLVT, which brought the
pins to 303.5 to 318.6 ps, but the mux still drove the top's tree::

     3   25.1  157.7  100.9  658.2 v u_clock_root.u_core_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
               157.7    1.2  659.4 v clock_trunk_head/A (BUFx12f_ASAP7_75t_SL)
     2   27.7   26.7   43.1  702.5 v clock_trunk_head/Y (BUFx12f_ASAP7_75t_SL)
                99.3   31.6  734.1 v clock_trunk_4/A (BUFx12f_ASAP7_75t_SL)

Added to the cluster's own insertion (309.0 ps at SS on ``cluster-gates``),
the pins left the tile above 595 ps.

Fix
---

The flow now drives the trunk and the top's tree from one buffer placed beside
the mux (``clock_trunk_head``), so the mux sees one load, and the trunk, the
top's tree, its pads and the memories' clock buffers are SLVT (settings of the
tile's back end). The clock buffers are a few hundred of the top's cells, so
the SLVT share barely moves.

=============================  =================  =================  =================
Figure (SS, global routing)    ``tile-relay``     ``tile-head``      ``tile-scan``
=============================  =================  =================  =================
Test mux delay                 115.1 ps           100.9 ps           33.6 ps
Cluster pins                   335.1 to 361.7 ps  303.5 to 318.6 ps  238.3 to 249.6 ps
Top registers                  239 to 628 ps      551 to 622 ps      514 to 582 ps
Setup WNS                      0.0 ps             0.0 ps             -1.8 ps
Hold WNS                       -17.9 ps           -22.1 ps           +2.1 ps
=============================  =================  =================  =================

The top's tree is still padded until its registers' median meets the
clusters' registers (the pin arrival plus the insertion in the cluster's
slow view), which is the balancing target of row R3-3 of the design review.

Open
----

* The latest top register is one of six credit and pointer registers of
  ``u_loader_relay3``, at 581.8 ps. Their leaf buffer
  (``clkbuf_4_14__f_core_clk_regs``) stands in the spine at (175.6, 68.6) um
  and reaches them in the row channel at about (250, 177) um through a repair
  buffer, with 159 ps of slew at the pins. The relay's cells also lie partly
  outside their placement region. The builder's obstruction-aware option
  (``tile-root-b``) gave the same tree.
* The builder balances the ungated ``core_clk_regs`` branch against the
  loader's gated branch with a chain of 17 BUFx12f delay buffers (65 in the
  whole tree), about 280 ps. The chain costs clock power in idle.
* With the cluster's 309 ps the insertion is about 558 ps through the pins and
  582 ps at the top's latest register, within 595 ps, and the spread across
  the tile is close to the 100 ps limit. The clock report on a routed tile has
  not been run.

Routed
------

``tile-scan-route`` carried ``tile-scan``'s flow (5407938), with the early
views of ``cluster-grid`` from its globally routed database, through detailed
routing on 4 threads in the bound of four passes (3 h 15 min), the ECO stage
(no repair at the tile) and the final stage, whose timing reads the final
views of ``cluster-strap``:

==============================  ================================================
Figure                          ``tile-scan-route``
==============================  ================================================
Router markers after each pass  14,450, 3,287, 2,739, 212 (1,935 after four
                                passes on the earlier floorplan)
Markers left, by kind           97 metal spacing, 42 end-of-line keep-out, 35
                                recheck, 26 shorts, 12 cut and end-of-line spacing
Setup WNS, TNS (SS)             -16.4 ps, -49.6 ps: the loader's enable
                                register ``_19547_`` to ``u_loader.g_port[3]``
                                and the core reset to a clock gate's enable
Hold WNS                        -4.8 ps, cluster 3 to its relay's credits
==============================  ================================================

The run shows that the replanned tile routes far better than the earlier one,
but not yet clean within four passes.


Sign-off subset
---------------

``signoff run signoff/dpc_tile.toml --only`` with every check but the bench,
coverage, mutants, gate-level runs and DRC, at commit bdfb859 on the database
of ``tile-scan-route`` and the final views of ``cluster-strap``:

* Pass: lock, placement, size, grid, structure, corners, design, power,
  constrained, exceptions, and equivalence and RTL comparison, which failed
  before on cluster 0's chain inputs and now pass with the chains stitched
  behind cluster 3.
* Crossings pass their items, but the entry for the lockup latches into
  cluster 0 matched nothing, since no chain enters cluster 0 from the top any
  more. It was removed.
* Slack: setup -16.4 ps at SS, hold -4.7 ps at FF (a handful of endpoints
  each). The APB outputs met hold in shift only because their budget counted
  from the APB branch, which the constraint check rejected (minimum output
  delay +0.287 ns against the mean). The budget counts from the mean again.
* Drop: 3.65% on VDD and 3.82% on VSS, worst at cluster 3's supply pins, in
  the north-east, against 2%. The estimate of ``scripts/grid_drop.tcl``
  (1.47% and 1.70%) was wrong by that much.
* Parasitics: the 592 west and east mesh nets carry none, since each tile pin
  lies on its cluster pin.
* The 592 west and east mesh ports meet logic with no port buffer, as review
  row R3-6 feared. Clock slew 134.9 ps at TT on 52 pins, 85 pins over the slew
  limit at SS, 11 over the capacitance limit, 212 routing markers, and LVS not traced because
  the cluster in the GDS is not the one that the layout was made with.

The picture of ``tile-scan-route`` that this run drew from its GDS was later
replaced in ``runs/dpc_tile.png`` by that of a later run, named in the README.
