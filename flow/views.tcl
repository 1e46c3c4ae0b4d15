source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(RESULTS_DIR)/views
file mkdir $folder

# ONE CORNER
# Each corner's views come from a session of their own: with several corners loaded,
# every timing model takes the slow clock-to-output.
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the views
# come from the function mode without set_driving_cell.
set source [open $::env(FUNC_SDC_FILE)]
set lines [split [read $source] \n]
close $source
set sdc $::env(OBJECTS_DIR)/kv_slice.views_$corner.sdc
set views_sdc [open $sdc w]
foreach line $lines {
  if { ![string match set_driving_cell* $line] } {
    puts $views_sdc $line
  }
}
close $views_sdc

# PARASITICS, THEN CONSTRAINTS
# The SDC is sourced once the parasitics are in, since its port budgets take their
# reference register from the clock arrivals at that moment.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/kv_slice_$corner.spef
read_spef $folder/kv_slice_$corner.spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name kv_slice_$corner -cell_name kv_slice $folder/kv_slice_$corner.lib
puts [format "views %s: setup %.1f ps, hold %.1f ps" $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# LAYOUT, NETLIST AND CONSTRAINTS
if { $corner eq [lindex $::env(CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $folder/kv_slice.lef
  write_verilog -remove_cells [find_physical_only_masters] $folder/kv_slice.v
  write_sdc -no_timestamp $folder/kv_slice.sdc
}
