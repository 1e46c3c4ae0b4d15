# TYPICAL CORNER
foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "power breakdown: FAIL, $name is not set or does not exist"
    exit 1
  }
}
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib*] {
  read_liberty $library
}

# The macro's read arcs are made combinational in a copy, because OpenSTA drops the workload
# activity of every pin behind a clocked macro output (17,572 pins here).
set channel [open $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib]
set text [read $channel]
close $channel
regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational" text
set channel [open $::env(POWER_OUT)/fakeregfile_128x64.lib w]
puts $channel $text
close $channel
read_liberty $::env(POWER_OUT)/fakeregfile_128x64.lib
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# PORTS AND ACTIVITY
# The clock is left undefined, because OpenSTA would run every clock pin of a defined clock
# at the full rate, gated or not. Every pin takes its activity from the workload instead.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [get_ports {stream_in_* stream_out_* instr_word*}]
set_load 8 [get_ports {rst_n scan_en scan_in* scan_out*}]
# The activity file keeps its figures in the sign-off tool's namespace.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# CELL WALK
# Breadth first from the nets, into a cell through a pin that answers the enter method and
# on through its pins that answer the leave method. A cell in stops, or of another master
# than the pattern allows, ends the walk there.
proc walk_cells { nets enter leave stops { masters {} } } {
  set cells {}
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if { ![$iterm $enter] || [dict exists $stops $name] || [dict exists $cells $name] } {
          continue
        }
        if { ![regexp $masters [[$inst getMaster] getName]] } {
          continue
        }
        dict set cells $name 1
        foreach pin [$inst getITerms] {
          if { [$pin $leave] && [$pin getNet] ne "NULL" } {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# CLOCK TREE
# Buffers, inverters and clock gates reached from the clock port through clock nets only.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set clock_tree [walk_cells [list $clock_net] isInputSignal isOutputSignal {} {^(BUF|INV|CKINV|HB|ICG)}]

# UNITS
# Named instances keep their RTL unit. The synthesized logic and the repair buffers lost
# their names, so each counts with the unit whose registers, clock gates or macros its
# fanout reaches, and with "shared" where that is more than one unit. The cones are traced
# in the database, since the macro copy above lets the timer trace through the macros.
proc unit_of_name { name } {
  if { [regexp {^g_bank\[(\d+)\]} $name -> bank] } {
    return [expr {$bank < 8 ? "banks, segment 1" : "banks, segment 2"}]
  }
  if { [regexp {^(decoder|entry|mid|exit_station|reset_pipeline)\.} $name -> unit] } {
    return $unit
  }
  return ""
}

set stops {}
foreach cell [all_registers -cells] {
  dict set stops [get_full_name $cell] 1
}
set registers $stops
set endpoints {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [unit_of_name $name]
  set type [[[sta::sta_to_db_inst $cell] getMaster] getType]
  if { $type eq "BLOCK" || [regexp {^ICG} [get_property $cell ref_name]] } {
    dict set stops $name 1
  }
  if { $unit ne "" && [dict exists $stops $name] } {
    foreach pin [get_pins -of_objects $cell -filter "direction==input && !is_clock"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" } {
        dict lappend endpoints $unit $net
      }
    }
  }
}

foreach port [all_outputs] {
  dict lappend endpoints "output ports" [[sta::sta_to_db_port $port] getNet]
}

set cone_unit {}
dict for {unit targets} $endpoints {
  set cone [dict keys [walk_cells $targets isOutputSignal isInputSignal $stops]]
  puts "power breakdown: $unit, [llength $targets] endpoint nets, [llength $cone] cells"
  foreach name $cone {
    if { [dict exists $cone_unit $name] && [dict get $cone_unit $name] ne $unit } {
      dict set cone_unit $name shared
    } else {
      dict set cone_unit $name $unit
    }
  }
}

# POWER
set table [open $::env(POWER_OUT)/instances.tsv w]
set macro_table [open $::env(POWER_OUT)/macros.txt w]
puts $table "instance\tcell\tclass\tunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sums {}
set pins 0
set unannotated 0
foreach cell [sta::network_leaf_instances] {
  set name [get_full_name $cell]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if { [get_property $cell liberty_cell] eq "NULL" } {
    if { [$master getType] eq "BLOCK" } {
      puts "power breakdown: FAIL, macro $name has no Liberty"
      exit 1
    }
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if { ![$pin is_pwr_gnd] && [$pin net] ne "NULL" } {
      incr pins
      if { [lindex [get_property $pin activity] 2] ne "user" } {
        incr unannotated
      }
    }
  }
  if { [$master getType] eq "BLOCK" } {
    set class macros
  } elseif { [dict exists $clock_tree $name] } {
    set class "clock tree"
  } elseif { [dict exists $registers $name] } {
    set class registers
  } else {
    set class combinational
  }
  if { $class eq "clock tree" } {
    set unit "clock tree"
  } elseif { [unit_of_name $name] ne "" } {
    set unit [unit_of_name $name]
  } elseif { [dict exists $cone_unit $name] } {
    set unit [dict get $cone_unit $name]
  } else {
    set unit other
  }
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  set parts [lmap watts [list $internal $switching $leakage $total] {expr {$watts * 1e3}}]
  puts $table [join [list $name [get_property $cell ref_name] $class $unit {*}$parts] \t]
  if { $class eq "macros" } {
    puts $macro_table [format "%s %.4f" $name [lindex $parts 3]]
  }
  foreach key [list [list class $class] [list unit $unit] [list both $unit $class] [list all]] {
    if { ![dict exists $sums $key] } {
      dict set sums $key {0 0 0 0 0}
    }
    dict set sums $key [lmap sum [dict get $sums $key] value [list 1 {*}$parts] {expr {$sum + $value}}]
  }
}
close $table
close $macro_table
lassign [dict get $sums all] count internal switching leakage total
if { !($total > 0) || $unannotated > 0.05 * $pins } {
  puts "power breakdown: FAIL, $total mW, $unannotated of $pins pins without workload activity"
  exit 1
}

# REPORT
set report [open $::env(POWER_OUT)/power.rpt w]
foreach channel [list stdout $report] {
  puts $channel "[expr {$pins - $unannotated}] of $pins pins annotated"
  foreach group {class unit} {
    puts $channel [format "\n%-18s %7s %9s %9s %9s %9s" $group cells "int mW" "switch mW" "leak mW" "total mW"]
    dict for {key values} $sums {
      if { [lindex $key 0] eq $group } {
        puts $channel [format "%-18s %7d %9.2f %9.2f %9.3f %9.2f" [lindex $key 1] {*}$values]
      }
    }
  }
  puts $channel [format "\n%-18s %-14s %7s %9s" unit class cells "total mW"]
  dict for {key values} $sums {
    if { [lindex $key 0] eq "both" } {
      puts $channel [format "%-18s %-14s %7d %9.2f" [lindex $key 1] [lindex $key 2] [lindex $values 0] [lindex $values 4]]
    }
  }
  puts $channel [format "\ntotal %.2f mW: internal %.2f, switching %.2f, leakage %.3f" $total $internal $switching $leakage]
  if { [info exists ::env(POWER_MACRO_MW)] } {
    set macros [lindex [dict get $sums {class macros}] 0]
    puts $channel [format "total %.2f mW with %s mW added to each of the %d macros" \
      [expr {$total + $macros * $::env(POWER_MACRO_MW)}] $::env(POWER_MACRO_MW) $macros]
  }
}
close $report
