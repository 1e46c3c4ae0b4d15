# LIMITS
# Skew among the register clock pins in ps. Port register offsets and clock pin slew are
# the sign-off command's clocks check, so this report leaves them out.
set corner $::env(CLOCK_CORNER)
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 50.0}]

# ONE CORNER
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB)
set block [ord::get_db_block]

# PARASITICS, THEN CONSTRAINTS
# The sign-off function mode, sourced once the parasitics are in, since its port budgets
# take their reference register from the clock arrivals at that moment.
source $::env(PLATFORM_DIR)/setRC.tcl
if { [[[$block findBTerm clk] getNet] getWire] ne "NULL" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/clock_report_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ARRIVALS
# The arrival of a pin is midway between its early and late arrival, as the derates
# spread them.
proc arrival { pin } {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Spare flip-flops have their clock pin tied low, so they are left out by name.
set registers {}
set macros {}
set spares 0
foreach cell [all_registers -cells] {
  if { [string match spare_* [get_full_name $cell]] } {
    incr spares
    continue
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
  if { [[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK" } {
    foreach pin $clock_pins {
      dict set macros [get_full_name $pin] [arrival $pin]
    }
  } else {
    foreach pin $clock_pins {
      dict set registers [get_full_name $pin] [arrival $pin]
    }
  }
}
if { [dict size $registers] == 0 } {
  puts "clock_report $corner: FAIL, no register is clocked"
  exit 1
}

set latencies [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
set skew [expr {$latest - $earliest}]

# GROUPS
set groups {}
dict for {pin latency} $registers {
  if { ![regexp {^(entry|mid|exit_station)\.word_register} $pin -> group] } {
    set group other
  }
  dict lappend groups $group $latency
}
dict set groups macros [dict values $macros]

# REPORT
set report [open $::env(REPORTS_DIR)/clock_$corner.rpt w]
foreach channel [list stdout $report] {
  puts $channel "clock clk at the $corner corner, $parasitics parasitics, [dict size $registers] register and [dict size $macros] macro clock pins, $spares spare flip-flops left out by name"
  puts $channel [format "%-14s %6s %9s %9s %9s" group pins "min ps" "mean ps" "max ps"]
  dict for {group values} $groups {
    if { [llength $values] == 0 } {
      continue
    }
    puts $channel [format "%-14s %6d %9.1f %9.1f %9.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  puts $channel [format "insertion delay %.1f ps (mean of registers), skew %.1f ps, limit %.1f" $mean $skew $skew_limit]
  if { [dict size $macros] } {
    set macro_mean [expr {[tcl::mathop::+ {*}[dict values $macros]] / [dict size $macros]}]
    puts $channel [format "macro clock pins mean %.1f ps, %+.1f ps from the register mean" $macro_mean [expr {$macro_mean - $mean}]]
  }
}

set failures {}
if { $skew > $skew_limit } {
  lappend failures [format "skew %.1f ps" $skew]
}
foreach channel [list stdout $report] {
  if { [llength $failures] } {
    puts $channel "clock_report $corner: FAIL, [join $failures {, }]"
  } else {
    puts $channel "clock_report $corner: PASS"
  }
}
close $report
exit [expr {[llength $failures] > 0}]
