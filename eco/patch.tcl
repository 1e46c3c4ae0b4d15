# FUNCTIONAL PATCH
# Sourced by flow/eco.tcl in the first round of the patch mode, after the snapshot of the
# start database. It reads the edit list of eco/cone_patch.py, which names the new
# netlist's cones cell by cell, with their leaves as registers and ports of this database.
# New cells are placed next to their cone, the changed registers' D pins move to the new
# cones, and the old cone gates that then drive nothing are swept.

set patch_block [ord::get_db_block]
set patch_db [ord::get_db]
set patch_report [open $::env(REPORTS_DIR)/7_patch.rpt w]
set patch_cells {}
set patch_nets {}
set patch_sinks {}
set patch_registers {}
set patch_count 0

proc patch_fail { message } {
  error "patch: $message"
}

# The database keeps the escapes of the netlist's bracketed names.
proc patch_db_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc patch_log { message } {
  puts "patch: $message"
  puts $::patch_report $message
}

# EDIT LIST
# The list is read whole first, so that the leaves can be taken where the cones will lie.
proc patch_register { name master } {
  lappend ::patch_edit_registers [list $name $master]
}

proc patch_cell { name master connections } {
  lappend ::patch_edit_cells [list $name $master $connections]
}

proc patch_sink { name pin leaf } {
  lappend ::patch_edit_sinks [list $name $pin $leaf]
}

set patch_edit_registers {}
set patch_edit_cells {}
set patch_edit_sinks {}
source $::env(ECO_PATCH_EDITS)

set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach sink $patch_edit_sinks {
  set inst [$patch_block findInst [patch_db_name [lindex $sink 0]]]
  if { $inst ne "NULL" } {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchors
  }
}
if { $anchors == 0 } {
  patch_fail "no register input of the patch is in the database"
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]

# LEAVES
# A register leaf is the net of its repeater tree that reaches nearest the cones, so that
# the new loads join a local branch and no long net is routed again. A port leaf is the net
# behind the port's input buffer, so that the pin keeps the buffer as its only load.
proc patch_nearest_copy { net } {
  set best $net
  set best_distance inf
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$current getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
      if { $distance < $best_distance } {
        set best $current
        set best_distance $distance
      }
      set inst [$load getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return $best
}

proc patch_leaf { leaf } {
  switch [lindex $leaf 0] {
    cell {
      lassign $leaf kind name pin
      set inst [$::patch_block findInst [patch_db_name $name]]
      if { $inst eq "NULL" } {
        patch_fail "no register $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if { $net eq "NULL" } {
        patch_fail "$name/$pin drives no net"
      }
      return [patch_nearest_copy $net]
    }
    port {
      set port [$::patch_block findBTerm [lindex $leaf 1]]
      if { $port eq "NULL" } {
        patch_fail "no port [lindex $leaf 1]"
      }
      set net [$port getNet]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { [$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
          return [patch_nearest_copy [[$inst findITerm Y] getNet]]
        }
      }
      return $net
    }
    net {
      set name [lindex $leaf 1]
      if { ![dict exists $::patch_nets $name] } {
        incr ::patch_count
        dict set ::patch_nets $name [odb::dbNet_create $::patch_block patch_net_$::patch_count]
      }
      return [dict get $::patch_nets $name]
    }
    default {
      patch_fail "leaf $leaf is not handled"
    }
  }
}

# NEW CELLS
# A new register becomes the scan flip-flop of its Vt, so that it can join a chain.
foreach edit $patch_edit_registers {
  lassign $edit name master
  if { ![regexp {^DFFHQNx[123]_ASAP7_75t_(\w+)$} $master -> vt] } {
    patch_fail "new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $patch_block [$patch_db findMaster SDFHx1_ASAP7_75t_$vt] [patch_db_name $name]]
  incr patch_count
  [$inst findITerm QN] connect [odb::dbNet_create $patch_block patch_net_$patch_count]
  lappend patch_registers $inst
}

foreach edit $patch_edit_cells {
  lassign $edit name master connections
  set type [$patch_db findMaster $master]
  if { $type eq "NULL" } {
    patch_fail "no master $master"
  }
  incr patch_count
  set inst [odb::dbInst_create $patch_block $type patch_gate_$patch_count]
  dict for {pin leaf} $connections {
    [$inst findITerm $pin] connect [patch_leaf $leaf]
  }
  lappend patch_cells $inst
}

foreach edit $patch_edit_sinks {
  lassign $edit name pin leaf
  lappend patch_sinks [list [$patch_block findInst [patch_db_name $name]] $pin [patch_leaf $leaf]]
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, the new ones taken where
# the last pass put them. The legalizer later moves only new cells.
proc patch_neighbours { inst } {
  set others {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend others [$other getInst]
      }
    }
  }
  return $others
}

set patch_new [concat $patch_registers $patch_cells]
set patch_old_nets {}
foreach sink $patch_sinks {
  lassign $sink inst pin net
  set old [[$inst findITerm $pin] getNet]
  if { $old ne "NULL" } {
    lappend patch_old_nets $old
  }
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
}
foreach inst $patch_new {
  $inst setLocation [expr {int($anchor_x)}] [expr {int($anchor_y)}]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $patch_new {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [patch_neighbours $inst] {
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if { $count > 0 } {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    }
  }
}
foreach inst $patch_new {
  $inst setPlacementStatus PLACED
}

# CLOCK
# A new register is clocked from the leaf of the nearest register of the same bus, once that
# leaf is traced to the clock port through buffers alone. A leaf behind a clock gate would
# miss every edge on which its enable is low.
proc patch_ungated { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc patch_distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach register $patch_registers {
  set name [$register getName]
  regsub {\\\[.*$} $name {} bus
  set nearest NULL
  foreach inst [$patch_block getInsts] {
    if { $inst eq $register || ![string match SDFH* [[$inst getMaster] getName]]
         || [string first $bus [$inst getName]] != 0 } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { ![patch_ungated $clock] } {
      continue
    }
    if { $nearest eq "NULL" || [patch_distance $register $inst] < [patch_distance $register $nearest] } {
      set nearest $inst
    }
  }
  if { $nearest eq "NULL" } {
    patch_fail "no register of $bus on an ungated leaf"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$register findITerm CLK] connect $leaf
  patch_log "clock $name on [$leaf getName], the leaf of [$nearest getName]"
}

# SCAN
# The new register goes into the chain ahead of the chain register that lies nearest, and
# takes its scan enable. The chain file of the start database gives the order.
set chains {}
set source [open $::env(ECO_PATCH_CHAINS)]
foreach line [split [read $source] \n] {
  if { [regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name] } {
    dict lappend chains $chain $name
  } elseif { $line ne "" && ![string match "#*" $line] } {
    patch_fail "unread line in the chain file: $line"
  }
}
close $source
if { [dict size $chains] == 0 } {
  patch_fail "no chains in $::env(ECO_PATCH_CHAINS)"
}
foreach register $patch_registers {
  set best {}
  dict for {chain names} $chains {
    foreach name $names {
      set inst [$patch_block findInst $name]
      if { $inst eq "NULL" } {
        patch_fail "chain register $name is not in the database"
      }
      set distance [patch_distance $register $inst]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $chain $name $inst]
      }
    }
  }
  lassign $best distance chain name next
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$register findITerm SI] connect $scan_in
  [$next findITerm SI] connect [[$register findITerm QN] getNet]
  [$register findITerm SE] connect [[$next findITerm SE] getNet]
  set names [dict get $chains $chain]
  set index [lsearch -exact $names $name]
  dict set chains $chain [linsert $names $index [$register getName]]
  patch_log "scan [$register getName] in chain $chain ahead of $name"
}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $chain_file "$chain $position $name"
    incr position
  }
  patch_log "chain $chain: [llength $names] registers"
}
close $chain_file

