# FINAL DATABASE
foreach name {LANE_ODB LANE_OUT} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "lane wires: FAIL, $name is not set or does not exist"
    exit 1
  }
}
set near [expr {[info exists ::env(LANE_NEAR_UM)] ? $::env(LANE_NEAR_UM) : 2.0}]
if { [info exists ::env(LANE_EDGES_UM)] } {
  set edges $::env(LANE_EDGES_UM)
} else {
  set edges {}
  for { set x 0 } { $x <= 280 } { incr x 20 } {
    lappend edges $x
  }
}

foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib*] {
  read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(LANE_ODB)
set block [ord::get_db_block]

# LANE NETS
source [file dirname [info script]]/bus_nets.tcl
set lane_nets [stream_lane_nets]
if { [dict size $lane_nets] == 0 } {
  puts "lane wires: FAIL, no lane net found"
  exit 1
}

# CELLS ON A NET
# The station registers, the insert multiplexers (logic that drives a lane), the taps'
# logic that hangs on a lane, and the repeaters, each box grown by the distance that
# counts as near.
proc cell_boxes { net grow } {
  global lane_nets
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(entry|mid|exit_station)\.word_register\.} [$inst getName]] } {
      set kind station
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set kind repeater
    } else {
      set kind tap
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $lane_nets [[$output getNet] getName]] } {
          set kind insert
        }
      }
    }
    set box [$inst getBBox]
    lappend boxes [list $kind [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return $boxes
}

# M2 AND M3 WIRE
# Each segment is sampled every 0.2 um. A sample near a cell of the net takes its kind,
# first station, then insert, repeater and tap, and any other sample is a run along the lane.
proc by_rank { first second } {
  set ranks {station 0 insert 1 repeater 2 tap 3}
  expr {[dict get $ranks [lindex $first 0]] - [dict get $ranks [lindex $second 0]]}
}

set grow [ord::microns_to_dbu $near]
set pitch [ord::microns_to_dbu 0.2]
set totals {}
foreach name [dict keys $lane_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    continue
  }
  set boxes [lsort -command by_rank [cell_boxes $net $grow]]
  foreach segment [wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    if { $layer ni {M2 M3} } {
      continue
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set samples [expr {max(1, $length / $pitch)}]
    for { set index 0 } { $index < $samples } { incr index } {
      set x [expr {$x0 + ($x1 - $x0) * ($index + 0.5) / $samples}]
      set y [expr {$y0 + ($y1 - $y0) * ($index + 0.5) / $samples}]
      set kind run
      foreach box $boxes {
        lassign $box candidate left bottom right top
        if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
          set kind $candidate
          break
        }
      }
      set column [expr {[lsearch -bisect -real $edges [ord::dbu_to_microns [expr {round($x)}]]]}]
      set share [expr {double($length) / $samples}]
      foreach key [list [list $layer $kind] [list bin $column $kind] [list bin $column all]] {
        dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0) + $share}]
      }
    }
  }
}
if { [dict size $totals] == 0 } {
  puts "lane wires: FAIL, the lane nets have no M2 or M3 wire"
  exit 1
}

# REPORT
proc um { key } {
  global totals
  return [expr {[dict exists $totals $key] ? [ord::dbu_to_microns [expr {round([dict get $totals $key])}]] : 0.0}]
}

set kinds {station insert repeater tap run}
set report [open $::env(LANE_OUT)/lane_wires.rpt w]
foreach channel [list stdout $report] {
  puts $channel "M2 and M3 wire of [dict size $lane_nets] stream lane nets, near = within $near um of a cell on the net"
  puts $channel [format "%-12s %9s %9s %9s %9s %9s %9s" "x um" total {*}$kinds]
  set columns [lsort -integer -unique [lmap key [dict keys $totals] {
    expr {[lindex $key 0] eq "bin" ? [lindex $key 1] : [continue]}
  }]]
  foreach column $columns {
    set range [format "%.1f-%.1f" [lindex $edges $column] [lindex $edges [expr {$column + 1}]]]
    puts $channel [format "%-12s %9.0f %9.0f %9.0f %9.0f %9.0f %9.0f" $range [um [list bin $column all]] \
      {*}[lmap kind $kinds {um [list bin $column $kind]}]]
  }
  foreach layer {M2 M3} {
    set total [tcl::mathop::+ {*}[lmap kind $kinds {um [list $layer $kind]}]]
    puts $channel [format "%-12s %9.0f %9.0f %9.0f %9.0f %9.0f %9.0f" $layer $total {*}[lmap kind $kinds {um [list $layer $kind]}]]
  }
}
close $report
