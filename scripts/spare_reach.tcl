set bound_um [expr {[info exists ::env(SPARE_REACH_UM)] ? double($::env(SPARE_REACH_UM)) : 20.0}]
set report_path $::env(SPARE_REPORT)
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bound [expr {int(round([ord::microns_to_dbu $bound_um]))}]

proc um {value} {
  ord::dbu_to_microns $value
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SPARES AND TARGETS
# A spare is spare_<cluster>_<kind><n>; its kind is the letters after the second underscore.
set failures {}
set unread {}
set unplaced {}
set clusters {}
set kind_counts {}
set spare_area 0.0
set targets {}
set register_count 0
set gate_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_([^_]+)_([a-z]+)[0-9]+$} $name -> cluster kind]} {
      lappend unread $name
    } elseif {![$inst isPlaced]} {
      lappend unplaced $name
    } else {
      dict incr clusters $cluster
      dict incr kind_counts $kind
      lappend spares($kind) [list {*}[centre $inst] $name]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    continue
  }
  set master_name [$master getName]
  if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
    incr register_count
  } elseif {[string match ICG* $master_name]} {
    incr gate_count
  } else {
    continue
  }
  lappend targets [list {*}[centre $inst] $name]
}
set kinds [lsort [dict keys $kind_counts]]

if {[llength $unread]} {
  lappend failures "[llength $unread] spare names unread ([lrange $unread 0 4])"
}
if {[llength $unplaced]} {
  lappend failures "[llength $unplaced] spares unplaced ([lrange $unplaced 0 4])"
}
if {[llength $kinds] == 0} {
  lappend failures "no placed spare cell named spare_<cluster>_<kind><n>"
}
set missing {}
foreach kind $::env(SPARE_KINDS) {
  if {$kind ni $kinds} {
    lappend missing $kind
  }
}
if {[llength $missing]} {
  lappend failures "no spare of kind [join $missing {, }]"
}
if {[llength $targets] == 0} {
  lappend failures "no register or clock gate"
}

# GRID INDEX
# Cells one bound wide; the search widens ring by ring until no unvisited cell can hold a nearer spare.
set size [expr {max($bound, int(round([ord::microns_to_dbu 1.0])))}]
set x_origin [$die xMin]
set y_origin [$die yMin]
set rings [expr {max([$die dx], [$die dy]) / $size + 1}]
foreach kind $kinds {
  foreach spare $spares($kind) {
    lassign $spare x y
    lappend grid($kind,[expr {($x - $x_origin) / $size}],[expr {($y - $y_origin) / $size}]) $spare
  }
}

proc nearest {kind x y} {
  global grid size x_origin y_origin rings
  set column [expr {($x - $x_origin) / $size}]
  set row [expr {($y - $y_origin) / $size}]
  set best -1
  set best_name ""
  for {set ring 0} {$ring <= $rings} {incr ring} {
    if {$best >= 0 && $best <= ($ring - 1) * $size} break
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
        if {![info exists grid($kind,$i,$j)]} continue
        foreach spare $grid($kind,$i,$j) {
          lassign $spare spare_x spare_y spare_name
          set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
            set best_name $spare_name
          }
        }
      }
    }
  }
  list $best $best_name
}

# REACH
set beyond {}
foreach kind $kinds {
  set worst($kind) [list -1 "" ""]
  set over($kind) 0
  foreach target $targets {
    lassign $target x y name
    lassign [nearest $kind $x $y] distance spare_name
    if {$distance > [lindex $worst($kind) 0]} {
      set worst($kind) [list $distance $name $spare_name]
    }
    if {$distance > $bound} {
      incr over($kind)
    }
  }
  if {$over($kind)} {
    lappend beyond "$kind $over($kind)"
  }
}
if {[llength $beyond]} {
  lappend failures [format "registers or gates beyond %.3f um of a spare: %s" $bound_um [join $beyond ", "]]
}

# REPORT
set report [open $report_path w]
foreach channel [list stdout $report] {
  puts $channel "spare_reach: $::env(SPARE_ODB)"
  puts $channel [format "bound %.3f um, Manhattan distance between cell centres" $bound_um]
  puts $channel "registers $register_count, clock gates $gate_count"
  puts $channel [format "spares %d in %d clusters, %d kinds, area %.3f um2" \
    [tcl::mathop::+ 0 {*}[dict values $kind_counts]] [dict size $clusters] [llength $kinds] $spare_area]
  puts $channel [format "%-6s %7s %9s %6s  %s" kind spares "worst um" over "register or gate at the worst, its nearest spare"]
  foreach kind $kinds {
    lassign $worst($kind) distance name spare_name
    puts $channel [format "%-6s %7d %9.3f %6d  %s %s" $kind [dict get $kind_counts $kind] [um $distance] $over($kind) $name $spare_name]
  }
  if {[llength $failures]} {
    puts $channel "spare_reach: FAIL, [join $failures {; }]"
  } else {
    puts $channel "spare_reach: PASS"
  }
}
close $report
exit [expr {[llength $failures] > 0}]
