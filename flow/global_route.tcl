# Global route, repair and fill

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/cts.odb
source flow/load.tcl
source flow/backend.tcl
source flow/rc.tcl
set_dont_use $dont_use_repair
set_wire_rc -clock -layer M5
# Time shift mode's hold too
shift_hold_budgets

# Route the clock tree's upper levels, every net that drives a buffer, the root cell or a block's clock
# pin, at double spacing, to cut their coupling. The kit's width tables allow no width between the
# minimum and five times it on M4 to M6, and double-width clock wires left 375 rectangle-only markers
# on M4 and M5 after six passes of the detailed router.
set block [ord::get_db_block]
create_ndr -name clock_double -spacing {M4:M5 0.048 M6 0.064}
set clock_rule [$block findNonDefaultRule clock_double]
set upper_nets 0
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set upper 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal]} continue
    set through [expr {[regexp {^(BUF|ICG)} [$master getName]] || [$inst getName] eq $clock_root_cell}]
    if {[$master isBlock] || ($through && ![string match ICG* [$master getName]])} {
      set upper 1
    }
    if {$through} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$upper} {
    $net setNonDefaultRule $clock_rule
    incr upper_nets
  }
}
puts "grt: $upper_nets upper clock nets at double spacing"

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $build/grt_congestion.rpt -verbose

# Repair on the routed estimates, rerouting only what moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement -max_displacement $place_max_displacement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt

# Fill every row, keeping the taps, so that the router sees the final cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save and report
write_db $build/grt.odb
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/grt_timing.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/grt_hold.txt
tee -file $build/grt_summary.txt report_wns
tee -append -file $build/grt_summary.txt report_tns
tee -append -file $build/grt_summary.txt {report_worst_slack -min}
tee -append -file $build/grt_summary.txt report_design_area
set stage grt
source flow/clock_report.tcl
