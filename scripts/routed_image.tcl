read_db $::env(RESULTS_DIR)/6_final.odb

# OUTLINES
set block [ord::get_db_block]
set listing [file rootname $::env(FIGURE)].cells
set stream [open $listing w]
puts $stream "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $stream "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $stream "keepout - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# INSTANCES
# Fill, decap and tap cells are left out. Clock nets are not listed, so that the unit map
# never walks through the clock tree. A cell that drives a clock net, or that has clock
# nets only (the CTS dummy loads), is listed as clock.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  set nets {}
  set drives_clock false
  set on_clock false
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    switch [$net getSigType] {
      SIGNAL {
        lappend nets [$net getId]
      }
      CLOCK {
        set on_clock true
        if { [$iterm isOutputSignal] } {
          set drives_clock true
        }
      }
    }
  }
  if { [$master getType] eq "BLOCK" } {
    set kind macro
  } elseif { $drives_clock || ($on_clock && $nets eq {}) } {
    set kind clock
  } elseif { [$master isSequential] } {
    set kind register
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $stream "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $nets"
}
close $stream

# PICTURE
exec >@ stdout 2>@ stderr python3 -B [file dirname [info script]]/unit_map.py $listing $::env(FIGURE)
