# STAGES
# Each stage database in flow order, with the step that writes it.
if { ![info exists ::env(ORIGIN_RESULTS)] || ![info exists ::env(ORIGIN_OUT)] } {
  puts "repeater origin: FAIL, ORIGIN_RESULTS and ORIGIN_OUT must be set"
  exit 1
}
set stages {
  base/1_synth.odb            "synthesis"
  base/2_floorplan.odb        "floorplan"
  base/3_3_place_gp.odb       "timing-driven global placement"
  base/3_4_place_resized.odb  "placement repair_design"
  base/3_place.odb            "detailed placement"
  base/4_cts.odb              "CTS and its repair_timing"
  base/5_1_grt.odb            "global route repair"
  base/6_final.odb            "detailed route"
  eco1/6_final.odb            "ECO round 1"
  eco2/6_final.odb            "ECO round 2"
  eco3/6_final.odb            "ECO round 3"
}
foreach {path step} $stages {
  if { ![file exists $::env(ORIGIN_RESULTS)/$path] } {
    puts "repeater origin: FAIL, no $::env(ORIGIN_RESULTS)/$path"
    exit 1
  }
}

# FINAL DATABASE
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib*] {
  read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ORIGIN_RESULTS)/eco/6_final.odb
set block [ord::get_db_block]

# WRITE TAP NETS
# The taps are the nets into the macros' data pins that are not stream lanes, as in the
# bus report.
source [file dirname [info script]]/bus_nets.tcl

set write_data {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  lappend write_data {*}[get_pins -of_objects $cell -filter "name =~ wdata_in*"]
}
set lane_nets [stream_lane_nets]
set tap_nets [dict filter [nets_of [get_fanin -to $write_data -flat]] script {name value} {
  expr {![dict exists $lane_nets $name]}
}]

# REPEATERS
set repeaters {}
foreach name [dict keys $tap_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if { [$pin isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] } {
      dict set repeaters [[$pin getInst] getName] [expr {[regexp {^INV} [$master getName]] ? "INV" : "BUF"}]
    }
  }
}
if { [dict size $repeaters] == 0 } {
  puts "repeater origin: FAIL, no repeater drives a write tap net"
  exit 1
}
puts "repeater origin: [dict size $tap_nets] tap nets, [dict size $repeaters] repeaters"

# ORIGIN
# A repeater comes from the first stage of its last unbroken run of stages, since the
# resizer can reuse the name of a buffer that an earlier step removed.
set origin {}
foreach {path step} $stages {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $::env(ORIGIN_RESULTS)/$path
  set stage_block [[$stage_db getChip] getBlock]
  foreach name [dict keys $repeaters] {
    if { [$stage_block findInst $name] eq "NULL" } {
      dict unset origin $name
    } elseif { ![dict exists $origin $name] } {
      dict set origin $name $step
    }
  }
  odb::dbDatabase_destroy $stage_db
  puts "repeater origin: read $path"
}

# PATTERNS
# Names with their numbers as N: synthesized cells keep the netlist's _N_, and the resizer
# and the clock tree builder name theirs by a prefix and a serial number.
proc pattern_of { name } {
  regsub -all {\d+} $name N pattern
  return $pattern
}

set counts {}
set patterns {}
foreach name [dict keys $repeaters] {
  if { ![dict exists $origin $name] } {
    puts "repeater origin: FAIL, $name is missing from the final stage"
    exit 1
  }
  set pattern [pattern_of $name]
  dict set patterns $pattern 1
  dict incr counts [list [dict get $origin $name] $pattern]
  dict incr counts [list [dict get $origin $name] [dict get $repeaters $name]]
}

# REPORT
set report [open $::env(ORIGIN_OUT)/repeater_origin.rpt w]
set columns [lsort [dict keys $patterns]]
foreach channel [list stdout $report] {
  puts $channel "[dict size $repeaters] repeaters drive [dict size $tap_nets] write tap nets"
  puts $channel [format "%-31s %6s %6s %6s  %s" step total BUF INV [join $columns "  "]]
  foreach {path step} $stages {
    set row {}
    set total 0
    foreach pattern $columns {
      set count [expr {[dict exists $counts [list $step $pattern]] ? [dict get $counts [list $step $pattern]] : 0}]
      incr total $count
      lappend row $count
    }
    if { $total == 0 } {
      continue
    }
    set buffers [expr {[dict exists $counts [list $step BUF]] ? [dict get $counts [list $step BUF]] : 0}]
    puts $channel [format "%-31s %6d %6d %6d  %s" $step $total $buffers [expr {$total - $buffers}] [join $row "  "]]
  }
}
close $report

set listing [open $::env(ORIGIN_OUT)/repeater_origin.tsv w]
foreach name [lsort [dict keys $repeaters]] {
  puts $listing [join [list $name [[[$block findInst $name] getMaster] getName] [dict get $origin $name]] \t]
}
close $listing
