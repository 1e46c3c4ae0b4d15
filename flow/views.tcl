source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set mode func
if { [info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "" } {
  set mode $::env(VIEW_MODE)
}
set first [expr {$corner eq [lindex $::env(CORNERS) 0]}]
set folder $::env(RESULTS_DIR)/views
file mkdir $folder

# ONE CORNER, ONE MODE
# Each corner's views come from a session of their own: with several corners loaded,
# every timing model takes the slow clock-to-output. The shift mode gets a session of
# its own too, because the func SDC's port budgets have reference pins, which OpenSTA
# can't unset safely (see /opt/signoff/sdc.tcl).
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the views
# come from the mode's SDC without set_driving_cell. The shift copy also drops the case
# analysis on scan_en: with SE held at 1, OpenSTA passes no rising edge through the ICG
# cells, and every register behind a clock gate would be left out of the model.
set source [open $::env(PROJECT_DIR)/constraints/kv_slice.$mode.sdc]
set lines [split [read $source] \n]
close $source
set dropped {^set_driving_cell}
if { $mode eq "shift" } {
  set dropped {^(set_driving_cell|set_case_analysis)}
}
set sdc $::env(OBJECTS_DIR)/kv_slice.views_${mode}_$corner.sdc
set views_sdc [open $sdc w]
foreach line $lines {
  if { ![regexp $dropped $line] } {
    puts $views_sdc $line
  }
}
close $views_sdc

# PARASITICS, THEN CONSTRAINTS
# The SDC is sourced once the parasitics are in, since its port budgets take their
# reference register from the clock arrivals at that moment. The shift session extracts
# again into the objects folder, so that both modes can run side by side.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
if { $mode eq "func" } {
  set spef $folder/kv_slice_$corner.spef
} else {
  set spef $::env(OBJECTS_DIR)/kv_slice.views_${mode}_$corner.spef
}
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
if { $mode eq "func" } {
  set library kv_slice_$corner
} else {
  set library kv_slice_${mode}_$corner
}
write_timing_model -library_name $library -cell_name kv_slice $folder/$library.lib
puts [format "views %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# CONSTRAINTS FOR THE CHIP
if { $first } {
  write_sdc -no_timestamp $folder/kv_slice_$mode.sdc
}

# SCAN ARCS
# The shift model is there for the chains, so it must time every scan_in and scan_out.
if { $mode eq "shift" } {
  set source [open $folder/$library.lib]
  set arcs {}
  set pin ""
  foreach line [split [read $source] \n] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      continue
    }
    if { [regexp {timing_type : (\w+)} $line -> type] } {
      dict set arcs $pin $type 1
    }
  }
  close $source
  set missing {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match scan_in* $name] } {
      set wanted {setup_rising hold_rising}
    } elseif { [string match scan_out* $name] } {
      set wanted rising_edge
    } else {
      continue
    }
    foreach type $wanted {
      if { ![dict exists $arcs $name $type] } {
        lappend missing "$name $type"
      }
    }
  }
  if { [llength $missing] } {
    error "views: $library.lib lacks scan arcs: $missing"
  }
  puts "views $mode $corner: scan arcs on every scan_in and scan_out"
}

# LAYOUT AND NETLIST
if { $first && $mode eq "func" } {
  # SUPPLY PINS
  # The grid's pins are its M9 straps. The chip's grid connects to M8 as well, so the M8
  # straps join the pins here, in this session only.
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
          odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }

  # ABSTRACT
  set lef $folder/kv_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # KEEP-OUT
  set die [$block getDieArea]
  set half [ord::microns_to_dbu 10.0]
  set keepout_x [expr {[$die xMin] + round(0.4 * [$die dx])}]
  set keepout_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
    [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  proc lef_rect {box} {
    return "     RECT  [join [lmap value $box { format %.3f [ord::dbu_to_microns $value] }]] ;"
  }

  # The chip places a monitor in the keep-out, so its obstructions are written again:
  # every layer the tool bloated is covered up to the die's edge (the tool stops 7 nm
  # short of the north edge), and M1 to M5 leave the keep-out open.
  lassign $outline x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  set around_keepout [list \
    [list $x0 $y0 $x1 $ky0] [list $x0 $ky1 $x1 $y1] \
    [list $x0 $ky0 $kx0 $ky1] [list $kx1 $ky0 $x1 $ky1]]

  set source [open $lef]
  set lines [split [read -nonewline $source] \n]
  close $source
  set obs_layers {}
  set in_obs 0
  set kept {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
      lappend kept "  OBS"
      foreach layer $obs_layers {
        lappend kept "    LAYER $layer ;"
        if { $layer in {M1 M2 M3 M4 M5} } {
          foreach box $around_keepout {
            lappend kept [lef_rect $box]
          }
        } else {
          lappend kept [lef_rect $outline]
        }
      }
      lappend kept "  END"
    } elseif { $in_obs } {
      if { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
        if { $layer ni $obs_layers } {
          lappend obs_layers $layer
        }
      } elseif { ![regexp {^\s*RECT } $line] } {
        error "views: unexpected line in the abstract's obstructions: $line"
      }
    } else {
      lappend kept $line
    }
  }
  if { ![llength $obs_layers] } {
    error "views: $lef has no obstructions"
  }
  set out [open $lef w]
  puts $out [join $kept \n]
  close $out

  # NETLIST
  write_verilog -remove_cells [find_physical_only_masters] $folder/kv_slice.v
}
