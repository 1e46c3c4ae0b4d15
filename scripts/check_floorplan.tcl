# Holds a floorplan or placed database to the specification's floorplan and scan targets.
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_ODB, CHECK_FLOORPLAN_ODB and CHECK_MAX_LAYER in the environment.

set failures 0
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
# The die and the core are the constants fixed at RTL freeze, passed from flow/config.mk.
foreach {name box} [list die $die core $core] {
  set fixed $::env(CHECK_[string toupper $name]_AREA)
  if {[llength $fixed] != 4} {
    error "no fixed $name area: '$fixed'"
  }
  set found [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $v }]
  set equal 1
  foreach a $found b $fixed {
    if {abs($a - $b) > 0.0005} {
      set equal 0
    }
  }
  judge $equal [format "%s %s um, fixed at %s um" $name [join [lmap v $found { format %.3f $v }] " "] [join $fixed " "]]
}
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect - 3.0) < 0.03}] [format "outline %.2f x %.2f um, aspect %.3f, long axis east-west" $die_width $die_height $aspect]

# UTILIZATION AT THE FLOORPLAN
# Measured on the database before taps and repair, since the specification's 46% is the starting figure.
set start_db [ord::get_db]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN_ODB)
set start_block [[$floorplan getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_core [$start_block getCoreArea]
set core_area [expr {[um [$start_core dx]] * [um [$start_core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {abs($utilization - 46.0) <= 2.0}] [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
odb::dbDatabase_destroy $floorplan

# KEEP-OUT
set half [ord::microns_to_dbu 10.0]
set keepout_x [expr {[$die xMin] + round(0.4 * [$die dx])}]
set keepout_y [expr {([$die yMin] + [$die yMax]) / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

proc covers {box} {
  global keepout_x0 keepout_y0 keepout_x1 keepout_y1
  return [expr {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1}]
}

proc inside_keepout {box} {
  global keepout_x0 keepout_y0 keepout_x1 keepout_y1
  return [expr {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1 && [$box yMax] > $keepout_y0 && [$box yMin] < $keepout_y1}]
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set blocked 1
  }
}
judge $blocked "hard placement blockage over the keep-out"

foreach layer_name {M1 M2 M3 M4 M5} {
  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box]} {
      set obstructed 1
    }
  }
  judge $obstructed "routing obstruction on $layer_name over the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [inside_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
judge [expr {[llength $intruders] == 0}] "no cell in the keep-out ([llength $intruders] found [lrange $intruders 0 4])"

set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} continue
      if {[inside_keepout $box]} {
        incr supply_shapes
      }
    }
  }
}
judge [expr {$supply_shapes == 0}] "no supply shape on M1 to M5 in the keep-out ($supply_shapes found)"

# Signal wires and vias on M1 to M5 and the cuts V1 to V4 between them.
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 5} {
      lappend low_layers [$layer getName]
    }
  } elseif {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below ne "NULL" && $above ne "NULL" && [$below getRoutingLevel] >= 1 && [$above getRoutingLevel] <= 5} {
      lappend low_layers [$layer getName]
    }
  }
}

proc low_overlap {layer x0 y0 x1 y1} {
  global low_layers keepout_x0 keepout_y0 keepout_x1 keepout_y1
  expr {$x1 > $keepout_x0 && $x0 < $keepout_x1 && $y1 > $keepout_y0 && $y0 < $keepout_y1
        && [$layer getName] in $low_layers}
}

# A via counts once, on the first of its boxes that lies on a judged layer in the keep-out.
proc via_layer {via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"
        && [low_overlap $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
      return [$layer getName]
    }
  }
  return ""
}

# The path iterator hides patch rects, so a second pass reads them from the decoder and the wire's operands.
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
set decoder [odb::dbWireDecoder]
set signal_shapes 0
set signal_examples {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set found {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {![inside_keepout $shape]} continue
      if {[$shape isVia]} {
        set point [$wire_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer_name [via_layer $via [$point getX] [$point getY]]
        if {$layer_name ne ""} {
          lappend found "$layer_name via [$via getName]"
        }
      } elseif {[[$shape getTechLayer] getName] in $low_layers} {
        lappend found [[$shape getTechLayer] getName]
      }
    }
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_RECT} continue
    lassign [$decoder getPoint] x y
    set index [$decoder getJunctionId]
    set x0 [expr {$x + [$wire getData $index]}]
    set y0 [expr {$y + [$wire getData [expr {$index + 1}]]}]
    set x1 [expr {$x + [$wire getData [expr {$index + 2}]]}]
    set y1 [expr {$y + [$wire getData [expr {$index + 3}]]}]
    if {[low_overlap [$decoder getLayer] $x0 $y0 $x1 $y1]} {
      lappend found "[[$decoder getLayer] getName] rect"
    }
  }
  incr signal_shapes [llength $found]
  foreach item $found {
    if {[llength $signal_examples] < 5} {
      lappend signal_examples "[$net getName] $item"
    }
  }
}
set listed [expr {[llength $signal_examples] ? ", [join $signal_examples {, }]" : ""}]
judge [expr {$signal_shapes == 0}] "no signal wire or via on M1 to M5 in the keep-out ($signal_shapes found$listed)"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 16}] "sixteen macros ([llength $macros] found)"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set north [expr {[$box yMin] > $middle}]
  if {($north && $orient ni {R0 MY}) || (!$north && $orient ni {MX R180})} {
    lappend wrong "[$inst getName] $orient"
  }
  if {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1} {
    lappend wrong "[$inst getName] in the keep-out's x range"
  }
  dict lappend columns [expr {$north ? "north" : "south"}] [list [$box xMin] [$box xMax]]
}
judge [expr {[llength $wrong] == 0}] "macro rows and orientations (north R0 or MY, south MX or R180) $wrong"

