source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
# One round of the ECO: it reads the final database and extraction in ECO_FROM_DIR and
# writes 6_1_fill.odb of its own variant, from which the final report makes the next
# extraction. Round 1 trims the clock, moves strays, buffers the ports and repairs; later
# rounds repair what the earlier rounds' new wires left. Each round is a session of its
# own with one detailed route and no extraction: an extraction in the session that routed
# drops the router's patch wires from the database.
# In the patch mode (ECO_PATCH = 1), round 1 applies the functional patch to the released
# database in place of the clock and port work, and no round moves or removes a start cell
# or touches the clock tree.
set patch_mode [expr {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH)}]
set confined [expr {[info exists ::env(ECO_CONFINED)] && $::env(ECO_CONFINED)}]
set from $::env(ECO_FROM_DIR)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/wire_copy.tcl
source $::env(PROJECT_DIR)/eco/fill_keep.tcl
read_db $from/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# CONSTRAINTS
# The flow SDC is sourced again in every round once the extraction is read, so that the
# port budgets take their reference register from the routed tree. 6_final.sdc keeps the
# one chosen after the tree was built, which can lie some ps from the routed mean.
proc constrain {} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
}

proc report_slack { when } {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s, %s: setup %.1f ps, hold %.1f ps" $when $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
  }
}

# PARASITICS
# The extraction alone: the nets that a round makes get no wires in this view (EST-0027),
# so it sizes them as if they had none, and the next round finds those that came out over
# a limit once routed. Estimated wires under the extraction stop the repair with EST-0104
# (inconsistent parasitics) once global_route -start_incremental has run.
proc load_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# NETLIST BEFORE A ROUND
proc cell_state { inst } {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins { net } {
  lsort [lmap pin [$net getITerms] { $pin getName }]
}

proc snapshot { block } {
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [cell_state $inst]
  }
  set ::eco_nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set ::eco_nets [$net getName] [net_pins $net]
    }
  }
}

proc unchanged { inst } {
  set name [$inst getName]
  expr {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq [cell_state $inst]}
}

# A start cell swapped to another Vt of the same size, with its pins drawn alike, keeps
# its wires.
proc vt_swap { inst } {
  set name [$inst getName]
  if { ![dict exists $::eco_cells $name] } {
    return 0
  }
  lassign [dict get $::eco_cells $name] old_name location orient
  set new [$inst getMaster]
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient]
       || [regsub {_ASAP7_75t_[A-Z]+$} $old_name ""] ne [regsub {_ASAP7_75t_[A-Z]+$} [$new getName] ""] } {
    return 0
  }
  set old [[ord::get_db] findMaster $old_name]
  if { [$old getWidth] != [$new getWidth] } {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if { $other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other] } {
      return 0
    }
  }
  return 1
}

proc pin_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

# Every net whose pins changed, or which reaches a new, resized or moved cell.
proc changed_nets { block } {
  set changed {}
  foreach inst [$block getInsts] {
    if { [unchanged $inst] || ($::confined && [vt_swap $inst]) } {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $::eco_nets $name]
                               || [dict get $::eco_nets $name] ne [net_pins $net]) } {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

# REPAIR
# Slew and capacitance are repaired with the flow's margin, since the nets that a round
# makes have no wires in its view. Hold is repaired to a few ps (ECO_HOLD_SLACK_MARGIN):
# a larger margin reaches over a thousand endpoints, whose buffers a detailed route on
# the routed die cannot finish.
proc repair {} {
  if { $::patch_mode } {
    set ::env(SKIP_BUFFER_REMOVAL) 1
    set ::env(SKIP_GATE_CLONING) 1
    set ::env(SKIP_PIN_SWAP) 1
  }
  repair_design_helper
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing_helper
}

# RESIZE IN PLACE
# In the patch mode a start cell keeps its place, so a resize that would overlap a
# neighbour in its row is taken back.
proc keep_fitting_sizes { block } {
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set kept 0
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_cells $name] } {
      continue
    }
    set old_master [lindex [dict get $::eco_cells $name] 0]
    if { [[$inst getMaster] getName] eq $old_master } {
      continue
    }
    set box [$inst getBBox]
    set fits 1
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x_min x_max neighbour
      if { $neighbour ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin] } {
        set fits 0
      }
    }
    if { $fits } {
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      incr undone
    }
  }
  puts "eco patch: $kept start cells resized in place, $undone resizes taken back"
}

# SLEW ON ROUTED NETS
# repair_design can leave a routed net over the slew limit whose wires came out longer
# than its estimate. The loads over the limit get a buffer of their own, placed among them.
proc split_slow_nets { block } {
  set report $::env(REPORTS_DIR)/7_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set loads {}
  foreach line $lines {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "eco: no pin $name in the slew report"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          dict lappend loads [$net getName] $other
        }
      }
    } else {
      dict lappend loads [$net getName] $iterm
    }
  }
  dict for {name pins} $loads {
    set pins [lsort -unique $pins]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap pin $pins { sta::find_pin [$pin getName] }] \
      -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
    puts [format "eco slew: %s, %d loads by a buffer at (%.1f, %.1f)" $name [llength $pins] $x $y]
  }
}

