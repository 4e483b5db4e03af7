Partition budgets
=================

The cluster (``dpc_cluster``) is hardened once and placed four times in the
tile, so one set of port budgets must serve all the places that each of its sides
takes. The budgets are derived from the tile's port budgets and from the three
hops that a mesh word makes in one cycle, flop to flop: across the row channel,
across the spine, and across the tile edge to the neighbouring tile. The clock
insertion and the static IR drop are split between the two levels in the
same way, because their delays and drops add.

Every budget counts from the mean clock arrival at the registers of the level
that it constrains. An input delay ``d`` is the time outside the block, so the
signal reaches the pin ``d`` after the mean clock. An output delay ``d`` means
that the signal must reach the pin ``1111 - 33 - d`` ps after the mean clock
(the period less the setup uncertainty). Percentages are of the 1111 ps period.
Each measured figure names its run, and `Runs`_ gives its commit and command.

Tile budgets
------------

The tile's budgets are the specification's. They stand in the tile's
constraints and its sign-off limits.

==========================  ========  ==================  ==================  =====================
Tile ports                  Clock     Input (ps)          Output (ps)         Reason
==========================  ========  ==================  ==================  =====================
``mesh_*``                  clk       390 (35.1%), min 0  688 (61.9%), min 0  The neighbour abuts
``m_axi_*``                 clk       555 (50.0%), min 0  555 (50.0%), min 0  The specification
``apb_*``, ``irq``          pclk      5000, min 0         5000, min 0         The specification
``scan_in``, ``scan_out``   clk       444 (40.0%), min 0  444 (40.0%), min 0  Idle in function
Every port in shift         scan_clk  4000 of 10000       4000 of 10000       40% of the period
==========================  ========  ==================  ==================  =====================

The neighbour of a tile is the same design, so its 390 ps input delay is the
arrival of this tile's mesh outputs at the common pin. The output delay is then
1111 - 33 - 390 = 688 ps, and a word that leaves one tile's register reaches
the common pin by 390 ps and the other tile's register with 1111 - 390 - 390 =
331 ps left for setup, uncertainty and wire.

Hops
----

The floorplan fixes the distance of each hop. The tile's west and east pins lie
on the cluster pins, and the north and south pins are joined to their cluster
pins by a straight wire across the 12 um strip, with a port buffer in the
strip.

====================  =======================================  ==============  =======================
Hop                   Between                                  Distance (um)   Cells in the top
====================  =======================================  ==============  =======================
Row channel           N of clusters 0 and 1, S of 2 and 3      11.92           Repair buffers only
Spine                 E of clusters 0 and 2, W of 1 and 3      35.96           Repair buffers only
Tile edge, W and E    W of clusters 0 and 2, E of 1 and 3,     0 and 0.04      None
                      and the neighbouring tile's cluster
Tile edge, N and S    N of clusters 2 and 3, S of 0 and 1,     12.10 + 11.99   One port buffer in each
                      and the neighbouring tile's cluster                      tile's strip
====================  =======================================  ==============  =======================

A cluster output must reach its pin 300 ps after the mean clock, and a mesh
input may reach the cluster pin 460 ps after it:

* Between two clusters of a tile, the wire from 300 ps to 460 ps has 160 ps for
  the channel or the spine.
* At the tile edge, the output has 90 ps to reach the tile pin by 390 ps, and
  the input has 70 ps from the tile pin at 390 ps to the cluster pin at 460 ps.
  On the west and east edges no cell or wire can spend either share.
* Inside the receiving cluster, 1111 - 33 - 460 = 618 ps remain to its first
  register.

For hold, a mesh input may arrive 40 ps ahead of the receiving cluster's mean
clock. The top matches its four cluster clock pins within 30 ps, and the hold
uncertainty is 8 ps, so 38 ps are rounded up to 40 ps. A west or east input
joins the tile pin with no cell between, so the top cannot pad it, and the
cluster's own hold repair must cover that window behind its pins.

Cluster port budgets
--------------------

These are the budgets of the cluster's constraints, in function unless the
mode is named. The sign-off configuration holds the same figures in ns (for
the mesh ports, inputs from -0.040 to 0.460 ns and outputs from 0 to 0.778
ns).

