set corner $::env(MODEL_CORNER)
set views $::env(RESULTS_DIR)/views
set model_file $views/kv_slice_$corner.lib
set spef $views/kv_slice_$corner.spef
foreach file [list $model_file $spef] {
  if { ![file exists $file] } {
    error "model_compare: no $file, run the views stage first"
  }
}

# BLOCK
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The block is timed with the constraints the model was written with: the func SDC
# without set_driving_cell.
set source [open $::env(FUNC_SDC_FILE)]
set lines [split [read $source] \n]
close $source
set sdc $::env(OBJECTS_DIR)/kv_slice.model_compare_$corner.sdc
set compare_sdc [open $sdc w]
foreach line $lines {
  if { ![string match set_driving_cell* $line] } {
    puts $compare_sdc $line
  }
}
close $compare_sdc

# PARASITICS, THEN CONSTRAINTS
# As in the views session, the SDC comes after the parasitics, so that the port budgets
# take the same reference register.
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MODEL CONDITIONS
# write_timing_model sets the derates aside while it works and leaves clock uncertainty
# out of its margins, so the block is timed here without either.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]

# MODEL
# The written Liberty is read as text. Its tables are scalar or indexed on one variable,
# and anything else stops the script.
proc read_model {path} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set templates {}
  set pins {}
  set template ""
  set pin ""
  set arc ""
  set table ""
  foreach line $lines {
    if { [regexp {^\s*lu_table_template\((\w+)\)} $line -> template] } {
      continue
    }
    if { [regexp {^\s*variable_1 : (\w+);} $line -> variable] } {
      dict set templates $template $variable
      continue
    }
    if { [regexp {^\s*variable_[23] :} $line] || [regexp {^\s*index_[23]\(} $line] } {
      error "model_compare: table on more than one variable in $path: $line"
    }
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      continue
    }
    if { [regexp {^\s*timing\(\)} $line] } {
      set arc [dict create related "" type ""]
      dict lappend pins $pin $arc
      continue
    }
    if { [regexp {^\s*related_pin : "([^"]+)";} $line -> related] } {
      set arcs [dict get $pins $pin]
      dict set pins $pin [lreplace $arcs end end [dict replace [lindex $arcs end] related $related]]
      continue
    }
    if { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
      set arcs [dict get $pins $pin]
      dict set pins $pin [lreplace $arcs end end [dict replace [lindex $arcs end] type $type]]
      continue
    }
    if { [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table kind] } {
      set variable scalar
      if { $kind ne "scalar" } {
        set variable [dict get $templates $kind]
      }
      set arcs [dict get $pins $pin]
      dict set pins $pin [lreplace $arcs end end [dict replace [lindex $arcs end] $table [list $variable {} {}]]]
      continue
    }
    if { [regexp {^\s*(rise_transition|fall_transition)\(} $line] } {
      set table ""
      continue
    }
    if { $table ne "" && [regexp {^\s*(index_1|values)\("([^"]*)"\);} $line -> field numbers] } {
      set arcs [dict get $pins $pin]
      set last [lindex $arcs end]
      lassign [dict get $last $table] variable index values
      set numbers [lmap value [split $numbers ,] { string trim $value }]
      if { $field eq "index_1" } {
        set index $numbers
      } else {
        set values $numbers
      }
      dict set pins $pin [lreplace $arcs end end [dict replace $last $table [list $variable $index $values]]]
      continue
    }
    if { $table ne "" && [regexp {^\s*values\(} $line] } {
      error "model_compare: values over several lines in $path: $line"
    }
  }
  return $pins
}

# Linear in the one variable, extrapolated past the ends.
proc lookup {table x} {
  lassign $table variable index values
  if { $variable eq "scalar" } {
    return [lindex $values 0]
  }
  if { [llength $index] < 2 || [llength $index] != [llength $values] } {
    error "model_compare: table with index {$index} and values {$values}"
  }
  set i 0
  while { $i < [llength $index] - 2 && $x > [lindex $index [expr {$i + 1}]] } {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The worst of rise and fall on the pin's arc of this type, at x on the table's variable.
proc model_figure {model pin type tables x} {
  if { ![dict exists $model $pin] } {
    incr ::unmodelled
    return ""
  }
  foreach arc [dict get $model $pin] {
    if { [dict get $arc related] eq "clk" && [dict get $arc type] eq $type } {
      set worst ""
      foreach table $tables {
        if { ![dict exists $arc $table] } {
          error "model_compare: $type arc of $pin has no $table"
        }
        set value [lookup [dict get $arc $table] $x]
        if { $worst eq "" || $value > $worst } {
          set worst $value
        }
      }
      return $worst
    }
  }
  incr ::unmodelled
  return ""
}

set model [read_model $model_file]

# BLOCK FIGURES
# An input's setup figure is how long before the capturing edge at clk the data must
# arrive at the port (period minus the port's required arrival), its hold figure how long
# after the edge it must stay. The clock-to-output figure is the latest arrival at the port.
proc port_vertex {name} {
  return [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
}

# The slack property runs the search that the path queries below take as done.
proc block_setup {name} {
  global period
  get_property [get_ports $name] slack_max
  set path [sta::vertex_worst_slack_path [port_vertex $name] max]
  if { $path eq "NULL" } {
    error "model_compare: no setup path from $name"
  }
  return [expr {$period - [sta::time_sta_ui [expr {[$path arrival] + [$path slack]}]]}]
}

proc block_hold {name} {
  get_property [get_ports $name] slack_min
  set path [sta::vertex_worst_slack_path [port_vertex $name] min]
  if { $path eq "NULL" } {
    error "model_compare: no hold path from $name"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [$path slack]}]]
}

proc block_clock_to_output {name} {
  get_property [get_ports $name] slack_max
  set path [sta::vertex_worst_arrival_path [port_vertex $name] max]
  if { $path eq "NULL" } {
    error "model_compare: no path to $name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if { ![llength $values] } {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

# Reserved ports that drive nothing (instr_word[6:0]) are counted in the label and left
# out. OpenSTA still gives them a slack against a required time of 0, which would make
# them the worst setup of the group. Ports that no timed path passes are counted as idle.
proc port_names {pattern} {
  set names {}
  set unread 0
  set idle 0
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set net [[$::block findBTerm $name] getNet]
    if { $net eq "NULL" || ![llength [$net getITerms]] } {
      incr unread
      continue
    }
    set slack [get_property $port slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e20 } {
      lappend names $name
    } else {
      incr idle
    }
  }
  if { ![llength $names] } {
    error "model_compare: no timed port matches $pattern"
  }
  set ::unread_ports $unread
  set ::idle_ports $idle
  set ::unmodelled 0
  return [lsort -dictionary $names]
}

# A timed port without a model arc is a gap in the model, and the label counts it.
proc group_label {label} {
  if { $::unread_ports } {
    append label " $::unread_ports unread"
  }
  if { $::idle_ports } {
    append label " $::idle_ports idle"
  }
  if { $::unmodelled } {
    append label " $::unmodelled no arc"
  }
  return $label
}

# INPUTS
# The models' input constraints are scalar, so the transition given to the lookup is unused.
set rows {}
foreach {label pattern} {
  stream_in_data[0] stream_in_data\[0\]
  stream_in_* stream_in_*
  instr_word* instr_word*
} {
  set names [port_names $pattern]
  set model_setup [worst [lmap name $names { model_figure $model $name setup_rising {rise_constraint fall_constraint} 0.0 }]]
  lappend rows [list [group_label $label] $model_setup \
    [worst [lmap name $names { block_setup $name }]] \
    [worst [lmap name $names { model_figure $model $name hold_rising {rise_constraint fall_constraint} 0.0 }]] \
    [worst [lmap name $names { block_hold $name }]] \
    "" ""]
}

# OUTPUTS
# Looked up at the SDC's load of each port, as a parent would. The tables come from the
# driver's own table at a lumped load, so single ports differ from the routed block by
# up to about 15 ps either way.
set names [port_names stream_out_*]
set model_outputs {}
foreach name $names {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]
  lappend model_outputs [model_figure $model $name rising_edge {cell_rise cell_fall} $load]
}
lappend rows [list [group_label stream_out_*] "" "" "" "" [worst $model_outputs] \
  [worst [lmap name $names { block_clock_to_output $name }]]]

# REPORT
proc cell {value} {
  if { $value eq "" } {
    return [format %9s -]
  }
  return [format %9.1f $value]
}

set out [open $::env(REPORTS_DIR)/8_model_compare_$corner.rpt w]
puts $out "# Func timing model against the block, in ps. The register files have a typical view only, so the figures at every corner rest on it and are estimates."
puts $out "# Block timed as the model was written: func SDC without set_driving_cell, derates and clock uncertainty, with its port budgets and loads. Worst port of each group."
puts $out [format "%-8s %-26s %9s %9s %9s %9s %9s %9s" corner ports "setup" "" "hold" "" "clk-out" ""]
puts $out [format "%-8s %-26s %9s %9s %9s %9s %9s %9s" "" "" model block model block model block]
foreach row $rows {
  lassign $row label model_setup setup model_hold hold model_output output
  puts $out [format "%-8s %-26s %s %s %s %s %s %s" $corner $label [cell $model_setup] [cell $setup] \
    [cell $model_hold] [cell $hold] [cell $model_output] [cell $output]]
}
close $out
puts "model_compare $corner: [llength $rows] port groups"
