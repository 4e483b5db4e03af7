# Final database, netlist and extracted timing

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/eco.odb
source flow/load.tcl
source flow/backend.tcl
source flow/rc.tcl

set block [ord::get_db_block]

# Cut the M6 straps and the supply pins on them back to the core. They ran to the die edge, where
# they shorted mesh pins on M6, and the top reaches them from M7 inside the core.
set core [$block getCoreArea]
proc core_span {box} {
  global core
  list [expr {max([$box xMin], [$core xMin])}] [expr {min([$box xMax], [$core xMax])}]
}
proc on_m6 {box} {
  expr {![$box isVia] && [[$box getTechLayer] getName] eq "M6"}
}

set trimmed 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![on_m6 $box] || [core_span $box] eq [list [$box xMin] [$box xMax]]} continue
      lassign [core_span $box] x_low x_high
      set shape [list [$box getTechLayer] $x_low [$box yMin] $x_high [$box yMax] [$box getWireShapeType]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire {*}$shape
      incr trimmed
    }
  }
  foreach bterm [[$block findNet $supply] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set changed 0
      foreach box [$bpin getBoxes] {
        lassign [list [$box xMin] [$box xMax]] x_low x_high
        if {[on_m6 $box]} {
          lassign [core_span $box] x_low x_high
        }
        if {$x_low != [$box xMin] || $x_high != [$box xMax]} {
          set changed 1
        }

        # Drop the slivers at the die edge, which lie wholly outside the core
        if {$x_low < $x_high} {
          lappend kept [list [$box getTechLayer] $x_low [$box yMin] $x_high [$box yMax]]
        }
      }
      if {!$changed} continue
      odb::dbBPin_destroy $bpin
      if {[llength $kept]} {
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
      }
      incr trimmed
    }
  }
}
puts "final: $trimmed M6 straps and supply pins cut back to the core"

# Check the cells and the routing
check_placement -verbose
if {![file exists $build/eco_drc.rpt]} {
  utl::error FLW 3 "final: no router report $build/eco_drc.rpt"
}
set file [open $build/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "final: $markers routing markers left by the router"

# Save the database, the netlist and the DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def

# Extract, with the one rule set that the platform has, and time every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach view $corners {
  read_spef -corner $view $build/final.spef
}
read_sdc constraints/$top.$mode.sdc

# Report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/final_timing.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build/final_hold.txt
tee -file $build/final_summary.txt report_wns
tee -append -file $build/final_summary.txt report_tns
tee -append -file $build/final_summary.txt {report_worst_slack -min}
tee -append -file $build/final_summary.txt report_design_area
tee -append -file $build/final_summary.txt [list puts "routing markers $markers"]
set stage final
source flow/clock_report.tcl