# Facing pairs share a channel; pairs are the macros sorted west to east in each row, taken two at a time.
foreach row {north south} {
  set spans [lsort -integer -index 0 [dict get $columns $row]]
  foreach {west east} $spans {
    if {$east eq ""} {
      judge 0 "$row row has an unpaired macro"
      continue
    }
    set channel [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    judge [expr {$channel >= 9.5 && $channel <= 12.0}] [format "%s pin channel %.2f um" $row $channel]
  }
}

# PINS
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { return "" }
  return [[lindex $pins 0] getBBox]
}

proc edge_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set west_third [expr {[$die xMin] + [$die dx] / 3}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [edge_of $box $die]
  if {[string match stream_in_* $name]} {
    set want west
  } elseif {[string match stream_out_* $name]} {
    set want east
  } else {
    set want south
  }
  if {$edge ne $want} {
    lappend misplaced "$name on $edge"
  } elseif {[regexp {^(instr_|scan_|rst_n)} $name] && [$box xMax] > $west_third} {
    lappend misplaced "$name outside the west third"
  }
}
judge [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] wrong [lrange $misplaced 0 4])"

# Same y on both edges, and bit-major order from south to north.
set unmatched 0
set disorder 0
set previous -1
foreach name [list stream_in_data stream_in_valid stream_in_tag] {
  foreach bterm [$block getBTerms] {
    if {![string match "$name*" [$bterm getName]]} continue
    set partner [$block findBTerm [string map {stream_in_ stream_out_} [$bterm getName]]]
    set west [pin_box $bterm]
    set east [pin_box $partner]
    if {$west eq "" || $east eq "" || [$west yMin] != [$east yMin]} {
      incr unmatched
    }
  }
}
judge [expr {$unmatched == 0}] "stream bits at the same y on both edges ($unmatched differ)"

set lanes 16
if {[info exists ::env(CHECK_BANKS)]} {
  set lanes $::env(CHECK_BANKS)
}
set lane_bits [expr {1024 / $lanes}]
for {set bit 0} {$bit < $lane_bits} {incr bit} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set box [pin_box [$block findBTerm "stream_in_data\[[expr {$lane * $lane_bits + $bit}]\]"]]
    if {$box eq ""} continue
    if {[$box yMin] <= $previous} {
      incr disorder
    }
    set previous [$box yMin]
  }
}
judge [expr {$disorder == 0}] "stream pins in bit-major order from south to north ($disorder out of order)"

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of scan flip-flops to scan_out[i].
# Spare flip-flops (spare_*) have D, SI, SE and CLK tied low and sit on no chain, so they are left out by name.

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $inst
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
judge [expr {$plain_flops == 0}] "every flip-flop is a scan flip-flop ($plain_flops plain)"

# Buffers and the delay cells of hold repair (HB*) pass the scan path on unchanged.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# The last flip-flop may reach its port through buffers that repair put on the long wire.
proc reaches_port {net port depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      if {[reaches_port [[$inst getFirstOutput] getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The next flip-flop on a chain, across any buffers or delay cells that repair put on the hop.
proc next_scan_flop {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [next_scan_flop [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next [next_scan_flop $net 0]
    if {$next eq ""} {
      set ended [reaches_port $net "scan_out\[$chain\]" 0]
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  judge $ended "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length flip-flops"
  incr chained $length
}
judge [expr {$chained == [llength $scan_flops]}] "chains hold every scan flip-flop ($chained of [llength $scan_flops], $spare_flops spares excluded by name)"

# Repair buffers the enable, so each SE pin is traced back through buffers to its port.
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set loose 0
foreach inst $scan_flops {
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose
  }
}
judge [expr {$loose == 0}] "every scan enable on scan_en ($loose not, $spare_flops spares excluded by name)"

# THRESHOLD VOLTAGE MIX
set cells 0
set super_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr super_low
  }
}
set share [expr {$cells ? 100.0 * $super_low / $cells : 100.0}]
judge [expr {$share <= 35.0}] [format "SLVT share %.1f%% of %d cells" $share $cells]

# ROUTING LAYERS
judge [expr {$::env(CHECK_MAX_LAYER) eq "M7"}] "flow routes signals up to $::env(CHECK_MAX_LAYER), the specification's M7"
if {$failures} {
  puts "CHECK-FLOORPLAN FAIL $failures"
  exit 1
}
puts "CHECK-FLOORPLAN PASS"
