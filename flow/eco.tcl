# Post-route ECO: repair slew, setup and hold on extracted parasitics, then route only what changed

set ::clock_tree_built 1

# A level may ask for more than one round (eco_rounds). Each later round starts in a session of its own
# from the database that the round before wrote, and repairs what the extraction of its new wires shows.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set input_db $::env(BUILD_DIR)/route.odb
} else {
  set input_db $::env(BUILD_DIR)/eco_[expr {$eco_round - 1}].odb
}
source flow/load.tcl
source flow/backend.tcl
source flow/rc.tcl
if {[file exists flow/settings/$top.eco.tcl]} {
  source flow/settings/$top.eco.tcl
}
set_dont_use $dont_use_repair
set block [ord::get_db_block]

# Give each net that shares its name with a cell a name of its own, since neither a netlist nor
# parasitics can hold both. The clock tree stage names a memory's clock buffer and its net alike.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net"
  }
}

proc extract {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}

# Extract only, when called from the repair session below
if {[info exists ::env(ECO_EXTRACT)]} {
  extract $::env(ECO_EXTRACT)
  exit
}

# Give the worst clock slew at a register, clock gate or memory behind each clock buffer at the typical
# corner, where sign-off holds clock slew to its limit, when called from the repair session below
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  read_spef $::env(ECO_CLOCK_SPEF)
  set out [open $::env(ECO_CLOCK_SLEW) w]
  foreach buffer [$block getInsts] {
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $out "[$buffer getName] $worst"
  }
  close $out
  exit
}

# Repair only where the level's ECO settings ask for it (eco_repair 1). Otherwise the database passes
# on with the names mended and the router's markers as they were.
if {![info exists eco_repair] || !$eco_repair} {
  puts "eco: no repair at this level"
  file delete $build/eco_drc.rpt
  if {[file exists $build/route_drc.rpt]} {
    file copy $build/route_drc.rpt $build/eco_drc.rpt
  }
  write_db $build/eco.odb
  exit
}

# Time shift mode's hold too
shift_hold_budgets

# Extract the routed wires in a session of their own, and time every corner with them. Extraction
# rewrites each net's wire in its own order and drops the router's patches (76,809 on the cluster),
# which the detailed router then read as markers across the whole block.
set round_suffix [expr {$eco_round == 1 ? "" : "_$eco_round"}]
set ::env(ECO_EXTRACT) $build/eco_before$round_suffix.spef
exec openroad -no_init -threads $::env(THREADS) -exit flow/eco.tcl >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)
foreach view $corners {
  read_spef -corner $view $build/eco_before$round_suffix.spef
}
proc report {name} {
  global build
  tee -file $build/$name.txt report_wns
  tee -append -file $build/$name.txt report_tns
  tee -append -file $build/$name.txt {report_worst_slack -min}
  tee -append -file $build/$name.txt {report_check_types -max_slew -max_capacitance -violators}
}
report eco_before$round_suffix