# DETAILED ROUTE OF A ROUND
# Only new and resized cells move: the others are locked while they are placed. New
# cells keep a site from their neighbours, so that no pin beside them loses its access
# points. The changed nets lose their wires and are routed again, once: a route that
# stops (DRT-1231, a pin without an access point) fails the stage.
proc route_round { block } {
  set movable {}
  foreach inst [$block getInsts] {
    set start [expr {$::patch_mode && [dict exists $::eco_cells [$inst getName]]}]
    if { !([unchanged $inst] || $start) } {
      lappend movable $inst
    }
  }
  legalize $block $movable
  if { $::patch_mode } {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $::eco_cells $name]
           && [lindex [dict get $::eco_cells $name] 1] ne [$inst getLocation] } {
        error "eco patch: start cell $name moved"
      }
    }
  }
  set changed [changed_nets $block]
  foreach net $changed {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] nets to route again"
  if { $::confined } {
    set moved {}
    foreach inst [$block getInsts] {
      if { ![unchanged $inst] && ![vt_swap $inst] } {
        lappend moved [$inst getName]
      }
    }
    global_route -end_incremental
    set routed [route_confined $block [lmap net $changed { $net getName }] $moved round$::round]
    set changed [lmap name [dict keys $routed] { $block findNet $name }]
    set list [open $::env(REPORTS_DIR)/7_eco_routed.txt w]
    puts $list [join [dict keys $routed] \n]
    foreach name [dict keys $::eco_nets] {
      if { [$block findNet $name] eq "NULL" } {
        puts $list $name
      }
    }
    close $list
  }
  write_net_boxes $changed $::env(REPORTS_DIR)/7_eco_nets.rpt
  if { !$::confined } {
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 -droute_end_iter 64
  }
}

# ROUND
load_parasitics $from/6_final.spef
constrain
report_slack "round $round before"
if { $confined } {
  set fillers [record_fillers $block]
}
remove_fillers
snapshot $block
global_route -start_incremental

if { $patch_mode && $round == 1 } {
  source $::env(ECO_PATCH_SCRIPT)
} elseif { $patch_mode } {
  file copy -force $from/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
} elseif { $round == 1 } {
  # CLOCK STRAYS
  # A register clocked from a leaf buffer far away gets a slow clock edge over the long
  # wire, beyond the 60 ps clock pin slew limit. Such a register moves to the nearest
  # leaf that drives four register clock pins or more.
  source $::env(PROJECT_FLOW_DIR)/clock_groups.tcl
  set stray_distance 50.0
  lassign [clock_groups] groups kinds
  set leaves {}
  dict for {point sinks} $groups {
    if { [dict get $kinds $point] eq "register" && [string match BUF* [[$point getMaster] getName]]
         && [llength $sinks] >= 4 } {
      lappend leaves $point
    }
  }
  proc manhattan { a b } {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {[ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]}
  }
  dict for {point sinks} $groups {
    if { [dict get $kinds $point] ne "register" } {
      continue
    }
    foreach sink $sinks {
      set inst [$sink getInst]
      set leaf [[[$sink getNet] getFirstOutput] getInst]
      set distance [manhattan $inst $leaf]
      if { $distance <= $stray_distance } {
        continue
      }
      set nearest $leaf
      foreach candidate $leaves {
        if { [manhattan $inst $candidate] < [manhattan $inst $nearest] } {
          set nearest $candidate
        }
      }
      if { $nearest ne $leaf } {
        $sink disconnect
        $sink connect [[$nearest getFirstOutput] getNet]
        puts [format "eco clock stray: %s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
          [$leaf getName] $distance [$nearest getName] [manhattan $inst $nearest]]
      }
    }
  }

  # CLOCK TRIM
  # The routed tree spreads its groups wider than the placement estimate that it was
  # trimmed with, mostly where long trunk wires come out slower. The target is the
  # latest arrival that every register group of four sinks or more can reach by losing
  # its trim buffers, or the median if that is later. Late groups lose trim buffers and
  # early ones gain them. Hold is then repaired against the new tree.
  set delay_step 16.0
  lassign [clock_groups] groups kinds
  set means [group_means $groups]
  set arrivals {}
  set target 0.0
  dict for {point sinks} $groups {
    if { [dict get $kinds $point] eq "register" } {
      set mean [dict get $means $point]
      lappend arrivals {*}[lrepeat [llength $sinks] $mean]
      if { [llength $sinks] >= 4 } {
        set target [expr {max($target, $mean - $delay_step * [trim_count $point])}]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [expr {max($target, [lindex $arrivals [expr {[llength $arrivals] / 2}]])}]
  set added 0
  set removed 0
  dict for {point mean} $means {
    set shift [expr {int(round(($mean - $target) / $delay_step))}]
    if { $shift > 0 } {
      incr removed [undelay_clock $point $shift]
    } elseif { $shift < 0 } {
      incr added [delay_clock $point [expr {-$shift}]]
    }
  }
  puts [format "eco clock trim: target %.1f ps, %d buffers out, %d in" $target $removed $added]

  # PORT BUFFERS
  # Scan stitching joins a scan_in port straight to its first flip-flop after the flow has
  # buffered the ports, so every input that still reaches logic gets a buffer by the pin.
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set unbuffered 0
    foreach pin [$net getITerms] {
      if { ![string match BUF* [[[$pin getInst] getMaster] getName]] } {
        set unbuffered 1
      }
    }
    if { $unbuffered } {
      set box [$port getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
      puts "eco: [$port getName] buffered"
    }
  }
}

repair
split_slow_nets $block
if { $patch_mode } {
  keep_fitting_sizes $block
}
report_slack "round $round after repair"
if { [llength [changed_nets $block]] > 0 } {
  route_round $block
} else {
  global_route -end_incremental
  puts "eco round $round: nothing to repair"
}
# Antennas are reported, not repaired: a repair would need a second detailed route.
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# FILL AND SUPPLIES
# A confined round keeps the fill away from its changes (eco/fill_keep.tcl).
if { $confined } {
  lassign [refill $block $fillers $::eco_cells "eco round $round"] restored placed
  puts "eco round $round: $restored of [llength $fillers] fill cells put back where they were, $placed placed beside the changes"
} else {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
