# Back-end cells and settings

# Clock tree cells, in the flavour of the flops
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_memory_cell BUFx4_ASAP7_75t_L
set clock_pad_cell BUFx4_ASAP7_75t_L
set memory_masters {fakeram_256x64 fakeram_256x128}

# Scan lockup latch, open while its clock is low
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Fill, with decaps where they fit, in every flavour because a gap takes the implant of its neighbours
set filler_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Keep a site free on each side of every scan flop, so that the router reaches its M1 pins without
# end-of-line conflicts on M2 against its neighbours. The stream writer reads these settings outside
# OpenROAD, where there is no placer to tell.
if {[info commands set_placement_padding] ne ""} {
  set scan_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match SDFH* [$master getName]]} {
        lappend scan_masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $scan_masters -left 1 -right 1
}

# Layout views for extraction and streaming
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]

# The router's bound for a level that names its passes in the setting given, so that the stage ends
# with its markers reported
proc pass_bound {setting} {
  upvar #0 $setting passes
  if {![info exists passes]} {
    return {}
  }
  return [list -droute_end_iter [expr {$passes - 1}]]
}

# Time shift mode's hold in a function session's repair. scan_en is left free, so that shift paths
# get hold repair, and arrives at the mean clock at the earliest, as shift mode has it. It gets no late
# arrival: in function it is held at 0, and at the tile a setup bound would reach the APB branch through
# the crossing's maximum delay. A lockup latch opens half a cycle after its register, and at the tile it
# leads into another clock's branch, so its paths are left to shift mode.
proc shift_hold_budgets {} {
  global corners
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_cells -quiet scan_lockup_*]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

  # Shift counts the hold of the APB outputs from the mean of every register, not from the APB
  # branch's, so their registers must hold their data for as long as the core's arrival lags the APB's
  if {[info exists ::shift_hold_outputs]} {
    set lag 0.0
    foreach corner $corners {
      set lag [expr {max($lag, [mean_clock_arrival clk $corner] - [mean_clock_arrival pclk $corner])}]
    }
    puts [format "shift: APB outputs held %.1f ps after the APB branch's mean" $lag]
    set_output_delay {*}[at_mean_arrival pclk] -min [expr {-$lag}] [get_ports $::shift_hold_outputs]
  }

  # Shift captures the access registers from the APB branch's request registers, both on the shift
  # clock, so the function crossing from pclk to clk gets back its hold check, timed from edges that
  # coincide at the two roots as the shift clock's do. The pins that the level names keep none.
  if {[info exists ::shift_crossing_unchecked]} {
    unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks pclk] -to [get_pins $::shift_crossing_unchecked]
  }

  # Shift also counts the inputs from a register near the mean of every register on the shift clock,
  # which a function session cannot name, so the inputs that the level lists get its margin on top
  if {[info exists ::shift_hold_inputs]} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::shift_input_margin}] \
      [get_ports $::shift_hold_inputs -filter "direction == input"]
  }
}

source flow/settings/$::env(LEVEL).backend.tcl

# Shorten the early arcs of the hardened blocks for repair where the level asks for it. A block's
# timing view serves hold with its late clock-to-output arc, which flat timing found up to 26.3 ps
# optimistic at the tile's edge hops (scripts/edge_hop), so repair that trusts the view leaves hold
# misses from the clusters' outputs.
if {[info exists block_early_derate] && [info commands set_timing_derate] ne ""} {
  set_timing_derate -early -cell_delay $block_early_derate [get_cells -filter "ref_name == dpc_cluster" *]
}
