# Placement checks for CI

set input_db $::env(BUILD_DIR)/global.odb
source flow/load.tcl
set failures {}

# Check that every endpoint is constrained
puts "check: constraints in $mode mode"
if {![check_setup -verbose]} {
  lappend failures "check_setup in $mode mode"
}

# Legalize the cells in this session alone, then check macros and cells together
puts "check: macro placement"
set block [ord::get_db_block]
if {[catch {detailed_placement} message] || [catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "check_placement"
}

# Check the grid and every supply pin
foreach net {VDD VSS} {
  puts "check: power grid $net"
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "check_power_grid $net"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open unconnected supply pins"
}

if {[llength $failures]} {
  utl::error FLW 2 "placement checks failed: [join $failures {, }]"
}
puts "check: all placement checks passed in $mode mode"