===========================================  ======================  ===================================
Cluster ports                                Input (ps)              Output (ps)
===========================================  ======================  ===================================
Mesh inputs: ``mesh_*_i_data``,              460 (41.4%), min -40    None
``mesh_*_i_valid``, ``mesh_*_o_credit``      (-3.6%)
Mesh outputs: ``mesh_*_o_data``,             None                    778 (70.0%, pin by 300 ps), min 0
``mesh_*_o_valid``, ``mesh_*_i_credit``
``ld_i_data``, ``ld_i_valid``,               500 (45.0%), min 0      None
``ld_o_credit``
``ld_o_data``, ``ld_o_valid``,               None                    778 (70.0%, pin by 300 ps), min 0
``ld_i_credit``
``pm_clk_en``, ``rst_n``                     500 (45.0%), min 0      None
``pm_sleep_req``, ``pm_idle``,               None                    778 (70.0%, pin by 300 ps), min 0
``pm_wake_req``
``scan_in``, ``scan_out``                    444 (40.0%), min 0      444 (40.0%), min 0
Every port in shift                          4000 of 10000, min 0    4000 of 10000, min 0
===========================================  ======================  ===================================

Mesh links by side
~~~~~~~~~~~~~~~~~~

The word link and the four byte links of a side have the same budget. Each side
of the cluster serves two hops, one for each row or column that the cluster
can take.

====  =================================  =====================================  =================================
Side  Hops it serves                     Budget used                            Latest measured
====  =================================  =====================================  =================================
N     Row channel (clusters 0 and 1),    Out by 300 ps, in at 460 ps. 160 ps    Cluster: met at every corner in
      tile edge (clusters 2 and 3)       of channel wire, or 90 ps and 70 ps    both modes, worst output setup
                                         across the strips                      +31.4 ps at SS on a byte output
                                                                                (``cluster-activity``). Tile
                                                                                edge hop met, see below
S     Row channel (clusters 2 and 3),    As N                                   Cluster: met at every corner in
      tile edge (clusters 0 and 1)                                              both modes (``cluster-activity``).
                                                                                Tile edge hop met, see below
E     Spine (clusters 0 and 2), tile     Out by 300 ps, in at 460 ps. 160 ps    Cluster: met at every corner in
      edge (clusters 1 and 3)            of spine wire, or 0.04 um of wire at   both modes (``cluster-activity``;
                                         the edge                               hold on the word inputs was
                                                                                -26.5 ps at FF on
                                                                                ``cluster-strap``)
W     Spine (clusters 1 and 3), tile     Out by 300 ps, in at 460 ps. 160 ps    Cluster: met at every corner in
      edge (clusters 0 and 2)            of spine wire, or none at the edge     both modes (``cluster-activity``)
====  =================================  =====================================  =================================

The cluster's worst setup slack over all paths is +31.4 ps at SS, on the path
from a byte link sender's data register to ``mesh_n_byte_o_data[2]``, and its
worst hold slack is +9.4 ps at FF, from ``scan_in[0]`` into a byte link
sender's scan input, in both modes (sign-off of ``cluster-activity``). On
``cluster-strap`` the east word inputs missed hold by 26.5 ps, because the ECO
stage had rerouted the feed of their clock gates' leaf buffer and slowed it by
40 ps.

The hops themselves are timed at the tile, either flat over both netlists or
with the cluster's Liberty views:

========================  ===================================================  ===================================
Hop                       Latest measured                                      Run
========================  ===================================================  ===================================
Tile edge, every side     Setup at least +360.8 ps (S to N, SS), hold at       ``tile-activity`` with
                          least +79.7 ps (E to W, FF)                          ``cluster-activity``, flat timing
Row channel and spine     No figure of their own. Every path of the tile's     ``tile-activity``, sign-off slack
                          sign-off meets with the cluster's Liberty views,     at 36d24fb
                          setup by +10.0 ps at SS and hold by +4.4 ps at FF
                          at worst, both on paths inside the top
========================  ===================================================  ===================================

The edge hop is timed flat through both levels' netlists and sign-off's
parasitics, with each mesh output joined to its mirror input on an abutted copy
of the tile. The tile's Liberty view is optimistic against flat timing at that
hop by up to 9.9 ps of setup and 26.7 ps of hold at SS (``tile-activity``,
``scripts/edge_hop``), so keep that margin when the hop is timed with the
abstract.

Loader, power management and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader relays, the sleep controller and the reset distribution register sit
in the spine, the south strip and the row channel, at most one cluster side
from any cluster pin. Their signals get 500 ps on the way in, which leaves the
cluster 1111 - 33 - 500 = 578 ps, and must leave by 300 ps, which leaves the
top 778 ps for the wire across the spine and its receiving logic.

===================  =========================================  ===========================================
Ports                Where the other end stands                 Latest measured
===================  =========================================  ===========================================
``ld_i_*``,          The loader relay's output register and     Cluster: met (``cluster-activity``). Tile:
``ld_i_credit``      credit counter beside the pins             met in sign-off (``tile-activity``). Hold
                                                                had missed by 4.7 ps at FF on cluster 3's
                                                                ``ld_i_credit`` into its relay
                                                                (``tile-scan-route``)
``ld_o_*``,          The loader's receive buffer in the         Cluster: met (``cluster-activity``). Tile:
``ld_o_credit``      spine, with no relay                       met in sign-off (``tile-activity``), no
                                                                figure of its own
