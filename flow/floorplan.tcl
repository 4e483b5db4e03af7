# Rows, taps and power grid

# Keep rows clear of the macros and tap every row
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

# Report and save
tee -file $build/floorplan_area.txt report_design_area
check_setup -verbose > $build/floorplan_check_setup.txt
write_db $build/floorplan.odb
