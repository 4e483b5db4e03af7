Both levels rebuilt from the committed files
============================================

The machine that held every earlier database was replaced, so both levels were
built again from synthesis with ``make`` on the flow of ``9a13ce6``, in a new
``build/``: the cluster as ``cluster-rebuild`` (eight threads, detailed routing
and the ECO on ten) and the tile as ``tile-rebuild`` on the cluster's new views
(eight threads, detailed routing and the ECO on twelve).

Cluster
-------

The cluster came out as ``cluster-keep`` had. The detailed route took 21 passes
in 33 min from 16,241 markers in the first pass to 0, the ECO moved the same
far registers, added or resized 45 cells and rerouted 116 nets to 0 markers,
and its report after the ECO gives setup met and hold +6.32 ps. The whole
build, synthesis to views and GDS, took 1 h 12 min.

``signoff run signoff/dpc_cluster.toml -j 4 --record`` at ``9a13ce6`` gave
SIGNOFF PASS with 28 checks, and the 23 figures that it wrote to
``runs/signoff.csv`` equal those of ``cluster-keep``.

Tile
----

Floorplan to global routing took 9 min. Global routing ended with setup met
at its 10 ps margin and hold -14.0 ps with the clusters' early arcs derated
(the loader relay of cluster 0), after 3,213 hold buffers at the tree and 844
at global routing. The detailed route gave the same markers pass by pass as
``tile-pins`` (13,402 / 3,028 / 2,426 / 137 / 19 / 2 / 2 / 0) in 1 h 26 min.

The ECO then added 152 repair buffers and 260 hold buffers, added 24 clock
buffers beside far registers, kept two registers on their far buffers for setup, and
rerouted 875 nets. Its reroute left 4,214, 378, 249, 3, 1, 1 and 0 markers, so
the seventh pass of the new bound of ten cleared the marker that ``tile-pins``
kept after six. After the ECO the flow reports setup -13.5 ps at SS and hold
-3.6 ps with the clusters' early arcs derated, as on ``tile-pins``.

The ECO's new rule for registers kept on a far clock buffer did nothing: both
kept registers, ``u_loader.g_port[2].u_rx.head_valid`` (-22.7 ps of setup) and
``u_loader.g_port[3].u_rx.read_ptr[1]`` (53.2 ps), already hang on BUFx12f
buffers. Their clock is slow because of the wire, not the driver. At SS,
``head_valid`` sees 124.8 ps of clock slew and 41.1 ps of wire delay from its
buffer ``clkbuf_4_7__f_core_clk_regs``, which stands about 100 um away.

Cause of the far registers
--------------------------

The top's register tree ends in 16 level-4 buffers (``clkbuf_4_*__f_core_clk_regs``),
not in buffers named as leaves, so the ECO's move of far registers to the
nearest leaf of their branch never applied to it. The relays and loader ports
beside each cluster's loader pins hang on those buffers from 40 to 136 um away.

GDS
---

The first sign-off run on this database stopped LVS before tracing:
``dpc_cluster is not drawn as in its library``. The tile's DEF and the
cluster's DEF both name a generated via ``VIA45_1_2_58_58`` (and
``via5_6_120_288_1_2_58_322``) with other cuts, and the stream merge kept the
tile's cell, so every cluster inside the tile was drawn with the tile's via.
``flow/gds.py`` now renames the level's own via where a block draws one of the
same name otherwise (``b912fd3``). The cluster's 154 cells in the tile's GDS
then equal its own stream, cell by cell. Only the tile's GDS was written again;
the cluster's stream, which has no block to merge, is unchanged.

Probe of a changed ECO
----------------------

A copy of the ECO was run on this routed database as ``tile-eco2``, with two
changes: the move of far registers to the nearest leaf of their branch also
takes the top's level-4 register-tree buffers as leaves, and a register kept
for setup gets its own clock buffer all the same when its clock slew at SS
exceeds 60 ps. It moved 88 registers, among them ``head_valid`` from 102.6 um
to 46.0 um of its buffer and the relay of cluster 3 from 135 um to 57 um, split
19 groups off and kept none. Its repair reported setup met at +10.9 ps, with the
moved and new clock nets timed without their wires. The probe ran on three
threads beside the main run and was stopped in its first reroute pass to free
the cores for the tile's sign-off. Started again on ten threads after the
sign-off, its first reroute pass left 4,057 markers (4,214 in the main ECO),
and it had not ended when these records were written, so its routed result is
unknown, and the change is not in the flow.

Sign-off
--------

``signoff run signoff/dpc_tile.toml -j 12 --record`` at ``9a13ce6``, on the GDS
written by the stage of ``b912fd3``, passed 23 checks. Routing, DRC and LVS
passed every item and failed only on their pending rows, which are now removed.
``signoff run signoff/dpc_tile.toml --only routing,drc,lvs`` with the committed
pending list then passed all three on the same database (its own output
folder, not recorded).

=======================  ==============================  ==============================
Item                     tile-grid-route                 tile-rebuild
=======================  ==============================  ==============================
Router markers           575 after the ECO               0
LVS                      56 shorts                       no short, no open
DRC                      V6 spacing at 3,799 rail vias   0 markers on 260 of 1,296 windows
Setup at SS              -96.6 ps, 12 endpoints          -13.5 ps, 2 endpoints
Hold at FF               -12.0 ps, 25 endpoints          -3.6 ps, 8 endpoints
Clock slew at TT         54.6 ps                         89.4 ps on 2 pins (limit 60)
Slew at SS               passed                          0.335 ns on 2 pins (limit 0.32)
Drop, VDD and VSS        1.87%, 1.82%                    1.87%, 1.82%
Tile skew, SS and FF     121.6 ps, 112.0 ps              96.1 ps, 100.7 ps
=======================  ==============================  ==============================

::

  FAIL  slack  setup/func/SS: -0.013544 ns, u_loader.send_ptr$_SDFFE_PN0P_/QN to
        u_staging_buffer.macro_write_data[255]$_DFFE_PP_/D; 2 of 9466 endpoints miss
  FAIL  slack  hold/func/FF: -0.003621 ns, u_loader.g_port[3].u_rx.entry[11]$_DFFE_PP_/QN to
        u_loader.g_port[3].u_rx.count[2]$_SDFF_PN0_/SI; 8 of 9417 endpoints miss
  FAIL  clocks slew/func/TT: 89.366 ps (at most 60), u_loader.g_port[2].u_rx.head_valid$_SDFF_PN0_/CLK
  FAIL  electrical slew/func/SS: 2 pins over; worst output993/A 0.3347 ns (at most 0.32)

The hand-off views written from this database equal the committed ones of
``tile-pins`` byte for byte, and the tile's levels check passed against the
cluster's own run. Flat timing of both routed netlists finds setup -15.0 ps at
SS (``core_rst_n`` into cluster 0's reset register) and the same hold miss of
-3.6 ps at FF. DRC judges a drawn sample of windows, as sign-off's note says.