# Swap low-Vt cells to regular Vt where the level gives a slack bound, for leakage. Regular Vt is about
# 25% slower at SS, so a bound of a quarter of the longest path keeps every path's slack positive even
# when all its cells are swapped. Cells that drive the clock network and drivers whose slew would
# come near the limit keep low Vt. The flavours share their layout, so no wire changes.
if {$eco_round == 1 && [info exists eco_vt_swap_slack]} {
  set swaps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || ![regexp {^(.+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> base]} continue
    set target [[$block getDb] findMaster ${base}R]
    if {$target eq "NULL"} continue
    set slack ""
    set slew 0
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        if {[$net getSigType] eq "CLOCK"} {
          set clock 1
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && ($slack eq "" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    if {$clock || $slack eq "" || $slack < $eco_vt_swap_slack || $slew > $eco_vt_swap_slew} continue
    lappend swaps $inst $target
  }
  foreach {inst target} $swaps {
    $inst swapMaster $target
  }
  puts "eco: [expr {[llength $swaps] / 2}] cells swapped from low to regular Vt"
}

# Remember each cell's footprint, to tell new and resized cells from the rest. A change of Vt flavour
# alone keeps the cell's place and wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [footprint $inst]
}

# Take the fill out so that new cells find room, and let the global router follow every change from
# here, so that new and changed nets get guides
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# Hang each register that the tree builder left far from its leaf buffer on the nearest leaf buffer of
# the same branch: one such register, 72 um from its leaf, broke the clock slew limit. Registers are
# moved, and clock buffers resized and split, in the first round only.
set leaf_reach 30.0
set dbu [$block getDbUnitsPerMicron]
proc distance {a b} {
  global dbu
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}
set rehung {}
set moved [dict create]
if {$eco_round == 1} {
  if {![info exists eco_leaf_patterns]} {
    set eco_leaf_patterns {{^clkbuf_leaf_\d+_(.+)$}}
  }
  proc leaf_branch {inst} {
    global eco_leaf_patterns
    foreach pattern $eco_leaf_patterns {
      set groups [lrange [regexp -inline $pattern [$inst getName]] 1 end]
      if {[llength $groups]} {
        return [join $groups :]
      }
    }
    return ""
  }
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set branch [leaf_branch $inst]
    if {$branch ne ""} {
      dict lappend leaves $branch $inst
    }
  }
  dict for {branch buffers} $leaves {
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      set loads {}
      set far {}
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$sink getMaster] getType] ne "CORE"} continue
        lappend loads $iterm
        if {[distance $buffer $sink] > $leaf_reach} {
          lappend far $iterm
        }
      }
      # A leaf whose loads are all far keeps them: emptying it would change its feed, which is routed and
      # timed as the tree builder left it (removing three such leaves and rerouting their feed slowed a
      # sibling leaf by 40 ps and broke hold at the east word link).
      if {[llength $far] == [llength $loads]} {
        if {[llength $far]} {
          puts "eco: [$buffer getName] keeps its [llength $far] far loads"
        }
        continue
      }
      foreach iterm $far {
        set sink [$iterm getInst]
        set nearest $buffer
        foreach other $buffers {
          if {[distance $other $sink] < [distance $nearest $sink]} {
            set nearest $other
          }
        }
        if {$nearest eq $buffer} continue
        set target [[$nearest findITerm Y] getNet]
        puts [format "eco: %s moved from %s (%.1f um) to %s (%.1f um)" [$sink getName] [$buffer getName] \
          [distance $buffer $sink] [$nearest getName] [distance $nearest $sink]]
        $iterm disconnect
        $iterm connect $target
        lappend rehung $net $target
      }
    }
  }
  set rehung [lsort -unique $rehung]

  # Give a clock buffer a stronger clock cell where a register behind it sees more clock slew at SS
  # than the level's bound. On cluster-activity a BUFx4 pad that the tree stage put in front of nine
  # early registers across 55 um of the root branch gave 67.2 ps at TT against the limit of 60. The
  # level lists its clock cells from weak to strong, and the buffer takes the first whose worst slew
  # behind it, timed on the extracted wires with the cell in place, is under the level's target: the
  # strongest cell took those nine registers 75 ps ahead of the cluster's latest (skew limit 70 ps).
  if {[info exists eco_clock_resize_slew]} {
    set ladder {}
    foreach name $eco_clock_resize_cells {
      lappend ladder [[$block getDb] findMaster $name]
    }
    proc worst_clock_slew {net} {
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      return $worst
    }
    set resized 0
    foreach buffer [$block getInsts] {
      set master [$buffer getMaster]
      if {![string match BUF* [$master getName]] || $master eq [lindex $ladder end]} continue
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set before [worst_clock_slew $net]
      if {$before <= $eco_clock_resize_slew} continue
      foreach cell $ladder {
        $buffer swapMaster $cell
        set after [worst_clock_slew $net]
        if {$after <= $eco_clock_resize_target} break
      }
      puts [format "eco: %s resized from %s to %s, clock slew behind it %.1f ps at SS, %.1f ps after" \
        [$buffer getName] [$master getName] [[$buffer getMaster] getName] $before $after]
      incr resized
    }
    puts "eco: $resized clock buffers resized"
  }

  # Move the clock buffers that the level names away from the end of a row segment that a macro's halo
  # cuts, where the rails are fed from one side only. On cluster-activity three clock pads in a chain
  # stood 0.1 um from such an end beside a memory of quad 2, and the cluster's worst static drop (1.12%
  # on VDD) lay at them. Moving every clock buffer there (103) rerouted tree nets with up to twice
  # their wire capacitance and broke hold at FF by 29.5 ps, so only the named ones move.
  if {[info exists eco_clock_row_end]} {
    set core [$block getCoreArea]
    set clearance [expr {round($eco_clock_row_end * $dbu)}]
    set segments [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach buffer [$block getInsts] {
      if {![regexp $eco_clock_row_end_names [$buffer getName]]} continue
      set box [$buffer getBBox]
      if {![dict exists $segments [$box yMin]]} continue
      foreach segment [dict get $segments [$box yMin]] {
        lassign $segment start end
        if {[$box xMin] < $start || [$box xMax] > $end} continue
        set shift 0
        if {$start > [$core xMin] && [$box xMin] - $start < $clearance} {
          set shift [expr {$start + $clearance - [$box xMin]}]
        } elseif {$end < [$core xMax] && $end - [$box xMax] < $clearance} {
          set shift [expr {$end - $clearance - [$box xMax]}]
        }
        if {$shift == 0} continue
        lassign [$buffer getLocation] x y
        $buffer setLocation [expr {$x + $shift}] $y
        dict set moved [$buffer getName] 1
        puts [format "eco: %s moved %.2f um from a row end beside a macro" [$buffer getName] \
          [expr {$shift / double($dbu)}]]
      }
    }
  }

  # Give the far registers of a clock buffer a buffer of their own beside them, where the level asks for
  # it. The top's core registers stand in four corners of the tile, by the clusters' loader pins, and
  # the tree builder left some of them behind leaf buffers 100 um away (231 ps of clock slew at TT).
  if {[info exists eco_clock_reach]} {
    set split_master [[$block getDb] findMaster $eco_clock_cell]
    set splits 0

    # Leave a register that launches within the level's margin on its buffer, because a buffer of its
    # own delays its clock by about 50 ps. On tile-grid-route that broke setup by 96.6 ps from the reset
    # distribution register to the clock gates' enables.
    proc launch_slack {inst} {
      set worst 1e30
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
      return $worst
    }
    set kept 0
    foreach buffer [$block getInsts] {
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set output [$buffer findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]] || [[$sink getMaster] getType] ne "CORE"} continue
        if {[distance $buffer $sink] <= $eco_clock_reach} continue

        # Split off only registers whose clock is slow to rise, since each split adds its buffer's delay
        # to the tile's latest arrival
        set clock_pin [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $clock_pin slew_max]
        if {$slew < $eco_clock_split_slew} continue

        # Keep a register that launches within the margin on its buffer unless its slew would break the
        # limit, which the repair cannot mend, whereas it can mend the setup that the split costs
        set slack [launch_slack $sink]
        if {$slack < $eco_clock_launch_margin && $slew <= $eco_clock_slew_bound} {
          puts [format "eco: %s stays on %s, launching at %.1f ps of setup slack" [$sink getName] \
            [$buffer getName] $slack]
          incr kept
          continue
        }
        lappend far $iterm
      }
      if {![llength $far]} continue

      # Group the far registers around the first one left, each group within half the reach
      while {[llength $far]} {
        set first [[lindex $far 0] getInst]
        set group {}
        set rest {}
        foreach iterm $far {
          if {[distance $first [$iterm getInst]] <= $eco_clock_reach / 2.0} {
            lappend group $iterm
          } else {
            lappend rest $iterm
          }
        }
        set far $rest
        set x 0
        set y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] sink_x sink_y
          set x [expr {$x + $sink_x}]
          set y [expr {$y + $sink_y}]
        }
        set name clock_split_$splits
        set split_net [odb::dbNet_create $block ${name}_net]
        $split_net setSigType CLOCK
        set split [odb::dbInst_create $block $split_master $name]
        [$split findITerm A] connect $net
        [$split findITerm Y] connect $split_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $split_net
        }
        $split setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
        $split setPlacementStatus PLACED
        incr splits
        puts [format "eco: %d registers of %s split off onto %s at (%.1f, %.1f)" [llength $group] [$buffer getName] \
          $name [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        lappend rehung $split_net
        lappend rehung $net
      }
    }
    set rehung [lsort -unique $rehung]
    puts "eco: $splits clock buffers added beside far registers, $kept registers kept for setup"
  }
}

