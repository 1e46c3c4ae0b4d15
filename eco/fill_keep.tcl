# FILL THAT STAYS
# A round in the confined patch mode takes the fill cells out, so that its new cells can
# be legalized, and puts back afterwards every one that no cell overlaps, where it was.
# The rest of each removed fill cell's span, and the old span of each cell that the round
# removed, moved or resized, less the cells now there, is filled again, widest fill cell
# first, in its row's orientation. filler_placement would fill every gap again from its
# west end, which shifts the fill of whole row gaps beside a new cell, beyond the layout
# XOR's window (run 16: 80 fill cells of the patch differed from release 1.0's 10 to 18 um
# from the nearest changed cell).

# The name, master, orientation, location and status of every fill cell.
proc record_fillers { block } {
  set fillers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  return $fillers
}

# Whether a span of row y overlaps a cell of taken (row to spans).
proc overlaps { taken y x0 x1 } {
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x0 < [lindex $span 1] && $x1 > [lindex $span 0] } {
        return 1
      }
    }
  }
  return 0
}

# fillers: from record_fillers before the fill cells were taken out. cells: the other
# cells before the round, name to {master {x y} orient}. Returns the counts put back and
# placed.
proc refill { block fillers cells label } {
  set db [ord::get_db]
  set masters [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      error "$label: no fill cell $name"
    }
    list [$master getWidth] $master
  }]]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  # The cells now placed, by row.
  set taken {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $orients] {
      if { $y >= [$box yMin] && $y < [$box yMax] } {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans {}
  set restored 0
  foreach filler $fillers {
    lassign $filler name master orient x y status
    set master [$db findMaster $master]
    set x1 [expr {$x + [$master getWidth]}]
    if { ![overlaps $taken $y $x $x1] } {
      set inst [odb::dbInst_create $block $master $name]
      if { $inst eq "NULL" } {
        error "$label: fill cell $name cannot be put back"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    } else {
      dict lappend spans $y [list $x $x1]
    }
  }
  dict for {name state} $cells {
    lassign $state master location orient
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location } {
      continue
    }
    set master [$db findMaster $master]
    if { [$master getType] ne "CORE" } {
      continue
    }
    lassign $location x y
    dict lappend spans $y [list $x [expr {$x + [$master getWidth]}]]
  }
  # Each row's spans, merged, less the cells now there, are filled from the west.
  set placed 0
  set index 0
  dict for {y row_spans} $spans {
    if { ![dict exists $orients $y] } {
      error "$label: a span at y $y lies in no row"
    }
    set cuts [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    set merged {}
    foreach span [lsort -integer -index 0 $row_spans] {
      lassign $span x0 x1
      if { [llength $merged] > 0 && $x0 <= [lindex $merged end 1] } {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    foreach span $merged {
      lassign $span start end
      foreach cut [concat $cuts [list [list $end $end]]] {
        lassign $cut cut0 cut1
        if { $cut1 <= $start } {
          continue
        }
        set gap [expr {min($cut0, $end) - $start}]
        while { $gap > 0 } {
          set chosen ""
          foreach entry $masters {
            lassign $entry width fill
            if { $width <= $gap } {
              set chosen $fill
              break
            }
          }
          if { $chosen eq "" } {
            error "$label: a gap of $gap at $start $y that no fill cell fits"
          }
          while { [$block findInst [set name "eco_fill_[incr index]"]] ne "NULL" } {}
          set inst [odb::dbInst_create $block $chosen $name]
          $inst setOrient [dict get $orients $y]
          $inst setLocation $start $y
          $inst setPlacementStatus PLACED
          incr placed
          incr start [$chosen getWidth]
          incr gap -[$chosen getWidth]
        }
        set start [expr {max($start, $cut1)}]
        if { $start >= $end } {
          break
        }
      }
    }
  }
  return [list $restored $placed]
}
