# Edge hop between two abutted tiles at one corner

# Read the cells, memories and hardened views at this corner
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}

# Link the two tiles, as netlists or as their timing abstract
if {$::env(CHECK_VIEW) eq "flat"} {
  read_verilog $::env(CHECK_TILE_NETLIST)
}
read_verilog $::env(CHECK_HOP_NETLIST)
link_design $::env(CHECK_TOP)
set tiles [get_cells -filter "ref_name == dpc_tile"]
puts "edge_hop: linked $::env(CHECK_TOP) with [llength $tiles] tiles as $::env(CHECK_VIEW)"

# Read each tile's own nets under its instance, then the nets that the tiles share
if {$::env(CHECK_VIEW) eq "flat"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CHECK_TILE_SPEF)] 1]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
  }
  read_spef $::env(CHECK_TOP_SPEF)
  report_parasitic_annotation
}

# Read the constraints with the tiles' trees counted
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Convert a figure in the timer's unit to ps, keeping INF for an untimed pin
proc picoseconds {value} {
  if {![string is double -strict $value]} {
    return INF
  }
  return [format %.3f [expr {$value * [sta::unit_scale time] * 1e12}]]
}

# Write slack and arrival at every load in the capturing tile, one line per hop net
set output $::env(CHECK_OUTPUT)
set table [open $output/pins.txt w]
set loads {}
set file [open $::env(CHECK_HOPS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line direction net_name capture
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    error "edge_hop: net $net_name is not in $::env(CHECK_TOP)"
  }
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![$pin is_load] || ![string match $capture/* [get_full_name $pin]]} {
      continue
    }
    set found 1
    dict lappend loads $direction $pin
    set figures {}
    foreach property {slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend figures [picoseconds [get_property $pin $property]]
    }
    puts $table "$direction $net_name [get_full_name $pin] [join $figures]"
  }
  $pins finish
  if {!$found} {
    error "edge_hop: net $net_name has no load in $capture"
  }
}
close $file
close $table

# Report the worst path of each direction in full
dict for {direction pins} $loads {
  report_checks -through $pins -path_delay max -format full_clock_expanded -fields {cap slew input_pins} \
    > $output/$direction.setup.txt
  report_checks -through $pins -path_delay min -format full_clock_expanded -fields {cap slew input_pins} \
    > $output/$direction.hold.txt
}
puts "edge_hop: reports written to $output"
