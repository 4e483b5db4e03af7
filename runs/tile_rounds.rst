Two repair rounds in the tile's ECO
===================================

On tile-rebuild the ECO's repair cleared setup (+10.9 ps), hold (+10.1 ps) and
slew on the extracted wires, and its reroute then left setup at -13.5 ps, hold
at -3.6 ps and two pins over the slew limit. The repair times the buffers and
clock splits that it adds without wires, and legalization moved some of its 482
cells up to 32.6 um. The register-tree move of far registers did not reach the
top's level-4 buffers (``runs/tile_rebuild.rst``).

The run ``tile-rounds`` took tile-rebuild's routed database through the ECO of
``9d1b731`` on twelve threads. The ECO there moves far registers to the nearest
level-4 buffer as well, splits a register whose SS clock slew exceeds 60 ps even
when it launches near its setup limit, and repairs in a second round, in a
session of its own, on the extraction of the first round's wires.

First round
-----------

The first round moved 88 registers and split off 19 groups onto clock buffers
of their own, keeping none on a far buffer. The repair added 152 buffers for
slew, mended 46 setup endpoints (-19.2 ps to +10.9 ps) and added 265 hold
buffers. Its reroute of 880 nets took 58 min, with one restart for DRT-1231,
and left 4,057, 368, 245, 4 and 0 markers. The flow's report on the extraction
after it, with the clusters' early arcs derated as in the repair, showed:

===================  ===============  ===============
Figure               tile-rebuild     first round
===================  ===============  ===============
Setup at SS          -13.5 ps         -26.2 ps
Hold                 -3.6 ps          -7.5 ps
Pins over 320 ps     2                2
===================  ===============  ===============

Second round
------------

The second round repaired 5 slew nets, 20 setup endpoints (-26.2 ps to
+13.7 ps) and 447 hold endpoints with 386 hold buffers, whose worst came to
+5.1 ps against the 10 ps margin (RSZ-0064). Its reroute of 807 nets stopped
three times with DRT-1231: at once on the scan enable pin of
``u_loader_relay0`` that had stopped the first round, then late in a pass on a
scan enable pin of ``u_loader_relay1`` and on a scan input of
``u_loader.g_port[0].u_rx``. Each stop started the route again from its first
pass. The fourth start left 2,637, 1,034, 1,016 and 709 markers in its first
four passes, at 12 to 26 min a pass.

Outcome
-------

The run was stopped in the fifth pass of that fourth start, 4 h 20 min after
the ECO began, because the markers fell too slowly (1,034, 1,016, 709) to
end clean in time for sign-off. The second round's reroute had not finished,
so its timing after routing is unknown, and no sign-off was run on it. The
change was reverted (``2f6178f``), so the flow on main is again the one that
built tile-rebuild, whose figures stand in the README and ``signoff/pending``.

The second round added 386 hold buffers, against 265 in the first. All three
restarts of the second round came on scan pins (``SE`` or ``SI``) of entry
registers in the relays and loader ports. Within a round, each pin stopped the
router once and not again after its net's wires were destroyed (the pin of
``u_loader_relay0`` stopped both rounds), so the likely cause is a new cell
beside a routed pin that took its access point. This was not checked cell by
cell. The next attempt should route the pins of every cell that abuts a new one
again from the start, rather than wait for the router to stop on them, and
should give the second round's hold repair a smaller margin than the first,
since 447 endpoints lay within the 10 ps margin and only a few missed.

For about 70 min of the second round's reroute a cluster build ran beside it
on ten threads, so the pass times are not those of a run on its own.
