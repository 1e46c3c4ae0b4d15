# Static drop estimate for a placed database: 2.5 mW in each macro, the cells' power spread by
# their area, and the chip's pads as the only feed. With DROP_GRID set, the grid is first built
# again from the flow's scripts, so that a change to them can be judged on a placed database.
source [file join [file dirname [info script]] pads.tcl]
read_db $::env(DROP_ODB)

# Buffers added since the grid was built have floating supply pins, and PDNSim drops their
# power without a word, so tie them with the database's own rules first.
global_connect

foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib*] {
  read_liberty $library
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cell_mw $::env(DROP_CELL_MW)
set macro_mw 2.5
set supply 0.7

# A file of macro instances and their mW, one a line, replaces the 2.5 mW of each macro.
set macro_powers {}
if { [info exists ::env(DROP_MACRO_POWER)] } {
  set channel [open $::env(DROP_MACRO_POWER)]
  foreach line [split [read $channel] \n] {
    if { [llength $line] == 0 } {
      continue
    }
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      utl::error PSM 903 "drop estimate: cannot read \"$line\" in $::env(DROP_MACRO_POWER)"
    }
    dict set macro_powers [string map {\\ {}} [lindex $line 0]] [lindex $line 1]
  }
  close $channel
}

# RESISTANCE
# The kit's extraction values, and M7's sheet resistance for M8 and M9, which it leaves out.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
set_layer_rc -via V8 -resistance 6.3e-3
set_layer_rc -via V9 -resistance 6.3e-3

# GRID
if { [info exists ::env(DROP_GRID)] } {
  pdngen -ripup
  source $::env(DROP_GRID)/pdn.tcl
  pdngen
  source $::env(DROP_GRID)/post_pdn.tcl
}

# POWER
# PDNSim adds the STA power of every liberty cell to the power set per instance, and with no
# clocks STA makes up watts of switching power. Zero the activity so that only leakage remains.
set_power_activity -global -density 0 -duty 0
set_power_activity -input -density 0 -duty 0

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" } {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    set power $macro_mw
    if { [info exists ::env(DROP_MACRO_POWER)] } {
      set name [string map {\\ {}} [$inst getName]]
      if { ![dict exists $macro_powers $name] } {
        utl::error PSM 904 "drop estimate: no power for macro $name in $::env(DROP_MACRO_POWER)"
      }
      set power [dict get $macro_powers $name]
      puts [format "drop estimate: %s at %.3f mW" $name $power]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  } elseif { [$master getType] eq "CORE" } {
    set share [expr {[$master getWidth] * [$master getHeight] / $cell_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * 1e-3 * $share}]
  }
}

# PADS
# Each net loses its own pins and is fed at the pad points only, over a square as wide
# as the strap under each point.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set m9 [$tech findLayer M9]
  set half [ord::microns_to_dbu 0.8]
  set pin [odb::dbBPin_create $port]
  set points [pad_points $net_name]
  if { [llength $points] == 0 } {
    utl::error PSM 901 "drop estimate: no pad point lands on an M9 strap of $net_name"
  }
  foreach point $points {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "drop estimate: $net_name fed at [llength $points] points"

  set voltage_file $::env(DROP_OUT)/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  if { ![file exists $voltage_file] || [file size $voltage_file] < 100 } {
    utl::error PSM 902 "drop estimate: no solution for $net_name"
  }
}