# Give the far loads of a clock buffer a copy of it, fed from the same net, where a register behind it
# sees more clock slew at the typical corner than the level's bound. A later round judges the first
# round's clock edits on their own wires: on tile-activity a resized pad drove a column of 29 registers
# and, 62 um away, the input of a split buffer, whose wire set the column's slew (64.6 ps at TT against
# the limit of 60), which a stronger cell cannot mend.
if {$eco_round > 1 && [info exists eco_clock_clone_slew]} {
  set slew_file $build/eco_clock_slew$round_suffix.txt
  exec env CORNER=typical CORNERS=typical ECO_CLOCK_SLEW=$slew_file ECO_CLOCK_SPEF=$build/eco_before$round_suffix.spef \
    openroad -no_init -threads $::env(THREADS) -exit flow/eco.tcl >@ stdout 2>@ stderr
  set handle [open $slew_file]
  set measured [read $handle]
  close $handle
  set clones 0
  foreach {name slew} $measured {
    if {$slew <= $eco_clock_clone_slew} continue
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance $buffer [$iterm getInst]] > $eco_clock_reach} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      puts [format "eco: %s has %.1f ps of clock slew at TT and no load beyond %.0f um, left" $name $slew $eco_clock_reach]
      continue
    }
    set clone_name clock_clone_$clones
    set clone_net [odb::dbNet_create $block ${clone_name}_net]
    $clone_net setSigType CLOCK
    set clone [odb::dbInst_create $block [$buffer getMaster] $clone_name]
    set feed [[$buffer findITerm A] getNet]
    [$clone findITerm A] connect $feed
    [$clone findITerm Y] connect $clone_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [$buffer getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend rehung $feed $net $clone_net
    incr clones
    puts [format "eco: %s, %.1f ps of clock slew at TT, gives its %d loads beyond %.0f um to %s" $name $slew \
      [llength $far] $eco_clock_reach $clone_name]
  }
  set rehung [lsort -unique $rehung]
  puts "eco: $clones clock buffers copied for their far loads"
}

