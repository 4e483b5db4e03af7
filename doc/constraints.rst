Constraints
===========

Each level is timed in two modes, functional (``func``) and scan shift
(``shift``), and each mode has its own SDC file. The times are in ps and the
loads in fF, the units of the ASAP7 Liberty files.

=====================================  ===========  =====  =============================
File                                   Level        Mode   Clocks
=====================================  ===========  =====  =============================
``constraints/dpc_tile.func.sdc``      dpc_tile     func   ``clk`` 1111, ``pclk`` 10000
``constraints/dpc_tile.shift.sdc``     dpc_tile     shift  ``scan_clk`` 10000, ``pclk`` 10000
``constraints/dpc_cluster.func.sdc``   dpc_cluster  func   ``clk`` 1111
``constraints/dpc_cluster.shift.sdc``  dpc_cluster  shift  ``scan_clk`` 10000 on port ``clk``
=====================================  ===========  =====  =============================

In shift the tile's test muxes hand ``scan_clk`` to every clock root, so the
clock that reaches a cluster's ``clk`` port is named ``scan_clk`` in the
cluster's shift file. That holds each mode to its own period.

Every file sets the same margins: a setup uncertainty of 33 ps, a hold
uncertainty of 8 ps, and derates of 5% early and late on cell and net delays.
The SRAM models are typical only, so the fakeram cells get 10% instead. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

Modes
-----

=============  ======================  =======================
Port           func                    shift
=============  ======================  =======================
``scan_mode``  0 by case analysis      1 by case analysis
``scan_en``    0 by case analysis      free, timed as an input
=============  ======================  =======================

Port budgets
------------

A budget is the time outside the block, counted from the mean clock arrival
at the block's registers. Each file sources ``/opt/signoff/sdc.tcl`` and takes
its reference from ``at_mean_arrival``. Before the clock tree exists this is
the ideal clock. Once the tree is built, read the file again with
``clock_tree_built`` set, so that the budgets follow the tree. An output
budget ``d`` means that the signal must reach the pin ``1111 - 33 - d`` ps
after the mean clock arrival.

The tile's budgets are those of the specification.

==================================  =========  ==========  ===========
Tile ports                          Clock      Input (ps)  Output (ps)
==================================  =========  ==========  ===========
``mesh_*``                          ``clk``    390         688
``m_axi_*``                         ``clk``    555         555
``apb_*``, ``irq``                  ``pclk``   5000        5000
``scan_in``, ``scan_out``           ``clk``    444         444
every port in shift                 scan_clk   4000        4000
==================================  =========  ==========  ===========

The neighbour of a tile is the same design, so its 390 ps input delay is the
arrival of our mesh outputs at the shared pin. The output delay is therefore
1111 - 33 - 390 = 688 ps, and a hop across the tile edge closes in one cycle.
The scan data ports carry nothing while ``scan_en`` is 0. They get 40% of the
period in ``func`` so that their paths stay checked, and every port gets 40%
of the shift period in ``shift``.

Cluster budgets
---------------

A word hop between clusters is one cycle, flop to flop, across the 12 um row
channel, the 36 um spine or the tile edge, and it closes flat. The cluster
budgets are chosen so that each of these hops fits.

* A cluster output must reach its own pin 300 ps after the mean clock. The
  output delay is 1111 - 33 - 300 = 778 ps.
* At the tile edge, the wire to the tile pin takes the next 90 ps at most (the
  west and east mesh ports have no port buffer at the top, and the wire is
  0.04 um east and west and 12 um north and south with a port buffer), so the output reaches the tile pin by 390 ps, as the tile
  budget demands.
* A mesh input reaches the tile pin at 390 ps and the cluster pin at 460 ps,
  after at most 70 ps of wire in the tile. That leaves the cluster
  1111 - 33 - 460 = 618 ps to its first register.
* Between two clusters, the same figures leave 160 ps (300 ps to 460 ps) for
  the wire across the channel or the spine, which needs well under half of
  that.
* A mesh input may arrive 40 ps ahead of the cluster's mean clock (an input
  delay of -40 ps at its minimum). The west and east tile pins lie on the
  cluster pins, so no cell of the top can add hold delay there, and the top's
  four cluster pins may differ by 30 ps. The cluster's own hold repair holds
  that window and the 8 ps hold uncertainty.

The loader, the sleep controller and the reset distribution register sit in
the spine and in the middle of the south strip, at most one cluster side from
any cluster pin. Their signals get 500 ps on the way in and leave by 300 ps.

=============================================  ==========  ===========
Cluster ports                                  Input (ps)  Output (ps)
=============================================  ==========  ===========
``mesh_*``                                     -40 to 460  778
``ld_*``, ``pm_*``, ``rst_n``                  500         778
``scan_in``, ``scan_out``                      444         444
every port in shift                            4000        4000
=============================================  ==========  ===========

Exceptions
----------

The files contain no false path on a whole clock and no clock group. Each
exception below has its reason written above it in the file.

* ``rst_n`` and ``presetn`` at the tile assert at any time and release
  through the reset synchronizers. Each is bounded by ``set_max_delay
  -ignore_clock_latency`` to one period of its own clock and has no hold
  check.
* ``clk`` and ``pclk`` are asynchronous. Every crossing lands on a two-stage
  synchronizer or on data that a synchronized four-phase handshake holds
  still. Both directions are bounded to 1111 ps with ``set_max_delay
  -ignore_clock_latency`` and have no hold check.

In ``shift`` the tile's file adds two exceptions, one for each class of path
that shifting never uses. Shifting moves data only from a register's output to
the next scan input (``SI``) along the chains, with ``scan_en`` at 1, and the
paths that it does use (the chain links, the lockup latches and ``scan_en``
itself) stay timed and are repaired for hold in the flow.

* ``rst_n`` and ``presetn`` keep their functional treatment, bounded to one
  shift period with no removal or hold check. The tester holds both deasserted
  while the chains shift, and the reset synchronizers are on no chain.
* The path from the APB request register to the request synchronizer's first
  stage has no hold check. That stage is on no chain, and no pattern can rely
  on what a synchronizer captures. Its setup check at the shift period stays.
  The functional file covers the same path as the ``pclk`` to ``clk`` crossing.
* The paths from the APB request registers to the core's ``access_*``
  registers (43 scan flops) keep both checks, since a capture cycle loads these
  flops from the request registers on the other branch of the test muxes. The
  flow's repair sessions time them from ``pclk`` to ``clk`` with both clocks'
  edges at their roots, as the shift clock has them.

The APB outputs and ``irq`` keep their hold check in shift, as sign-off requires
of every clocked port. They leave from the APB branch of the test muxes, about
300 ps ahead of the mean arrival on the core branch that the shift budget counts
from, so they miss hold in shift until the flow repairs them in that mode. A
hold budget counted from their own branch's clock is no fix: against the mean
it is a minimum output delay of about +290 ps, looser than the specification's
0 ps, and sign-off's constraint check rejects it.

A hold check on the crossing paths in shift measures the difference in insertion
between the two branches of the test muxes (280 to 300 ps on the tile laid out
with the replanned floorplan, before hold repair), and the hold buffers on the
43 paths into the ``access_*`` registers make up that difference.

Checking the files
------------------

The flow reads the functional file at every stage and stops when a name in it
matches nothing. ``make ci-place`` reads both cluster files on the globally
placed cluster and fails on an unconstrained endpoint. Run ``signoff run
signoff/dpc_cluster.toml --early build/dpc_cluster/global.odb`` to hold the
files to the locked limits.
