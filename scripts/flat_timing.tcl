# Flat timing of the tile with its clusters at one corner and mode

# Read the cells and memories at this corner
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}

# Link the top over the cluster's own netlist
read_verilog $::env(CHECK_CLUSTER_NETLIST)
read_verilog $::env(CHECK_TILE_NETLIST)
link_design dpc_tile
set clusters [get_cells -filter "ref_name == dpc_cluster"]
puts "flat_timing: linked dpc_tile with [llength $clusters] clusters"

# Read the top's parasitics, then the cluster's once for every copy
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CHECK_TILE_SPEF)] 1]
read_spef $::env(CHECK_TILE_SPEF)
foreach cluster $clusters {
  read_spef -path [get_full_name $cluster] $::env(CHECK_CLUSTER_SPEF)
}

# Read the constraints with the tree counted, after the parasitics, since they measure the mean clock arrival
if {$::env(CHECK_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Report setup and hold
set output $::env(CHECK_OUTPUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $output/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $output/hold.txt
set file [open $output/summary.txt w]
puts $file "setup_slack [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $file "hold_slack [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $file "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $file "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $file

# Write the worst path from each group of mesh inputs and to each group of mesh outputs
if {$::env(CHECK_MODE) eq "func"} {
  foreach side {n s e w} {
    foreach index {0 1} {
      foreach group {word_o_data word_o_valid word_i_credit byte_o_data byte_o_valid byte_i_credit
                     word_i_data word_i_valid word_o_credit byte_i_data byte_i_valid byte_o_credit} {
        set ports [get_ports -quiet mesh_$side${index}_${group}*]
        set name $side${index}_$group
        if {[llength $ports] == 0} {
          continue
        }
        if {[get_property [lindex $ports 0] direction] eq "output"} {
          report_checks -to $ports -path_delay max -format json > $output/hop_$name.max.json
          report_checks -to $ports -path_delay min -format json > $output/hop_$name.min.json
        } else {
          report_checks -from $ports -path_delay max -format json > $output/hop_$name.max.json
          report_checks -from $ports -path_delay min -format json > $output/hop_$name.min.json
        }
      }
    }
  }
}
puts "flat_timing: reports written to $output"
