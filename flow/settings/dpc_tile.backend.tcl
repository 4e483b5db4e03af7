# Tile back-end settings

# Scan chains: scan_in feeds cluster 0's chain as the RTL has it, and the top's own flops follow
# cluster 3, the APB branch first, so that a core register drives scan_out and every change of branch
# passes a lockup latch. Stitched in front of cluster 0, the top's chain made cluster 0's inputs differ
# from the RTL in the equivalence checks.
set scan_partitions_first 1
set scan_branches {u_clock_root.u_apb_mux.u_mux u_clock_root.u_core_mux.u_mux}
set scan_band 5.0

# Clock tree, rooted at the core test mux beside the clock pin
set clock_root_cell u_clock_root.u_core_mux.u_mux
set clock_root_enable ""
set clock_root_gate_cell ""
set clock_split_net ""

# Trunk to the clusters' clock pins, up the east edge of the spine over the staging memories and along
# the strip or channel 6 um in front of each pin, so that it stays out of the memories' logic lanes. Its
# buffers land where the spine has rows: the south strip, between the memories, and the row channel. The
# APB clock's registers are left out of the padding of the core tree.
set clock_trunk_pins u_cluster*
set clock_trunk_cell BUFx12f_ASAP7_75t_SL
set clock_trunk_step 90
set clock_trunk_x 194.0
set clock_trunk_offset 6.0
set clock_trunk_match 15
set clock_other_roots {apb_clk}

# Build the top's tree and trunk from SLVT buffers, which are about a fifth faster than the flops'
# LVT and few enough to leave the SLVT share nearly unchanged, because the top must reach the
# clusters' pins and its own registers within the insertion limit less the cluster's own insertion
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_memory_cell BUFx4_ASAP7_75t_SL
set clock_pad_cell BUFx4_ASAP7_75t_SL
set clock_gate_sinks 0
set clock_skew_budget 60
# Keep each leaf's registers within 25 um, since the builder's default span left a loader port's
# register 45 ps of wire from its leaf buffer and 52 clock pins over the 60 ps slew limit at TT
set clock_leaf_diameter 25
# The builder's tree for the eleven ungated core registers ends one level down, with wires of up to
# 135 um, and a leaf of the loader's branch reached AXI station registers 60 um away. Registers more than
# 25 um from their buffer get one beside them, fed where their arrival comes nearest the median, from no
# driver that its wire would slow by more than 5 ps.
set clock_far_reach 25.0
set clock_far_guard 5.0
# A far register still late after its feed was chosen, more than 60 um from it, gets a repeater halfway
# (pm_clk_en[3], 177 um from the core registers' tree, arrived at 579.6 ps against a median of 481 ps)
set clock_far_repeat 60.0
# Pad only a leaf's early registers (whole-leaf pads took the latest register from 566 to 617 ps over
# three rounds on the tile's tree)
set clock_pad_early_only 1
# Set the middle of the top's registers against the middle of the clusters' and pad the trunk where
# the clusters come earlier, within 8 ps, with a BUFx4 where 25 ps or more are missing (about 31 ps at
# SS in front of a cluster pin on tile-activity) and a BUFx12f (about 14 ps) where less
set clock_trunk_centre 1
set clock_trunk_tolerance 8.0
set clock_trunk_pad_step 25.0
# The view's clock tree paths leave out the constraints' late derate, with which the tree is timed
# (181.2 to 246.3 ps at SS in the view of cluster-clean; 195.7 to 258.6 ps at its registers, timed from
# its pin with its wires and the derate)
set clock_view_derate 1.05
# Buffer the staging memories against the finished tree, 10 ps ahead of its earliest register. The
# memories' views ask 50 ps of hold at their inputs, and with their clocks at the middle of the top's
# span (48 ps after its earliest register) or at its earliest, the hold repair at the clock tree stage
# gave their write data 256 buffers, 3,687 and 3,515 hold buffers in all against 3,053 before. A 30 ps
# lead, taken on placement estimates, put staging memory 1 18 ps ahead of the clusters' earliest
# register once routed (tile-centre), which set the tile's skew.
set clock_memories_last 1
set clock_memory_lead 10.0
set setup_margin 10
# 0.95 of the constraints less 8%, about 16 ps of the 210 ps clock-to-output arc at FF and 26 ps of the
# 350 ps at SS
set block_early_derate 0.87
# Repair hold to zero slack, not to a margin. Nearly every scan flop's scan input comes within 10 ps of
# its hold check after the tree, and with a 10 ps margin the repair ran out of buffers (RSZ-0060 after
# 3,223 of them) on the replanned tile.
set hold_margin 0

# APB outputs, whose hold shift counts from every register's mean clock arrival
set shift_hold_outputs {apb_prdata* apb_pready apb_pslverr irq}

# AXI4 inputs, which missed hold in shift by 4.7 ps at SS on tile-grid-route after a repair to 10 ps in
# function
set shift_hold_inputs {m_axi_*}
set shift_input_margin 15

# Crossing from pclk to clk without a hold check in shift: the request synchronizer's first stage
set shift_crossing_unchecked {u_apb_regs.u_request_sync.stage1_synchronizer/D}

# Repair at global routing, with a slew margin for the 84 pins that the routed tile left over the limit
set route_setup_margin 10
set route_hold_margin 10
set route_slew_margin 20

# Routing
set min_routing_layer M2
set min_clock_layer M4
# The top is sparse outside its strips, and a derate starves the 12 um strips and the row channel: at
# 0.25 global routing had not converged after 26 rounds, at 0 it ended without overflow in 15
set route_adjustment 0.0

# Eight passes of the detailed router at most. Four on the replanned tile ended at 212 markers, most of
# them beside the full-width via stacks from the rails to M7 in the spine, which the grid now narrows.
set route_passes 8
