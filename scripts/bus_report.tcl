# SLOW CORNER
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(BUS_DB)
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]

# PARASITICS, THEN CONSTRAINTS
# The function mode is sourced once the parasitics are in, since its port budgets take
# their reference register from the clock arrivals at that moment.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/bus_report.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# RTL NAMES
# Registers by their RTL names, macro pins by port.
proc registers { pattern } {
  set found {}
  foreach cell [all_registers -cells] {
    if { [regexp $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  if { [llength $found] == 0 } {
    error "no register matches $pattern"
  }
  return $found
}

proc macro_pins { ports } {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    foreach port $ports {
      lappend found {*}[get_pins -of_objects $cell -filter "name =~ $port*"]
    }
  }
  return $found
}

proc pins_of { cells direction } {
  set found {}
  foreach cell $cells {
    lappend found {*}[get_pins -of_objects $cell -filter "direction==$direction && !is_clock"]
  }
  return $found
}

set entry [registers {^entry\.word_register\.}]
set mid [registers {^mid\.word_register\.}]
set exit [registers {^exit_station\.word_register\.}]
set write_data [macro_pins wdata_in]
set read_data [macro_pins rdata_out]
set addresses [macro_pins {raddr_in waddr_in}]

# NETS
source [file dirname [info script]]/bus_nets.tcl

# The write taps run from the stations to the macros' data pins, apart from the lanes,
# and the read data from the macros to the first net shared with a lane.
set lane_nets [stream_lane_nets]
set tap_nets [dict filter [nets_of [get_fanin -to $write_data -flat]] script {name value} {
  expr {![dict exists $lane_nets $name]}
}]
set read_nets [dict filter [nets_of [get_fanout -from $read_data -flat]] script {name value} {
  expr {![dict exists $lane_nets $name]}
}]
set address_nets [nets_of [get_fanin -to $addresses -flat]]

# WIRE BY LAYER
proc layer_lengths { names } {
  set block [ord::get_db_block]
  set lengths {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
      continue
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return $lengths
}

# REPEATERS
# Buffers and inverters that drive a net of the bus.
proc repeaters { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]] } {
        incr count
      }
    }
  }
  return $count
}

# STAGE SLACK
proc worst_slack { args } {
  set paths [find_timing_paths -path_delay max {*}$args]
  if { [llength $paths] == 0 } {
    return "unconstrained"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set stages [list \
  "stream lanes" "ports to E0" [worst_slack -to [pins_of $entry input]] \
  "stream lanes" "E0 to M" [worst_slack -from $entry -to $mid] \
  "stream lanes" "M to X" [worst_slack -from $mid -to $exit] \
  "stream lanes" "X to ports" [worst_slack -from $exit -to [get_ports stream_out_*]] \
  "write taps" "stations to wdata" [worst_slack -to $write_data] \
  "read data" "rdata to stations" [worst_slack -through $read_data] \
  "address bus" "to raddr and waddr" [worst_slack -to $addresses]]

# REPORT
set report [open $::env(REPORTS_DIR)/bus_report.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-13s %-20s %10s" bus stage "slack ps"]
  foreach {bus stage slack} $stages {
    puts $channel [format "%-13s %-20s %10s" $bus $stage $slack]
  }
  puts $channel ""
  puts $channel [format "%-13s %6s %10s %8s %9s %8s  %s" bus nets "wire um" "M5-M7" repeaters "um each" "by layer, um"]
}
foreach {bus names} [list "stream lanes" $lane_nets "write taps" $tap_nets "read data" $read_nets \
                       "address bus" $address_nets] {
  set lengths [layer_lengths $names]
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set upper 0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if { $layer in {M5 M6 M7} } {
      incr upper $length
    }
    lappend layers [format "%s %.0f" $layer [ord::dbu_to_microns $length]]
  }
  set share [expr {$total > 0 ? [format "%.0f%%" [expr {100.0 * $upper / $total}]] : "unrouted"}]
  set count [repeaters $names]
  set spacing [expr {$count > 0 ? [format "%.0f" [expr {[ord::dbu_to_microns $total] / $count}]] : "none"}]
  foreach channel [list stdout $report] {
    puts $channel [format "%-13s %6d %10.0f %8s %9d %8s  %s" $bus [dict size $names] [ord::dbu_to_microns $total] $share \
      $count $spacing [join $layers ", "]]
  }
}
close $report
