source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/wire_copy.tcl
read_db $::env(ECO_FROM_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set stage spares
set report [open $::env(REPORTS_DIR)/7_spares.rpt w]

proc um { value } {
  ord::dbu_to_microns $value
}

# The filler cells are taken out so that the spares can be legalized, and those that no
# spare overlaps are put back where they were, so that the fill changes only around the
# spares (refilling every gap changed the fill of whole row gaps, beyond the layout XOR's
# 2 um around a spare, in run 16).
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
remove_fillers
set fillers [lmap filler $fillers {
  expr {[$block findInst [lindex $filler 0]] eq "NULL" ? $filler : [continue]}
}]

# CLUSTER MIX
# Two of each simple gate, one of each complex gate, the design's register, and the
# cluster's tie cells. The kind in a spare's name is the part the reach report reads.
# XOR2xp5 and XNOR2xp5 have their pins on M1 only; the x1 cells have an M2 pin shape,
# which another net's M2 wire over it shorts (run 16).
set mix {
  inv INVx2 2   buf BUFx2 2   nand NAND2x1 2   nor NOR2x1 2
  aoi AOI22x1 1   oai OAI22x1 1   ao AO22x1 1   xor XOR2xp5 1   xnor XNOR2xp5 1
  sdfh SDFHx1 1   tielo TIELOx1 1   tiehi TIEHIx1 1
}

# BLOCKED AREAS
# Macros with their halo, and the keep-out.
set halo [ord::microns_to_dbu $::env(SPARE_MACRO_HALO_UM)]
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach obstruction [$block getBlockages] {
  set box [$obstruction getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point { x y } {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# TARGETS
# Every register and clock gate must have each kind within the reach. Clusters are put
# first on a grid over the units where control changes land, then greedily over the rest.
set targets {}
set unit_points {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDFH* $master] && ![string match ICG* $master] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend targets [list $x $y]
  set unit [lindex [split [$inst getName] .] 0]
  if { [lsearch -exact $::env(SPARE_UNITS) $unit] >= 0 } {
    dict lappend unit_points $unit [list $x $y]
  }
}
log "[llength $targets] registers and clock gates"

# A unit's registers spread along the lanes, so its grid keeps only the tiles that hold
# some of them, each cluster at the mean of its tile's registers.
set centers {}
set pitch [ord::microns_to_dbu $::env(SPARE_UNIT_PITCH_UM)]
dict for {unit points} $unit_points {
  set tiles {}
  foreach point $points {
    lassign $point x y
    dict lappend tiles [expr {$x / $pitch}],[expr {$y / $pitch}] $point
  }
  set count 0
  dict for {tile members} $tiles {
    set x 0
    set y 0
    foreach point $members {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    if { [free_point $x $y] } {
      lappend centers [list $x $y $unit]
      incr count
    }
  }
  log [format "unit %s: %d registers, %d clusters" $unit [llength $points] $count]
}

set cover [ord::microns_to_dbu $::env(SPARE_COVER_UM)]
proc covered { target } {
  lassign $target x y
  foreach center $::centers {
    lassign $center cx cy
    if { abs($x - $cx) + abs($y - $cy) <= $::cover } {
      return 1
    }
  }
  return 0
}
set uncovered {}
foreach target $targets {
  if { ![covered $target] } {
    lappend uncovered $target
  }
}

set core [$block getCoreArea]
set step [ord::microns_to_dbu 3.0]
set candidates {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if { [free_point $x $y] } {
      lappend candidates [list $x $y]
    }
  }
}
while { [llength $uncovered] > 0 } {
  set best {}
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set count 0
    foreach target $uncovered {
      lassign $target x y
      if { abs($x - $cx) + abs($y - $cy) <= $cover } {
        incr count
      }
    }
    if { $count > $best_count } {
      set best $candidate
      set best_count $count
    }
  }
  if { $best_count == 0 } {
    error "spares: [llength $uncovered] registers have no free place for a cluster within reach"
  }
  lappend centers [list {*}$best cover]
  lassign $best cx cy
  set left {}
  foreach target $uncovered {
    lassign $target x y
    if { abs($x - $cx) + abs($y - $cy) > $cover } {
      lappend left $target
    }
  }
  set uncovered $left
}
log "[llength $centers] clusters"

# CELLS
# Each cluster starts stacked at its centre, and the legalizer spreads it into the nearest
# free sites while every other cell stays locked.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares {}
set tie_nets {}
set cluster 0
foreach center $centers {
  lassign $center cx cy origin
  incr cluster
  set tie_net [odb::dbNet_create $block spare_c${cluster}_tielo]
  $tie_net setSigType SIGNAL
  lappend tie_nets $tie_net
  set cells {}
  foreach {kind master count} $mix {
    for {set n 1} {$n <= $count} {incr n} {
      set name spare_c${cluster}_$kind$n
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
      lappend cells $inst
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if { [$iterm getIoType] eq "INPUT" && ($type eq "SIGNAL" || $type eq "CLOCK") } {
          $iterm connect $tie_net
        }
      }
      if { $kind eq "tielo" } {
        [$inst findITerm L] connect $tie_net
      }
    }
  }
  # The row is centred on the cluster's centre with the flip-flop, the one kind that
  # reaches furthest, in its middle.
  set flop ""
  foreach inst $cells {
    if { [string match *_sdfh1 [$inst getName]] } {
      set flop $inst
    }
  }
  set cells [lsearch -all -inline -not -exact $cells $flop]
  set cells [linsert $cells [expr {[llength $cells] / 2}] $flop]
  set width 0
  foreach inst $cells {
    incr width [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  set x [expr {$cx - $width / 2}]
  foreach inst $cells {
    $inst setLocation [expr {$x - $x % $site_width}] $cy
    $inst setPlacementStatus PLACED
    incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  puts $report [format "cluster %d at %.2f %.2f (%s)" $cluster [um $cx] [um $cy] $origin]
}

legalize $block $spares

# PIN ACCESS
# A spare whose pins the held wires leave without a free M2 track, or whose M2 pin and
# obstruction shapes another net's M2 shapes reach, tries other sites around where the
# legalizer first put it, one candidate a pass, nearer first: up to four rows up or down
# (each row has M2 tracks of its own), and 30 or 60 sites east or west, never beyond
# 3.8 um. Passes that went further each time left a spare flip-flop 14 um from its
# cluster's centre and 37 registers beyond 20 um of one (run 16). A spare still blocked
# after the last pass stays, since taking it out left registers 29 um from a spare
# flip-flop (run 14), and the route releases the nets that block it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offsets {{0 1} {0 -1} {0 2} {0 -2} {0 3} {0 -3} {30 0} {-30 0} {0 4} {0 -4} {30 1} {-30 -1}
  {30 -1} {-30 1} {30 2} {-30 -2} {30 -2} {-30 2} {60 0} {-60 0} {60 1} {-60 -1} {60 -1} {-60 1}
  {30 3} {-30 -3} {30 -3} {-30 3} {60 2} {-60 -2} {60 -2} {-60 2}}
set origin {}
foreach inst $spares {
  dict set origin [$inst getName] [$inst getLocation]
}
set tries {}
for {set pass 1} {$pass <= $::env(SPARE_ACCESS_PASSES) + 1} {incr pass} {
  set pins {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend pins $iterm
      }
    }
  }
  set blocked [access_blockers $block $pins $spares]
  set moved {}
  dict for {label nets} $blocked {
    set name [lindex [split [lindex $label 1] /] 0]
    dict set moved [$block findInst $name] 1
  }
  set moved [dict keys $moved]
  if { [llength $moved] == 0 } {
    log "access pass $pass: every spare pin has a free track"
    break
  }
  if { $pass > $::env(SPARE_ACCESS_PASSES) } {
    foreach {label nets} $blocked {
      log "still blocked after the last pass: $label, by [join $nets {, }]; the route releases them"
    }
    break
  }
  log "access pass $pass: [dict size $blocked] pins or cells blocked, [llength $moved] spares moved"
  foreach inst $moved {
    set name [$inst getName]
    set try [expr {[dict exists $tries $name] ? [dict get $tries $name] : 0}]
    dict set tries $name [expr {$try + 1}]
    lassign [lindex $offsets [expr {$try % [llength $offsets]}]] sites rows
    lassign [dict get $origin $name] x y
    $inst setLocation [expr {$x + $sites * $site_width}] [expr {$y + $rows * $row_height}]
  }
  legalize $block $moved
}



set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
log [format "%d spare cells in %d clusters, %.1f um2" [llength $spares] [llength $centers] $area]

# TIE ROUTE
set routed [route_confined $block [lmap net $tie_nets { $net getName }] [lmap inst $spares { $inst getName }] spares]
log "[dict size $routed] nets routed, [llength [lsearch -all -glob [dict values $routed] released*]] of them released"
write_net_boxes [lmap name [dict keys $routed] { $block findNet $name }] $::env(REPORTS_DIR)/7_eco_nets.rpt
set list [open $::env(REPORTS_DIR)/7_eco_routed.txt w]
puts $list [join [dict keys $routed] \n]
close $list
set list [open $::env(REPORTS_DIR)/7_spare_cells.rpt w]
foreach inst $spares {
  set box [$inst getBBox]
  puts $list [format "cell %s %.3f %.3f %.3f %.3f" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]]
}
close $list

