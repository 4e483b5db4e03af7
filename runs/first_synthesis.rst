First synthesis and the link depth
==================================

The cluster was synthesized with the project's flow (``flow/synth.tcl``,
ASAP7 slow-corner Liberty, LVT, RVT and SLVT, scan-ready flops) at three values
of ``LINK_DEPTH``, on the RTL of commit ``b116fd0`` with only the package
constant changed. The counts are Yosys ``stat`` lines of the mapped netlist,
macros included in the area.

==========  ======  ===========  =====================================
Depth       Cells   Area (um2)   Note
==========  ======  ===========  =====================================
4           35,541  13,106       Chosen
6           38,011  13,556
8           40,938  13,948
==========  ======  ===========  =====================================

Each extra entry costs about 1,230 cells, almost all of them buffer registers
of the 40 link inputs and the 10 Q and C buffers. Depth 4 already lies above
the plan's estimate of 27,000 cells, so the depth stays at 4, the smallest
value that keeps one word a link cycle over the four-cycle credit loop, and the
planned size of a cluster is corrected to about 35,500 cells. It stays under
the locked ceiling of 54,000.

The excess over the estimate comes mainly from the decoded instruction
register of each element (about 50 bits), the reset on every register file,
about 2,000 inverters behind the QN-only flops, and the 40 link buffers of
four entries. Of the cells, the 16 elements take about 12,900.

The workload run of the testbench gives ``words_per_link_cycle`` 1.0 at depth
4 (signoff run ``tile-function`` on the same commit).