``pm_*``             The sleep controller in the top            Cluster: met (``cluster-activity``). Tile:
                                                                met in sign-off (``tile-activity``), no
                                                                figure of its own
``rst_n``            The top's distribution register in the     Cluster: met (``cluster-activity``). Tile:
                     middle of the south strip                  met in sign-off with the cluster's Liberty
                                                                views, but flat timing misses setup by
                                                                10.3 ps at SS from ``core_rst_n`` into
                                                                cluster 0's reset register
                                                                (``tile-activity``)
===================  =========================================  ===========================================

The tile's worst setup path in sign-off, +10.0 ps at SS, runs from the core
reset register ``core_rst_n`` to the enable of one of the top's clock gates,
and its worst hold path, +4.4 ps at FF, from ``u_loader.entry_fill[0]`` to
``u_loader_clock.gate_en`` (``tile-activity``). The clock of ``core_rst_n``
comes through a split buffer that the first ECO round added below its leaf,
which makes it one of the latest registers of the tile (573.7 ps at SS, see
`Clock share`_).

Clock and scan ports
~~~~~~~~~~~~~~~~~~~~

===============================  ===========================================  ===================================
Ports                            Budget                                       Latest measured
===============================  ===========================================  ===================================
``clk`` in function              1111 ps period, 33 ps setup and 8 ps hold    See `Clock share`_
                                 uncertainty
``clk`` in shift                 Named ``scan_clk`` in the cluster's shift    See `Clock share`_
                                 constraints, 10000 ps period
``scan_mode``, ``scan_en``       0 by case analysis in function. In shift     Cluster: met, ``scan_en`` setup
                                 ``scan_mode`` is 1 and ``scan_en`` is timed  +3955 ps at SS in shift
                                 as an input at 4000 ps                       (``cluster-activity``)
``scan_in``, ``scan_out``        444 ps each way in function, since they      Cluster: met, hold +9.4 ps at FF
                                 carry nothing with ``scan_en`` at 0          from ``scan_in[0]`` in both modes
                                                                              (``cluster-activity``)
===============================  ===========================================  ===================================

Clock share
-----------

The tile may take at most 595 ps of insertion to any register or memory clock
pin and 100 ps of skew across the partitions, the top and the memories. The
cluster's tree, built below its root gate with the clock gates as leaves, takes
290 to 330 ps. The top's trunk must cross the 98 um above staging memory 0,
where no buffer can stand, and reach the north clusters' pins about 280 um away.
The 595 ps are split from these two trees as built:

=======  =============================================  ============  ==================================  ===============================
Level    Budget                                         Share         Latest measured (SS)                Run
=======  =============================================  ============  ==================================  ===============================
Cluster  295 ps from its clock pin, driven as the       50% of the    260.5 ps, skew 67.8 ps (169.9 ps    ``cluster-fixes``, clock
         tile drives it, to every register and          insertion,    and 50.2 ps at FF)                  report
         memory clock pin, skew 70 ps                   70% of the
                                                        skew
Top      300 ps from the tile pin, test mux included,   50% and 30%   272.2 ps to the latest pin,         ``tile-centre`` routed, before
         to the four cluster pins, matched within                     matched within 29.8 ps (174.1 ps    its ECO, clock report
         30 ps                                                        and 10.8 ps at FF)
Tile     595 ps, skew 100 ps                            The sum       530.9 ps, skew 111.1 ps (341.3 ps   ``tile-centre`` routed, before
                                                                      and 78.0 ps at FF). Skew misses     its ECO, with ``cluster-clean``
                                                                      at SS
=======  =============================================  ============  ==================================  ===============================

The cluster's figures are from ``scripts/clock_report`` with sign-off's
parasitics; the tile's are from the routed database of ``tile-centre`` before
its ECO stage, with the flow's extraction, since that run was not finished or
signed off (``runs/clean_rebuild.rst``). The signed-off tile of the hand-off
views, ``tile-activity``, read 595.9 ps and 161.5 ps of skew at SS and 132.6 ps
at FF, with the cluster's registers counted with its input driving cell. The
split was derived again so that its shares add up to the tile's figure
(``doc/plan.rst``): the cluster is timed from its pin without the driving cell,
and the trunk delays the cluster pins until the middle of the clusters'
registers meets the middle of the top's, which needs about 480 ps at SS.

A first split of 400 ps and 195 ps left the top no room for its root, and the
pins were reached at 329 to 353 ps (``tile-relay``). The last routed tile, on
the earlier floorplan, read 783.3 ps and 176.4 ps of skew at SS
(``tile-route``), which misses both limits.

IR share
--------

The static drop may be 3% of the supply on each rail, from the tile's bump
points to each cell. The drops of the two levels add, so each level's sign-off
limit holds its own share.

