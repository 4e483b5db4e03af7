Tile power grid
===============

The routed tile of ``tile-scan-route`` dropped 3.65% on VDD and 3.82% on VSS
over the sustained workload, against the top's 2% share, with the worst point
at cluster 3's supply pins. Its standard cells, at most 0.95% in the run below,
were not the problem.

Cause
-----

Sign-off's drop check draws each hardened cluster's current, 54.8 mW over the
workload, at the centre of each of its M6 pin straps: one node per strap, 80.73
um from the cluster's west edge. So about 4 mA of each strap enters the top's
grid at one point, through the nearest M6 to M7 via (six cuts at 8.2 ohm each)
and the 0.288 um strap between that point and the via. With M7 pairs every 6.48
um counted from the staging memories, that point lay 0.76 um from a VDD strap
in the west clusters and 2.26 um in the east ones, and the east clusters were
2.6 mV worse. Above M7, the 1.6 um M8 and M9 pairs every 10.8 um spread the
current of 32 bumps of each net across the die, and their own share was about
1% of the supply.

Probes
------

Each probe took the routed database of ``tile-scan-route``, replaced its grid
with the one that ``flow/pdn.tcl`` then drew (``scripts/grid_probe.tcl``), and
ran sign-off's drop check on it in a scratch checkout
(``signoff run signoff/dpc_tile.toml --only ir``, with the cluster's sign-off
run of ``cluster-strap`` beside it for the cluster's power):

===========================================  ======  ======  =====================
Grid                                         VDD     VSS     Worst point
===========================================  ======  ======  =====================
First grid (sign-off of tile-scan-route)     3.65%   3.82%   ``u_cluster3``
M8 and M9 2.0 um wide, every 6.0 and 7.2 um  2.43%   2.41%   ``u_cluster3``
And M7 every 6.5808 um from the pin centre   2.00%   2.02%   ``u_cluster3``, ``u_cluster2``
And a second M7 pair flanking the centre     1.79%   1.79%   ``u_cluster3``
===========================================  ======  ======  =====================

The first probe was run without the cluster's sign-off run beside it, and the
check then gave each cluster 0 mW and read 0.47% and 0.82%, with no note that
the cluster's power was missing. That figure is not used.

Fix
---

M8 and M9 carry no signal at the tile, so their pairs are as wide as M8 allows
(2.0 um) and as close as the wide-metal spacing allows. The M9 pitch of 7.2 um
divides the 43.2 um bump pitch, so every bump point still lies on a strap of its
net. The M7 pitch of 6.5808 um divides the 197.424 um between the west and east
clusters, so one pair straddles the pin centre of every cluster, and a second
pair flanks it. The pair nearest a staging memory stands 3.0 um in front of its
halo, 1.2 um closer than before. Each rail now reaches M7 through two cuts on
each via layer, which narrows the stacks' pads on M3 to M5 from 0.53 um to 0.12
um at most. The full-width pads made a wall beside every strap in the spine,
and 94 of the 212 markers left by ``tile-scan-route`` were M3 spacing against
them.

Open
----

The figures above judge the new grid under the old placement and routing. The
rerouted tile is judged by its own sign-off run. The drop at each cluster's
pin centre is a property of how the check lumps a hardened block's current;
spread over the cluster's crossings, as the cluster draws it, the top's drop
would be lower, but no check of the project measures that.
