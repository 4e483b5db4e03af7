Runs
====

Each row is a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the locked uncertainty, with ideal clocks
before the clock tree and estimated wire parasitics before routing. Areas are
standard cells and macros over the core. The record named in the last column
explains the run. ``runs/signoff.csv`` holds the figures of the last whole sign-off
run of each level, written by ``signoff run signoff/LEVEL.toml --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-depth
     - cluster
     - b116fd0
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,106
     - first_synthesis
   * - place-1
     - cluster
     - b116fd0
     - global placement
     - -623
     - -590,185
     - not run
     - not run
     - not run
     - 14,132
     - cluster_stall
   * - place-2
     - cluster
     - 07fe27d
     - detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 14,209
     - cluster_stall
   * - place-3
     - cluster
     - 24fb24a
     - global placement
     - -0.6
     - -1.75
     - not run
     - not run
     - not run
     - 14,134
     - cluster_stall
   * - place-3
     - cluster
     - 24fb24a
     - detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 14,134
     - cluster_stall
   * - place-1
     - tile
     - 07fe27d
     - detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 110,080
     - cluster_stall
   * - cts-final
     - cluster
     - 24fb24a
     - clock tree (flow 0aadda5)
     - 0.0
     - 0
     - +9.2
     - not run
     - not run
     - 15,255
     - cluster_clock_tree
   * - cts-final
     - cluster
     - 24fb24a
     - global route
     - -2.1
     - -2.1
     - +5.7
     - 0
     - not run
     - 15,332
     - cluster_clock_tree
   * - cluster-final
     - cluster
     - 24fb24a
     - detailed route, sign-off (flow d340274)
     - -33.5
     - -131.9
     - -3.8 (FF)
     - 0
     - 0
     - 15,332
     - cluster_route
   * - tile-grt
     - tile
     - 24fb24a
     - clock tree (flow 5fbd82d)
     - -15.6
     - -34.3
     - +3.5
     - not run
     - not run
     - 110,040
     - tile_global_route
   * - tile-grt
     - tile
     - 24fb24a
     - global route
     - -205.1
     - -439.1
     - +7.1
     - 0
     - not run
     - 110,119
     - tile_global_route
   * - tile-grt
     - tile
     - 24fb24a
     - detailed route, stopped
     - not run
     - not run
     - not run
     - 0
     - about 5,300
     - 110,119
     - tile_global_route
   * - tile-pad
     - tile
     - 24fb24a
     - global route, density 0.55 and padding, stopped (GRT-0229)
     - -256.9
     - not run
     - -47.0 (after the tree)
     - 0
     - not run
     - 110,195
     - tile_route
   * - tile-route
     - tile
     - 24fb24a
     - four passes of detailed route, final, sign-off (flow 111ed6f)
     - -276.4
     - -3,645.9
     - -3.2 (FF)
     - 0
     - 1,935
     - 110,119
     - tile_route
   * - eco-1
     - cluster
     - 24fb24a
     - ECO repair on cluster-final, routing stopped
     - +10.9 (estimated)
     - 0 (estimated)
     - +10.0 (estimated)
     - not run
     - not run
     - not run
     - cluster_route
   * - tile-fp1
     - tile
     - 532f5a7
     - global route, reroute after repair stopped (flow c11bb7d)
     - -131.9 (before repair)
     - not run
     - not run
     - 0
     - not run
     - 109,709
     - tile_floorplan
   * - tile-fp2
     - tile
     - 532f5a7
     - global route, failed (flow 9e58832)
     - -1.4 (after the tree)
     - -2.8 (after the tree)
     - -26.5 (after the tree)
     - 37,343
     - not run
     - 109,731
     - tile_floorplan
   * - tile-fp3
     - tile
     - 532f5a7
     - clock tree, hold repair stopped (RSZ-0060, flow a39f6d5)
     - not run
     - not run
     - -27.3 (after the tree)
     - not run
     - not run
     - not run
     - tile_floorplan
   * - tile-fp4
     - tile
     - 532f5a7
     - global route (flow 389d091)
     - -36.6
     - -105.0
     - -25.3
     - 0
     - not run
     - 109,578
     - tile_floorplan
   * - tile-fp5
     - tile
     - 532f5a7
     - global route, repair stopped (flow 389d091, density 0.45)
     - -194.3 (before repair)
     - not run
     - -17.1 (after the tree)
     - 0
     - not run
     - 109,559
     - tile_floorplan
   * - cluster-gates
     - cluster
     - 24fb24a
     - clock tree (flow fbab168)
     - 0.0
     - 0
     - +9.7
     - not run
     - not run
     - 14,709
     - cluster_clock_tree
   * - cluster-gates
     - cluster
     - 24fb24a
     - global route, double-width clock nets (flow fbab168)
     - +20.9
     - 0
     - +9.1
     - 0
     - not run
     - 15,045
     - cluster_clock_tree
   * - cluster-gates-b
     - cluster
     - 24fb24a
     - global route, 30 ps padding budget, not taken
     - -65.0
     - -148.2
     - +13.0
     - 0
     - not run
     - 15,050
     - cluster_clock_tree
   * - cluster-gates
     - cluster
     - 24fb24a
     - detailed route with double-width clock nets, stopped after six passes
     - not run
     - not run
     - not run
     - 0
     - 392
     - 15,045
     - cluster_route
   * - cluster-gates
     - cluster
     - 24fb24a
     - global route, double-spacing clock nets (flow 0e3754e)
     - +21.3
     - 0
     - -1.7
     - 0
     - not run
     - 15,105
     - cluster_route
   * - cluster-gates
     - cluster
     - 24fb24a
     - detailed route, final, sign-off (flow 0e3754e)
     - -9.3
     - -9.3
     - met (+2.1 in the flow)
     - 0
     - 0
     - 15,105
     - cluster_route
   * - tile-relay
     - tile
     - 50c645e
     - global route with the loader relays and the final views of cluster-gates (flow 9103b4a)
     - 0.0
     - 0
     - -17.9
     - 0
     - not run
     - 110,220
     - tile_floorplan
   * - tile-trunk-b
     - tile
     - 50c645e
     - clock tree with a buffer beside the root mux, stopped in global routing, not taken
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - tile_floorplan
   * - tile-head
     - tile
     - 50c645e
     - global route: SLVT trunk behind its own buffer beside the test mux, north and south mesh port buffers, views of cluster-gates
     - 0.0
     - 0
     - -22.1
     - 0
     - not run
     - 110,326
     - tile_clock_tree
   * - tile-root
     - tile
     - 50c645e
     - global route: trunk and top tree behind one SLVT buffer beside the test mux, SLVT tree, north and south mesh port buffers, views of cluster-gates (flow 5407938 without the scan order)
     - 0.0
     - 0
     - -0.6
     - 0
     - not run
     - 110,349
     - tile_clock_tree
   * - tile-root-b
     - tile
     - 50c645e
     - clock tree of tile-root with the builder's obstruction-aware option, the same tree to the picosecond, not taken
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - tile_clock_tree
   * - tile-scan
     - tile
     - 50c645e
     - global route of tile-root with the top's chains stitched behind cluster 3 (flow 5407938)
     - -1.8
     - -1.8
     - +2.1
     - 0
     - not run
     - 110,330
     - tile_clock_tree
   * - cluster-eco
     - cluster
     - 50c645e
     - ECO stage (flow 387f4dd) on the routed database of cluster-gates with the mesh inputs' new hold budget, stopped by its one-hour bound in the fourth router pass
     - -9.3 before repair
     - -9.3 before repair
     - -38.6 before repair
     - 0
     - 26 markers at 80% of pass 4
     - not measured
     - cluster_eco
   * - cluster-grid
     - cluster
     - 50c645e
     - detailed route: M5 every 5.4 um with a pair at every halo, gates split across macros, mesh hold budget, margins 55/20/30% (flow 1257432)
     - -24.6 at global routing
     - -24.6
     - -1.8 at global routing
     - 0
     - 0 after 65 min
     - 15,176
     - cluster_grid
   * - cluster-grid
     - cluster
     - 50c645e
     - ECO (flow 63deced with the leaf fix of 5511f7f) and final stage, no sign-off
     - 0.0
     - 0
     - -5.8
     - 0
     - 0
     - 15,177
     - cluster_grid
   * - cluster-strap
     - cluster
     - 50c645e
     - detailed route, ECO and final stage: M5 every 10.8 um with four pairs beside the halos (flow 5511f7f)
     - 0.0
     - 0
     - -26.4 (FF, mesh inputs)
     - 0
     - 0
     - 15,149
     - cluster_grid
   * - tile-scan-route
     - tile
     - 50c645e
     - detailed route of tile-scan's flow with the early views of cluster-grid (4 threads, four passes), final stage with the views of cluster-strap
     - -16.4
     - -49.6
     - -4.8
     - 0
     - 212 router markers
     - 110,306
     - tile_clock_tree
   * - cluster-keep
     - cluster
     - 50c645e
     - ECO stage of 20bf6ac on the routed database of cluster-strap (leaves with only far loads kept), final stage, whole sign-off: SIGNOFF PASS
     - 0.0
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 15,149
     - cluster_eco
   * - tile-grid
     - tile
     - 50c645e
     - grid probes: the routed database of tile-scan-route with each new grid drawn by scripts/grid_probe.tcl, sign-off's drop check alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile_grid
   * - tile-grid-route
     - tile
     - 50c645e
     - the replanned tile laid out again from its floorplan with the new grid, the views of cluster-keep, hold repair of the APB outputs in shift, eight routing passes and the ECO stage (flow d4a9ac4, patches c1344e1)
     - -96.6
     - -828.4
     - -12.0 (FF)
     - 0
     - 575 router markers
     - 110,387
     - tile_grid_route
   * - tile-pins
     - tile
     - 50c645e
     - the tile laid out again with the AXI4 pins every 0.192 um and the APB pins apart, the clusters' early arcs derated for repair, AXI4 input hold margin for shift, fewer ECO clock buffers and 80 nm rail cuts, eight routing passes and the ECO stage (flow e34fed2)
     - -13.5
     - -16.3
     - -3.6 (flow, derated)
     - 0
     - 0 after routing, 1 after the ECO
     - 110,352
     - tile_pins
   * - cluster-rebuild
     - cluster
     - 50c645e
     - the cluster from synthesis with make on a new machine (flow 9a13ce6), 21 routing passes in 33 min and the ECO stage, whole sign-off: SIGNOFF PASS with the figures of cluster-keep
     - 0.0
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 15,149
     - tile_rebuild
   * - tile-rebuild
     - tile
     - 50c645e
     - the tile from synthesis with make on the views of cluster-rebuild (flow 9a13ce6, GDS b912fd3), ECO reroute bound of ten passes
     - -13.5
     - -16.3
     - -3.6 (FF)
     - 0
     - 0 after routing and after the ECO; sign-off routing, DRC and LVS pass
     - 110,352
     - tile_rebuild
   * - tile-eco2
     - tile
     - 50c645e
     - probe: a copy of the ECO on tile-rebuild's routed database, far registers moved to the top's level-4 register-tree buffers and kept registers split when their clock slew exceeds 60 ps; stopped in its first reroute pass
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - tile_rebuild
   * - tile-rounds
     - tile
     - 50c645e
     - the ECO of 9d1b731 on tile-rebuild's routed database: far registers moved to the top's level-4 buffers, a second repair round on the first round's extracted wires; figures after the first round's clean reroute; the second round's reroute stopped three times on pin access and was stopped at 709 markers, change reverted
     - -26.2
     - -83.7
     - -7.5 (flow, derated)
     - 0
     - 0 after the first round, 709 in the second round's fourth pass
     - n/a
     - tile_rounds
   * - cluster-activity
     - cluster
     - 32f2966 and beb6d82 (branch outside main)
     - activity gates on the control registers of the link ends and switch buffers (172 sinks on the free-running root, 459 before) and low-Vt cells with 250 ps of setup slack swapped to regular Vt in the ECO (26,949 cells); built to its final netlist and views, no sign-off; idle ratio 13.5% at SS with the top of tile-rebuild
     - 0.0
     - 0
     - +11.2 (flow)
     - 0
     - 0 after 12 routing passes and after the ECO
     - n/a
     - cluster_activity
   * - cluster-activity, every clock buffer moved
     - cluster
     - 32f2966 and beb6d82, on main
     - routed database of cluster-activity through the ECO of 865da93, which moved all 103 clock buffers within 3 um of a row end beside a macro halo; drop 0.72% (signoff --only ir), but rerouted tree nets up to twice their capacitance and hold missed at FF; replaced by the pad-only move of 5109eb8
     - 0.0
     - 0
     - -29.5 (flow, FF)
     - 0
     - 0 after the ECO
     - n/a
     - cluster_activity
   * - cluster-activity, ECO again
     - cluster
     - 32f2966 and beb6d82, on main
     - routed database of cluster-activity through the ECO of 5109eb8: one clock pad resized for clock slew and five moved from row ends beside a macro halo; SIGNOFF PASS with 28 checks (clock slew at TT and the drop had failed after the first ECO)
     - +29.6
     - 0
     - +9.4 (FF)
     - 0
     - 0 after the ECO's four passes over 38 nets
     - n/a
     - cluster_activity
   * - cluster-activity, weakest sufficient clock cell
     - cluster
     - 32f2966 and beb6d82, on main
     - routed database of cluster-activity through the ECO of 0cff895, which resizes a clock buffer to the weakest clock cell that brings the slew behind it under 70 ps at SS (the pad took BUFx6f, not BUFx12f); skew 67.6 ps at SS, 49.5 ps at FF (74.8 and 50.8 before); SIGNOFF PASS with 28 checks
     - +31.4
     - 0
     - +9.4 (FF)
     - 0
     - 0 after the ECO's four passes over 34 nets
     - n/a
     - cluster_activity
   * - tile-activity
     - tile
     - 32f2966 and beb6d82
     - the tile from synthesis on cluster-activity's views; routed clean in eight passes (3 h 29 min beside other jobs); the ECO of 91c620f failed legalisation of 2,327 hold buffers, the one of 734e1b7 left 1,073 markers after two reroute passes and was stopped; idle ratio 13.3% at SS on the routed database
     - -41.3 (extracted, before the ECO)
     - -654.9
     - -11.7
     - 0
     - 0 after routing, 1,073 in the ECO's second pass
     - n/a
     - tile_activity
   * - tile-activity, one ECO round
     - tile
     - 32f2966 and beb6d82
     - routed database of tile-activity through the ECO of 1605f30 without the neighbour reroute: 1,938 nets rerouted to 0 markers in seven passes (2 h 26 min); sign-off: setup missed on the core reset net, whose slew buffers the ECO had timed without wires, hold -3.4 ps at FF, clock slew 64.7 ps at TT on 2 pins
     - -33.9 (sign-off)
     - -109.1
     - -3.4 (FF)
     - 0
     - 0 after the ECO's seven passes; signoff drc 0
     - n/a
     - tile_activity
   * - tile-activity, two ECO rounds
     - tile
     - 32f2966 and beb6d82
     - the first round's database through a second round on the extraction of its wires (1d9c56d): 9 slew buffers, 4 hold buffers, 28 nets rerouted to 0 markers in six passes; SIGNOFF OPEN with 26 checks passed, hold -0.9 ps at FF on 1 endpoint and clock slew 64.6 ps at TT on 2 pins open
     - +9.1 (sign-off)
     - 0
     - -0.9 (FF)
     - 0
     - 0 after both rounds; signoff drc 0
     - n/a
     - tile_activity
   * - tile-activity, three ECO rounds
     - tile
     - 32f2966 and beb6d82
     - the second round's database through a third round (36d24fb): a copy of the resized clock pad for its far load, scan_en's last load moved behind its port buffer, 7 hold buffers at 4 ps of hold margin, 19 nets rerouted to 0 markers in six passes (68 min); SIGNOFF OPEN with 28 checks passed, only the two tool rows on the abutted mesh ports open
     - +10.0 (sign-off)
     - 0
     - +4.4 (FF)
     - 0
     - 0 after all three rounds; signoff drc 0
     - n/a
     - tile_activity
   * - tile-balance
     - tile
     - 32f2966 and beb6d82
     - the third round's database through a clock balance round and a repair round (c180430, ten threads): four cluster pins at 243.9 to 244.9 ps at SS behind one clock cell each, twelve split buffers fed higher up their branch, the tile's latest register at 597.4 ps at SS on the flow's extraction; stopped in the fifth round's reroute, not signed off, flow change taken back (bf9bfd3)
     - met (flow's extraction after round 4)
     - 0
     - -2.3 (flow's extraction after round 4)
     - 0
     - 0 after round 4
     - n/a
     - tile_activity
   * - cluster-clean
     - cluster
     - 32f2966 and beb6d82
     - rebuilt from synthesis to its views with ``make`` from a clean build folder (flow de1ccd7, eight threads, detailed route on ten): 0 markers, ECO 12 cells and 33 nets; SIGNOFF FAIL with 27 checks passed, the drop on VDD 1.0014% against 1% (listed)
     - +21.3 (sign-off)
     - 0
     - +12.0 (FF)
     - 0
     - 0; signoff drc 0
     - n/a
     - clean_rebuild
   * - tile-far
     - tile
     - 32f2966 and beb6d82
     - four trials of the new clock tree stage from one placed tile on early cluster views (from the cluster's tree): latest register 617 ps before, 533 ps with far registers buffered, early pads and repeaters; 3,036 hold buffers at the tree with the memories 30 ps ahead
     - n/a
     - n/a
     - n/a
     - 0 (t3's global route)
     - n/a
     - n/a
     - clean_rebuild
   * - tile-centre
     - tile
     - 32f2966 and beb6d82
     - rebuilt from synthesis on the views of cluster-clean with the clock tree stage of 0328e3e (eight threads, detailed route on twelve): 0 markers after eight passes; skew 111.1 ps at SS and 78.0 ps at FF routed with the flow's extraction; ECO stage unfinished, not signed off
     - -41.5 (flow's extraction, routed)
     - -483.4
     - -5.6
     - 0
     - 0 after eight passes
     - n/a
     - clean_rebuild
   * - cluster-fixes
     - cluster
     - 0f8b091
     - rebuilt from synthesis with ``make`` (flow d0e63df, eight threads, detailed route on ten, 1 h 6 min beside other jobs): 0 markers after twelve passes, ECO 14 cells and 48 nets rerouted to 0 in four passes; SIGNOFF PASS with 28 checks; hold cells 10.28% (miss)
     - +10.3 (sign-off)
     - 0
     - +12.0 (FF)
     - 0
     - 0; signoff drc 0
     - 15,143 (59%)
     - rtl_fixes
   * - tile-fixes
     - tile
     - 0f8b091
     - built from synthesis on the views of cluster-fixes (flow d0e63df, ten threads): global route with 0 overflow, 3,343 hold buffers at the tree and 436 at global routing; detailed route again on fourteen threads: one marker after eight passes (3 h 16 min); ECO stage with the settings of 4b31274 stopped twice (DRT-1231, then no convergence); with those of 426d353 (4 ps of first-round hold margin, two rounds, fourteen threads, 4 h 55 min): 117 hold buffers in the first round, one DRT-1231 restart, 354 markers after its ten passes, 1 after the second round's eight; signoff 26 passed, failed routing (that marker) and levels (cluster GDS rewritten with new timestamps); tool rows open; hold cells 13.35% (miss)
     - +15.5 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 1 (signoff routing fails); signoff drc 0
     - 110,346 (86%, with the clusters)
     - rtl_fixes
   * - cluster-fixes-clean
     - cluster
     - 0f8b091
     - ``make signoff`` from an empty build folder at flow 9db8072 (eight threads, detailed route and ECO on ten; synthesis to views in 1 h 31 min): the same markers after each of the twelve passes and the same cell area after the ECO as cluster-fixes; SIGNOFF PASS with 28 checks and the same 24 figures in runs/signoff.csv
     - +10.3 (sign-off)
     - 0
     - +12.0 (FF)
     - 0
     - 0; signoff drc 0
     - 15,143 (59%)
     - rtl_fixes
   * - tile-fixes-clean
     - tile
     - 0f8b091
     - ``make signoff`` from an empty build folder at flow 9db8072 on the views of cluster-fixes-clean (ten threads, detailed route and ECO on fourteen): the same clock tree, hold buffers (3,343 and 436) and global route as tile-fixes, and the same markers after each of the eight detailed routing passes (3 h 14 min), ending with the same one; the ECO stage repeated both rounds pass for pass (1 h 48 min), with the same one marker left; views byte-identical to those in views/; stopped before its sign-off
     - 0 (flow's extraction, final; -74.35 routed)
     - 0
     - +3.95 (flow's extraction, final)
     - 0
     - 1 after the ECO (not signed off)
     - 110,346 (86%, with the clusters)
     - rtl_fixes
