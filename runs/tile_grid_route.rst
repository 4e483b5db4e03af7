Tile with the new grid
======================

The run ``tile-grid-route`` laid the replanned tile out again from its
floorplan with the grid of ``runs/tile_grid.rst``, the views of the signed-off
cluster ``cluster-keep`` (the LEF is byte-identical to that of
``cluster-strap``), hold repair of the APB outputs in shift, and the tile's ECO
stage turned on. The stages ran on the flow of ``d4a9ac4`` in a scratch
checkout: floorplan to global routing on four threads, detailed routing on
eight, the ECO on ten. The rails' stack patches were then taken out of the ECO
database by the code of ``c1344e1`` before the final stage (see below).

Routing
-------

The router was bound to eight passes and took 2 h 06 min:

=====  ========  =====  ========
Pass   Markers   Pass   Markers
=====  ========  =====  ========
1      15,715    5      913
2      4,236     6      818
3      3,649     7      799
4      1,155     8      761
=====  ========  =====  ========

Every one of the 761 markers lay in a box of 12 by 8 um at the foot of the
spine (x 162 to 174 um, y 0 to 8 um), where the south-edge pins fan out
between two M7 pairs, and 100 of them touched a VDD or VSS stack. The ECO stage
took the rails' stacks out of that box (360 vias). The stage's repair then
added 149 buffers for slew and capacitance, 418 hold buffers and 31 clock
buffers beside far registers, and rerouted 1,078 nets in six passes
(6,557, 1,410, 1,201, 769, 607 and 575 markers, 1 h 11 min). The 575 markers
left all lie in the same box, with no supply net among their top sources, so
the box holds more pins and cells than its tracks carry. Sign-off's LVS traces
56 shorts there.

The ECO took the stacks' vias out but left the M5 patches between them, and
sign-off's grid check found 72 patches of each rail cut off, which stopped the
drop check. The stage now takes both out. For this run the same code was
applied to the ECO database (144 patches) and the final stage and the GDS were
written again. The routing did not change.

Timing
------

=======================  ===================  ==============================================
Figure                   tile-scan-route      tile-grid-route
=======================  ===================  ==============================================
Setup, SS                -16.4 ps (5)         -96.6 ps (12), ``core_rst_n`` to a clock gate's
                                              enable
Hold, FF                 -4.7 ps (4)          -12.0 ps (25), cluster 0's ``ld_o_data`` into
                                              the loader
Hold in shift, SS        APB outputs missed   -4.7 ps (6), ``m_axi_rdata`` into the R station
Clock pins over 60 ps    52                   see the sign-off table below
=======================  ===================  ==============================================

The setup miss is the reset distribution register, which drives the enables of
the top's clock gates across the die through about 900 ps of buffers. The ECO's
clock buffer beside that register added 52 ps to its clock, and the repair,
which ran before the reroute and timed the new clock nets without wires, did not
see it. The hold misses are at the loader's receive entries behind cluster 0 and
at the AXI read station, each by a few buffers' worth.

Clock
-----

``scripts/clock_report`` on the final databases of both levels:

==========================  ==========  ==========  =========
Item                        SS          FF          Limit
==========================  ==========  ==========  =========
Top, latest cluster pin     223.1 ps    150.8 ps    255 ps
Top, cluster pins matched   9.0 ps      11.4 ps     30 ps
Tile, latest sink           567.1 ps    388.9 ps    595 ps
Tile skew                   121.6 ps    112.0 ps    100 ps
==========================  ==========  ==========  =========

Open
----

The congestion at the foot of the spine needs the floorplan: the south-edge pin
window, the port buffers and the stations there share 12 um of strip under the
west lane. The rail stacks should leave that box at the grid stage rather than
in the ECO. The ECO's clock buffers should be timed before the repair. The top's
hold cells are 13.76% of its logic area (limit 10%), and the tile's skew misses
by 12 to 22 ps.
