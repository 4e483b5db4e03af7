# Netlist and estimated parasitics of a placed level

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)

# Rename each instance that shares its name with a net, since simulators and SPEF readers take them for one object
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "place_views: $renamed instances renamed apart from their nets"

# Write the netlist, and the parasitics estimated from placement
write_verilog $::env(CHECK_NETLIST)
if {$::env(CHECK_SPEF) ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
