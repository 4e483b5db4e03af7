# Libraries, design and constraints

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set top $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Silence the platform's known Liberty note on output timing groups
suppress_message STA 1212

# Silence the notes of a second corner: the FF files lack arcs of the xp5 cells, which are never used,
# and the fakeram views are read once for each corner
suppress_message STA 1111
suppress_message STA 1140

# Read timing views, at the slow corner unless told otherwise.
# CORNERS loads several at once for repair; the fakeram views serve every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach view $corners {
    foreach lib [concat [set ${view}_libs] $macro_libs [lsearch -all -inline $block_libs *.$view.lib]] {
      read_liberty -corner $view $lib
    }
  }
} else {
  foreach lib [concat [set ${corner}_libs] $macro_libs [lsearch -all -inline $block_libs *.$corner.lib]] {
    read_liberty $lib
  }
}

# Read the netlist at floorplan and the database after it
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  read_verilog $build/synth.v
  link_design $top
}

# Read extracted parasitics ahead of the constraints, which measure the tree with them
if {[info exists spef_file]} {
  if {[llength $corners] > 1} {
    foreach view $corners {
      read_spef -corner $view $spef_file
    }
  } else {
    read_spef $spef_file
  }
}

# Read constraints, failing on any name that matches nothing
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
utl::teeStringBegin
set failed [catch {read_sdc constraints/$top.$mode.sdc} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
  error $message
}
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $sdc_log]
if {[llength $unmatched]} {
  utl::error FLW 1 "constraints/$top.$mode.sdc names objects that do not exist"
}