=======  =====  ================================  ======================================  =============================
Level    Share  Where it is measured              Latest measured, VDD and VSS            Run
=======  =====  ================================  ======================================  =============================
Cluster  1%     From the cluster's M6 supply      0.997% and 0.905% over the workload     ``cluster-activity``,
                pins                                                                      sign-off at 0cff895
Top      2%     From the 32 bumps of each net to  1.81% and 1.76% over the workload       ``tile-activity``, sign-off
                the cells and cluster pins        (3.65% and 3.82% with the first grid)   at 36d24fb
Tile     3%     The sum                           2.81% and 2.67%                         Both runs above
=======  =====  ================================  ======================================  =============================

The cluster met its share once its M5 straps gained a pair beside the memory
halos, where row ends had been fed from one side (2.19% and 2.84% on
``cluster-gates``). On ``cluster-activity`` its VDD drop passes by only
0.02 mV, with 6.98 mV at a clock buffer beside quad 2's instruction memory. The
top's worst drops lie at the supply pins of cluster 3 (VDD) and cluster 1
(VSS). The top's estimate before routing, 1.47% and 1.70% on
``tile-fp4``, left out the clusters' current at full load. Each active 256x64
memory is counted at 1.5 mW and each 256x128 at 2.5 mW, which are estimates on
abstract models.

Runs
----

=====================  =======  ==========================  ======================================================
Run                    Level    Commit                      Command
=====================  =======  ==========================  ======================================================
``cluster-gates``      cluster  RTL 24fb24a, flow 0e3754e   Flow to GDS, ``signoff run signoff/dpc_cluster.toml
                                                            -j 6 --record``
``cluster-strap``      cluster  RTL 50c645e, flow 5511f7f   Flow to GDS with the ECO, then ``signoff run
                                                            signoff/dpc_cluster.toml -j 6 --record`` and
                                                            ``scripts/clock_report``
``cluster-final``      cluster  RTL 24fb24a, flow d340274   Flow to GDS without the ECO
``tile-fp4``           tile     RTL 532f5a7, flow 389d091   ``make build/dpc_tile/grt.odb LEVEL=dpc_tile
                                                            THREADS=4``, then ``scripts/grid_drop.tcl``
``tile-relay``         tile     RTL 50c645e, flow 9103b4a   The flow through global routing
``tile-scan``          tile     RTL 50c645e, flow 5407938   The flow's clock tree and global routing stages on
                                                            4 threads
``tile-scan-route``    tile     RTL 50c645e, flow 5407938   Detailed route of ``tile-scan`` (four passes), final
                                                            stage with the views of ``cluster-strap``, then
                                                            ``signoff run signoff/dpc_tile.toml --only`` on every
                                                            check but the bench, coverage, mutants, gate-level
                                                            runs and DRC at bdfb859
``cluster-rebuild``    cluster  RTL 50c645e, flow 9a13ce6   ``make`` from synthesis on a new machine, ``signoff
                                                            run signoff/dpc_cluster.toml -j 4 --record``
``tile-rebuild``       tile     RTL 50c645e, flow 9a13ce6   ``make`` from synthesis on the views of
                                                            ``cluster-rebuild``, ``signoff run
                                                            signoff/dpc_tile.toml -j 12 --record`` and
                                                            ``scripts/clock_report`` at 9a13ce6
``tile-route``         tile     RTL 24fb24a, flow 111ed6f   Detailed route (four passes), ``signoff run
                                                            signoff/dpc_tile.toml -j 12 --record``, and ``make
                                                            checks`` at 111ed6f with ``cluster-final``
``cluster-activity``   cluster  RTL 32f2966 and beb6d82,    ``make`` from synthesis to views on six threads
                                flow 0cff895                (detailed route and ECO on ten), the ECO stage again
                                                            on the routed database at 0cff895, ``signoff run
                                                            signoff/dpc_cluster.toml -j 3 --record`` at
                                                            0cff895, ``scripts/clock_report`` at 36d24fb with
                                                            sign-off's parasitics
``tile-activity``      tile     RTL 32f2966 and beb6d82,    ``make`` from synthesis on the views of
                                flow 36d24fb                ``cluster-activity``, three ECO rounds (1605f30,
                                                            then 1d9c56d and 36d24fb by hand on the round
                                                            before's database), ``make final`` and ``make views
                                                            gds``, ``signoff run signoff/dpc_tile.toml -j 14
                                                            --record`` at 36d24fb, ``scripts/clock_report``,
                                                            ``flat_timing`` and ``edge_hop`` at 36d24fb, each
                                                            run alone with sign-off's parasitics
=====================  =======  ==========================  ======================================================

The run records in ``runs/`` give the reports behind each figure.
