source [file join [file dirname [info script]] wire_copy.tcl]

# SCRATCH DESIGN
# The router is run on a copy read from DEF: made special in a session read from the
# database, the held nets crash it.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CONFINED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FASTROUTE_TCL)

proc read_names { path } {
  set names {}
  set source [open $path]
  foreach line [split [read $source] \n] {
    if { [string trim $line] ne "" } {
      lappend names [string trim $line]
    }
  }
  close $source
  return $names
}

proc obstruct { layers x0 y0 x1 y1 } {
  if { $x1 > $x0 && $y1 > $y0 } {
    foreach layer $layers {
      odb::dbObstruction_create $::block [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
}

# NETS TO ROUTE
set routed [read_names $::env(CONFINED_NETS)]
foreach name $routed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "confined route: no net $name"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# AREA
# The session routes inside an area that holds its nets' pins with a margin. The die is cut
# down to it, cells that do not lie wholly inside are dropped, and wires are clipped to it.
# A ring along its edge is obstructed on M1 to M7, so that no route reaches the shapes of
# the dropped cells or the cut wires beyond it.
lassign $::env(CONFINED_AREA) area_x0 area_y0 area_x1 area_y1
proc clip { x0 y0 x1 y1 } {
  list [expr {max($x0, $::area_x0)}] [expr {max($y0, $::area_y0)}] \
    [expr {min($x1, $::area_x1)}] [expr {min($y1, $::area_y1)}]
}
proc inside { x0 y0 x1 y1 } {
  expr {$x0 >= $::area_x0 && $y0 >= $::area_y0 && $x1 <= $::area_x1 && $y1 <= $::area_y1}
}
proc crossing { x0 y0 x1 y1 } {
  expr {$x0 < $::area_x1 && $x1 > $::area_x0 && $y0 < $::area_y1 && $y1 > $::area_y0}
}

# A dropped cell that reaches into the area leaves an obstruction there on each layer that
# its master has shapes on, so that no route crosses a macro's pins and obstructions, or a
# wide cell's, beyond the ring (run 16: 29 shorts and spacing markers on M3 and M4 at
# macros and their supply pins).
set dropped 0
set remains {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![inside {*}$bounds] } {
    if { [crossing {*}$bounds] } {
      set master [$inst getMaster]
      set layers {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if { [$shape getTechLayer] ne "NULL" } {
              dict set layers [[$shape getTechLayer] getName] 1
            }
          }
        }
      }
      foreach shape [$master getObstructions] {
        if { [$shape getTechLayer] ne "NULL" } {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
      set routing [lmap layer [dict keys $layers] {
        expr {[[$tech findLayer $layer] getType] eq "ROUTING" ? $layer : [continue]}
      }]
      lappend remains $routing [clip {*}$bounds]
    }
    odb::dbInst_destroy $inst
    incr dropped
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { ![inside {*}$box] } {
        if { ![$sbox isVia] && [crossing {*}$box] } {
          odb::dbSBox_create $swire [$sbox getTechLayer] {*}[clip {*}$box] [$sbox getWireShapeType]
        }
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
$block setDieArea [odb::new_Rect $area_x0 $area_y0 $area_x1 $area_y1]

# The ring is left out along the die's own edges, where nothing lies beyond.
lassign $::env(CONFINED_DIE) die_x0 die_y0 die_x1 die_y1
set ring [ord::microns_to_dbu 1.0]
set inner [list \
  [expr {$area_x0 > $die_x0 ? $area_x0 + $ring : $area_x0}] [expr {$area_y0 > $die_y0 ? $area_y0 + $ring : $area_y0}] \
  [expr {$area_x1 < $die_x1 ? $area_x1 - $ring : $area_x1}] [expr {$area_y1 < $die_y1 ? $area_y1 - $ring : $area_y1}]]
lassign $inner inner_x0 inner_y0 inner_x1 inner_y1
set layers {M1 M2 M3 M4 M5 M6 M7}
obstruct $layers $area_x0 $area_y0 $area_x1 $inner_y0
obstruct $layers $area_x0 $inner_y1 $area_x1 $area_y1
obstruct $layers $area_x0 $area_y0 $inner_x0 $area_y1
obstruct $layers $inner_x1 $area_y0 $area_x1 $area_y1

foreach {layers box} $remains {
  obstruct $layers {*}$box
}

# KEEP-OUT
# The released DEF carries no routing obstruction, so the floorplan's keep-out is made
# again on M1 to M5.
set half_side [ord::microns_to_dbu 10.0]
set center_x [expr {$die_x0 + round(0.4 * ($die_x1 - $die_x0))}]
set center_y [expr {($die_y0 + $die_y1) / 2}]
set keepout [list [expr {$center_x - $half_side}] [expr {$center_y - $half_side}] \
  [expr {$center_x + $half_side}] [expr {$center_y + $half_side}]]
if { [crossing {*}$keepout] } {
  obstruct {M1 M2 M3 M4 M5} {*}[clip {*}$keepout]
}

# HELD NETS
# Another session's nets, unrouted still, are made special too, so that this session leaves
# them alone.
set listed {}
foreach name $routed {
  dict set listed $name 1
}
set held 0
set shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $listed [$net getName]] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    incr shapes [hold_net $net]
    incr held
  } else {
    $net setSpecial
  }
}
puts "confined route: [llength $routed] nets to route, $held held ($shapes shapes), $dropped cells dropped, [expr {[llength $remains] / 2}] of them left as obstructions where they reach in"

# ROUTE
if { [llength $routed] == 0 } {
  error "confined route: no net to route"
}
# The global router reads the held wires as blockages and can overflow into the ring, so
# each net is given the whole area inside the ring, on every routing layer, as its guide.
set guides [open $::env(CONFINED_DUMP).guides w]
foreach name $routed {
  puts $guides "$name\n("
  foreach layer {M2 M3 M4 M5 M6 M7} {
    puts $guides [format "%d %d %d %d %s" {*}$inner $layer]
  }
  puts $guides ")"
}
close $guides
read_guides $::env(CONFINED_DUMP).guides
detailed_route -output_drc $::env(CONFINED_DRC) -droute_end_iter $::env(CONFINED_END_ITER) -verbose 1

# RESULT
set violations 0
if { [file exists $::env(CONFINED_DRC)] } {
  set source [open $::env(CONFINED_DRC)]
  set violations [regexp -all -line {^violation type} [read $source]]
  close $source
}
set dump [open $::env(CONFINED_DUMP) w]
set unrouted 0
foreach name $routed {
  set net [$block findNet $name]
  if { [$net getWire] eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      puts "confined route: $name has no wire"
      incr unrouted
    }
    continue
  }
  puts $dump [list $name [dump_wire $net]]
}
close $dump
puts "confined route: [llength $routed] nets routed, $violations violations, $unrouted unrouted"
if { $violations > 0 || $unrouted > 0 } {
  error "confined route: the route is not clean"
}
