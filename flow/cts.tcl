# Clock tree and timing repair

set input_db $::env(BUILD_DIR)/place.odb
source flow/load.tcl
source flow/backend.tcl
source flow/rc.tcl
set_dont_use $dont_use_repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, the layer that the tree's trunks take
set_wire_rc -clock -layer M5

# The first cell upstream of a pin that is not a buffer, and the net that a cell drives
proc source_cell {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The nets below a clock net that drive no further buffer
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set buffered 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend pending $output
          set buffered 1
        }
      }
    }
    if {!$buffered} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Start the tree's root cell at the clock pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
set root [$block findInst $clock_root_cell]
$root setLocation [expr {$x - [[$root getMaster] getWidth] / 2}] $y
$root setPlacementStatus PLACED

# Drive the root gate's enable from its register through only the inverter that a QN flop needs
set enable_cells {}
if {$clock_root_enable ne ""} {
  set enable [$root findITerm $clock_root_enable]
  set inverter [source_cell $enable]
  set register $inverter
  if {[string match INV* [[$inverter getMaster] getName]]} {
    set register [source_cell [$inverter findITerm A]]
    set input [$inverter findITerm A]
    $input disconnect
    $input connect [output_net $register]
  }
  $enable disconnect
  $enable connect [output_net $inverter]
  set enable_cells [lsort -unique [list $inverter $register]]
}

# Size the root gate up
if {$clock_root_gate_cell ne ""} {
  $root swapMaster [[$block getDb] findMaster $clock_root_gate_cell]
}

# Split a branch off the root's net behind one buffer placed at the centre of its sinks: the free-running
# branch in a cluster, so that both branches leave the root through one cell each, and the top's own
# registers at the tile, so that the builder pads them to the clusters' insertion in one place
set split_net [$block findNet $clock_split_net]
set branch_net [odb::dbNet_create $block $clock_split_name]
$branch_net setSigType CLOCK
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$split_net getITerms] {
  set inst [$iterm getInst]
  set kept [lmap pattern $clock_split_keep {string match $pattern [$inst getName]}]
  if {![$iterm isInputSignal] || 1 in $kept} continue
  $iterm disconnect
  $iterm connect $branch_net
  set box [$inst getBBox]
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
  incr count
}
set split_buffer [odb::dbInst_create $block [[$block getDb] findMaster $clock_split_cell] ${clock_split_name}_root]
[$split_buffer findITerm A] connect $split_net
[$split_buffer findITerm Y] connect $branch_net
$split_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$split_buffer setPlacementStatus PLACED
global_connect
puts "cts: $count sinks of $clock_split_net moved to $clock_split_name behind [$split_buffer getName]"
detailed_placement -max_displacement $place_max_displacement

# Take the memories' clock pins off the net, or the builder gives them a macro tree of their own
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in $memory_masters} {
    set iterm [$inst findITerm clk]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins held off the tree"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# Keep the enable register and its inverter beside the root gate, which the builder moves to the
# centre of its sinks
set x [[$root getBBox] xMax]
set y [[$root getBBox] yMin]
foreach cell $enable_cells {
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set x [expr {$x + [[$cell getMaster] getWidth]}]
  puts "cts: [$cell getName] ([[$cell getMaster] getName]) on the root gate's enable, beside it"
}
detailed_placement -max_displacement $place_max_displacement

# Follow the tree with the port budgets
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
estimate_parasitics -placement

# Give each memory clock pin a leaf buffer of its own near the leaf whose nearest register lies closest
# to the pin. Feed it from that leaf's parent net, or from higher up where the long wire to the memory
# would make it later than the middle of the registers.
set arrivals [lsort -real [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]]
set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "cts: registers' median clock arrival [format %.1f $middle] ps at the slow corner"
foreach {iterm net} $memory_clocks {
  set pin [$iterm getBBox]
  set best ""
  set nearest 1e30
  foreach leaf [clock_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach load [$leaf getITerms] {
      if {![string match SDF* [[[$load getInst] getMaster] getName]]} continue
      set box [$load getBBox]
      set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $leaf
      }
    }
  }
  set inst [$iterm getInst]
  if {$best eq ""} {
    $iterm connect $net
    puts "cts: [$inst getName]/clk left on [$net getName], which has no buffered leaf"
    continue
  }
  set driver [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[$block getDb] findMaster $clock_memory_cell] [$inst getName]_clock]
  set leaf [odb::dbNet_create $block [$inst getName]_clock]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setPlacementStatus PLACED
  set sta_pin [get_pins "[$inst getName]/clk"]
  set feed [[$driver findITerm A] getNet]
  set chosen ""
  while {1} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    set box [[[$feed getFirstOutput] getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    estimate_parasitics -placement
    set arrival [get_property $sta_pin arrival_max_rise]
    if {$chosen eq "" || abs($arrival - $middle) < abs($closest - $middle)} {
      set chosen $feed
      set closest $arrival
    }
    set upper [[$feed getFirstOutput] getInst]
    if {$arrival <= $middle || ![string match BUF* [[$upper getMaster] getName]]} break
    set feed [[$upper findITerm A] getNet]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  set box [[[$chosen getFirstOutput] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  puts "cts: [$inst getName]/clk on its own buffer from [$chosen getName], arrival [format %.1f $closest] ps"
}
global_connect
detailed_placement -max_displacement $place_max_displacement

# Pad the early leaves of the tree, one clock buffer a round, until every register's clock arrives
# within the skew budget of the latest one
proc arrivals_by_net {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend found [$iterm getNet] [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  return $found
}

foreach round {1 2 3} {
  estimate_parasitics -placement
  set by_net [arrivals_by_net]
  set latest [tcl::mathfunc::max {*}[concat {*}[lmap {net pins} $by_net {lmap pin $pins {lindex $pin 1}}]]]
  set floor [expr {$latest - $clock_skew_budget}]
  set padded 0
  dict for {net pins} $by_net {
    if {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] >= $floor} continue
    insert_buffer -buffer_cell $clock_pad_cell -net [get_nets [$net getName]] -load_pins [lmap pin $pins {lindex $pin 0}] \
      -buffer_name clkpad_${round}_$padded -net_name clkpad_${round}_${padded}_net
    incr padded
  }
  puts "cts: round $round, latest register clock at [format %.1f $latest] ps, $padded leaves padded"
  if {!$padded} break
  detailed_placement -max_displacement $place_max_displacement
}

# Leave scan_en free so that shift paths get hold repair. A lockup latch opens half a cycle after
# its register, and at the tile it leads into another clock's branch, so its paths are left to shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_cells -quiet scan_lockup_*]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
global_connect

# Save and report
write_db $build/cts.odb
estimate_parasitics -placement
set stage cts
source flow/clock_report.tcl
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/cts_timing.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/cts_hold.txt
tee -file $build/cts_summary.txt report_wns
tee -append -file $build/cts_summary.txt report_tns
tee -append -file $build/cts_summary.txt {report_worst_slack -min}
tee -append -file $build/cts_summary.txt report_design_area
