# Global placement

set input_db $::env(BUILD_DIR)/floorplan.odb
source flow/load.tcl
source flow/rc.tcl
set_dont_use $dont_use_repair

# Buffer the ports and give every tie load its own cell
buffer_ports -buffer_cell $buffer_cell
repair_tie_fanout -separation 1 [get_lib_pins [join $tie_low /]]
repair_tie_fanout -separation 1 [get_lib_pins [join $tie_high /]]
global_connect

# Place
global_placement -routability_driven -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
global_connect

# Report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $build/global_timing.txt
tee -file $build/global_summary.txt report_wns
tee -append -file $build/global_summary.txt report_tns
tee -append -file $build/global_summary.txt report_design_area
write_db $build/global.odb
