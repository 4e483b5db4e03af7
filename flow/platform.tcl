# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, first one gives flops and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Slow corner Liberty, per flavour
set slow_libs {}
foreach vt $vt_flavours {
  set name [dict get $vt_names $vt]
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Typical and fast corner Liberty, per flavour
foreach {view tag} {typical TT fast FF} {
  set ${view}_libs {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    lappend ${view}_libs \
      $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
}

# SRAM macros, typical view only
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram_256x128.lef]

# Technology and cell LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Placement and power cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_L
set buffer_cell BUFx4_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