# FILL AND SUPPLIES
# The fillers that no spare overlaps go back where they were. The rest of each removed
# filler's span, less the spares in it, is filled again, widest fill cell first, in the
# removed filler's orientation, so that the fill changes only beside the spares.
# filler_placement would fill every free site again, over the fillers put back.
# global_connect passes over dont_touch cells, so the spares are marked after it.
set boxes {}
foreach inst $spares {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_masters [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    error "spares: no fill cell $name"
  }
  list [$master getWidth] $master
}]]
set restored 0
set refilled 0
foreach filler $fillers {
  lassign $filler name master orient x y status
  set master [$db findMaster $master]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set cuts {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0 } {
      lappend cuts [list $bx0 $bx1]
    }
  }
  if { [llength $cuts] == 0 } {
    set inst [odb::dbInst_create $block $master $name]
    if { $inst eq "NULL" } {
      error "spares: filler $name cannot be put back"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
    continue
  }
  set start $x
  set piece 0
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $x1 $x1]]] {
    lassign $cut cut0 cut1
    set gap [expr {min($cut0, $x1) - $start}]
    while { $gap > 0 } {
      set chosen ""
      foreach entry $fill_masters {
        lassign $entry width fill
        if { $width <= $gap } {
          set chosen $fill
          break
        }
      }
      if { $chosen eq "" } {
        error "spares: a gap of $gap at $start $y that no fill cell fits"
      }
      set inst [odb::dbInst_create $block $chosen ${name}_s[incr piece]]
      if { $inst eq "NULL" } {
        error "spares: fill cell ${name}_s$piece cannot be placed"
      }
      $inst setOrient $orient
      $inst setLocation $start $y
      $inst setPlacementStatus $status
      incr refilled
      incr start [$chosen getWidth]
      incr gap -[$chosen getWidth]
    }
    set start [expr {max($start, $cut1)}]
  }
}
log "$restored of [llength $fillers] filler cells put back where they were, $refilled placed beside the spares"
global_connect
check_placement
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
