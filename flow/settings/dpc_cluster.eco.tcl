# Cluster ECO settings

set eco_repair 1

# Repair margins on the extracted wires
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slew_margin 15