# Put every load of each port that the level names behind one buffer. The placement stage's
# buffer_ports leaves out inputs under case analysis, such as scan_en in function mode, and the
# hold repair then buffered all of scan_en's loads but one clock gate's test enable. A port that
# drives one buffer and other loads hands those loads to the buffer. A port with no buffer or with
# several stops the stage, since no run has needed a new one.
if {[info exists eco_port_buffers]} {
  foreach name $eco_port_buffers {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      } else {
        lappend others $iterm
      }
    }
    if {[llength $buffers] == 1 && ![llength $others]} continue
    if {[llength $buffers] != 1} {
      utl::error FLW 5 "eco: port $name drives [llength $buffers] buffers and [llength $others] other loads"
    }
    set target [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $target
    }
    puts "eco: [llength $others] loads of port $name moved behind [[[lindex $buffers 0] getInst] getName]"
    lappend rehung $net $target
  }
  set rehung [lsort -unique $rehung]
}

# Repair on the extracted parasitics. Ports that case analysis holds in function, which the repair
# would leave alone, are released for the electrical repair where the level names them: sign-off
# holds their slew to the limit all the same.
if {[info exists eco_held_ports]} {
  unset_case_analysis [get_ports $eco_held_ports]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
if {[info exists eco_held_ports]} {
  set_case_analysis 0 [get_ports $eco_held_ports]
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

repair_timing -hold -hold_margin $eco_hold_margin

# Legalize only the new, resized and moved cells: the others stay where the router left them
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint $inst] && ![dict exists $moved $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new, resized or moved cells"
detailed_placement -max_displacement {20 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the rails' via stacks, their vias and the patches between them on M3 to M6, out of the boxes
# that the level names, where pins fan out too densely for them. The rails there are fed along their
# length from the stacks beside the box.
if {[info exists eco_stack_free]} {
  set removed 0
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set layer [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
          set lowest 2
        } else {
          set layer [$box getTechLayer]
          set lowest 3
        }
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > 6} continue
        set x [expr {[$box xMin] / double($dbu)}]
        set y [expr {[$box yMin] / double($dbu)}]
        foreach {x1 y1 x2 y2} $eco_stack_free {
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "eco: $removed vias and patches of the rails' stacks taken out"
}

# Destroy the wires of every net on a new, resized or moved cell, and route those nets again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $rehung {
  dict set nets [$net getName] $net
}

# Route the signal pins of each cell that abuts a new or resized one again too. A new neighbour can
# block the access point of a routed pin, and the router then stops late in a pass with DRT-1231:
# three times in the tile's second repair round on tile-rebuild.
if {[info exists eco_free_neighbours] && $eco_free_neighbours} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach other [dict get $rows [$box yMin]] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] || [$other_box xMin] > [$box xMax]} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: signal nets of $neighbours abutting cells routed again as well"
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental

# Every net to route again needs guides, or the router leaves it open
set unguided {}
dict for {name net} $nets {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::error FLW 2 "eco: [llength $unguided] of [dict size $nets] nets to route again have no guides: [join $unguided {, }]"
}

# Route again. A pin of an untouched net next to a new cell can lose its access point, which stops
# the router with DRT-1231: destroy that net's wires too and start again.
set rerouted [dict size $nets]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/eco_drc.rpt {*}[pass_bound eco_route_passes] -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt > 3 || ![llength $pins]} {
    error $message
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error $message
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts "eco: wires of [$net getName] destroyed for pin $pin"
  }
}
puts "eco: $rerouted nets routed again"

# Fill again. Start the next round on this database where the level asks for one; otherwise report on
# a second extraction.
filler_placement $filler_cells
global_connect
check_placement -verbose
set eco_rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
if {$eco_round < $eco_rounds} {
  write_db $build/eco_$eco_round.odb
  set ::env(ECO_ROUND) [expr {$eco_round + 1}]
  exec openroad -no_init -threads $::env(THREADS) -exit flow/eco.tcl >@ stdout 2>@ stderr
  exit
}
write_db $build/eco.odb
extract $build/eco_after.spef
foreach view $corners {
  read_spef -corner $view $build/eco_after.spef
}
report eco_after
