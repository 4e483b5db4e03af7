Runs
====

Each row is a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the locked uncertainty, with ideal clocks
before the clock tree and estimated wire parasitics before routing. Areas are
standard cells and macros over the core. The record named in the last column
explains the run.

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
