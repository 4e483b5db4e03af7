Cluster placement and the registered stall
==========================================

The first placement of the cluster (run place-1, RTL of ``b116fd0``) missed
1.111 ns by 623 ps at global placement. Almost every failing endpoint was a
decoded instruction register of an element, and every worst path had the same
shape:

::

   g_quad[3].u_quad.running        SDFHx2 CLK->QN   151.90
   ...stall request logic           4 cells          ~420
   load_slew1180 .. load_slew897    17 buffers       ~570
   g_quad[2]...shift_mask[3]/D                      1664.29 arrival, -623.01 slack

The stall was decided in its own cycle from registered state, as the plan
then said, so its logic sat in series with a fanout of several thousand hold
enables spread over the whole 161 um cluster. The resizer's slew repair built
that fanout as a chain. Timing repair after detailed placement brought the
same RTL to 0.0 ps (run place-2), but only by upsizing and cloning on this
one net, with no margin left for the clock tree and routing.

The RTL was changed so that the stall of each cycle is a register decided in
the cycle before, from the next decoded instructions and the switches' next
flags, with seven copies next to their loads (``dpc_stall``). The same flow
scripts were run on both versions:

=====================================  ===========  ===========
Path (global placement)                Before (ps)  After (ps)
=====================================  ===========  ===========
Stall decision and its hold enables    -83.6        +64.2
Data memory pointer to element result  -58.3        > +200
BMU issue to result                    -56.6        +176
ALU accumulate to result               +60.1        -0.6
Cluster WNS / TNS                      -83.6 / -4,412  -0.6 / -1.75
=====================================  ===========  ===========

The figures in this table were taken with the committed flow on the RTL
before and after the change, in a build folder of their own; the -623 ps of
place-1 came from an earlier snapshot of the RTL. The ports see the same
stalls: all eleven bench runs gave identical logs, and a port-by-port
comparison of the two versions matched over 100,633 cycles with 25,674
stalled ones. The change adds 306 flops.

The remaining marginal path is the ALU's final accumulate stage (-0.6 ps at
global placement, +5.8 ps after detailed placement). Synthesizing the ALU alone
gives that stage 412 ps of margin without wires, so the variation comes from
placement across the cluster. Hold was not looked at before the clock tree.
