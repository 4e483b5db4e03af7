# Power grid probe

# Replace the grid of a placed or routed tile with the one that flow/pdn.tcl draws now, so that
# sign-off's drop check can judge a grid change before the tile is laid out again. Run from the
# repository root with SOURCE_DB and OUT_DB set, then point a scratch checkout's
# build/dpc_tile/final.odb at OUT_DB and run signoff there with --only ir.
source flow/platform.tcl
source flow/settings/dpc_tile.tcl
set top dpc_tile
read_db $::env(SOURCE_DB)

# Take out the old grid and its pins
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Draw the current one
source flow/pdn.tcl
write_db $::env(OUT_DB)