# SWEEP
# Gates of the old cones that now drive nothing are removed, back to the first gate that
# still has a load.
set swept {}
set dead {}
proc patch_box { inst } {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set patch_boxes [lmap inst $patch_new { patch_box $inst }]
foreach net [lsort -unique $patch_old_nets] {
  if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1 } {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set master [[$driver getInst] getMaster]
  if { [$driver isOutputSignal] && ![string match SDFH* [$master getName]] && [$master getType] eq "CORE" } {
    lappend dead [$driver getInst]
  }
}
while { [llength $dead] > 0 } {
  set inst [lindex $dead 0]
  set dead [lrange $dead 1 end]
  set inputs {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && [$pin isInputSignal] && [$net getSigType] eq "SIGNAL" } {
      lappend inputs $net
    }
  }
  set output [[$inst getFirstOutput] getNet]
  lappend swept "[$inst getName] [[$inst getMaster] getName]"
  lappend patch_boxes [patch_box $inst]
  odb::dbInst_destroy $inst
  if { $output ne "NULL" } {
    odb::dbNet_destroy $output
  }
  foreach net $inputs {
    if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1 } {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set master [[$driver getInst] getMaster]
    if { [$driver isOutputSignal] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]
         && [$master getType] eq "CORE" && [lsearch -exact $dead [$driver getInst]] < 0 } {
      lappend dead [$driver getInst]
    }
  }
}
foreach item $swept {
  patch_log "swept $item"
}

# REGION
# The box of the new cells where they start and of the swept ones, for the layout XOR.
lassign [lindex $patch_boxes 0] x_min y_min x_max y_max
foreach box $patch_boxes {
  lassign $box left bottom right top
  set x_min [expr {min($x_min, $left)}]
  set y_min [expr {min($y_min, $bottom)}]
  set x_max [expr {max($x_max, $right)}]
  set y_max [expr {max($y_max, $top)}]
}
patch_log [format "region %.3f %.3f %.3f %.3f um" [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
  [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max]]

# BOUNDS
set added [llength $patch_new]
set removed [llength $swept]
patch_log "[llength $patch_sinks] register inputs moved, $added cells added, $removed swept"
if { $added > $::env(ECO_PATCH_MAX_ADDED) || $removed > $::env(ECO_PATCH_MAX_REMOVED) } {
  close $patch_report
  patch_fail "$added cells added and $removed swept, over the bounds of $::env(ECO_PATCH_MAX_ADDED) and $::env(ECO_PATCH_MAX_REMOVED)"
}
close $patch_report
