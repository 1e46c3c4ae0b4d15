# CONVERGENCE CHECK OF AN ECO ROUND
# Reads a round's final database and extraction at one corner in one mode, as the
# sign-off command times them, and writes ECO_CHECK_REPORT: a line per class and a last
# line "eco check MODE CORNER: clean" or "eco check MODE CORNER: N misses". A slack
# under ECO_CHECK_MARGIN ps counts as a miss, since the flow's timing can read some
# tenths of a ps more slack than sign-off's.
set mode $::env(ECO_CHECK_MODE)
set corner $::env(ECO_CHECK_CORNER)
set margin $::env(ECO_CHECK_MARGIN)

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS, THEN CONSTRAINTS
# The mode's SDC is sourced once the extraction is in, since its port budgets take
# their reference register from the clock arrivals at that moment.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kv_slice.$mode.sdc
set_propagated_clock [all_clocks]

set misses 0
set lines {}
foreach {side name} {max setup min hold} {
  set slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
  if { $slack < $margin } {
    incr misses
  }
  lappend lines [format "%s slack %.1f ps" $name $slack]
}

# SLEW, CAPACITANCE AND FANOUT
# The violators of each class against Liberty's and the SDC's limits, one line each.
foreach {flag name} {-max_slew slew -max_capacitance capacitance -max_fanout fanout} {
  set report $::env(ECO_CHECK_REPORT).$name
  report_check_types $flag -violators > $report
  set source [open $report]
  set text [read $source]
  close $source
  set count 0
  foreach line [split $text \n] {
    if { [regexp {\(VIOLATED\)} $line] } {
      incr count
    }
  }
  incr misses $count
  lappend lines "$name violators $count"
}

set out [open $::env(ECO_CHECK_REPORT) w]
foreach line $lines {
  puts $out "eco check $mode $corner: $line"
}
if { $misses == 0 } {
  puts $out "eco check $mode $corner: clean"
} else {
  puts $out "eco check $mode $corner: $misses misses"
}
close $out
set source [open $::env(ECO_CHECK_REPORT)]
puts -nonewline [read $source]
close $source
