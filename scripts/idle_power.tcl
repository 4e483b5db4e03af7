# Power of the tile over each simulated window at one corner

# Read the cells and memories at this corner
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}

# Link the top over the cluster's own netlist
read_verilog $::env(CHECK_CLUSTER_NETLIST)
read_verilog $::env(CHECK_TILE_NETLIST)
link_design dpc_tile

# Read the top's parasitics, then the cluster's once for every copy
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CHECK_TILE_SPEF)] 1]
read_spef $::env(CHECK_TILE_SPEF)
foreach cluster [get_cells -filter "ref_name == dpc_cluster"] {
  read_spef -path [get_full_name $cluster] $::env(CHECK_CLUSTER_SPEF)
}

# Read the functional constraints for the clocks, loads and drivers
if {$::env(CHECK_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Report power with each window's activity
foreach {window vcd} $::env(CHECK_WINDOWS) {
  read_vcd -scope $::env(CHECK_SCOPE) $vcd
  report_activity_annotation
  report_power -format json > $::env(CHECK_OUTPUT)/$window.json
  puts "idle_power: $window power written"
}
