# TYPICAL CORNER
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib*] {
  read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(SPARE_ODB)

# SPARES
# Every spare input is tied, so a spare draws leakage alone.
set spares [get_cells spare_*]
if { [llength $spares] == 0 } {
  puts "spare leakage: FAIL, no spare cell in $::env(SPARE_ODB)"
  exit 1
}
report_power -instances $spares > $::env(SPARE_REPORT).instances
set source [open $::env(SPARE_REPORT).instances]
set leakage 0.0
set counted 0
foreach line [split [read $source] \n] {
  if { [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leak total unused name]
       || [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leak total name] } {
    set leakage [expr {$leakage + $leak}]
    incr counted
  }
}
close $source
set report [open $::env(SPARE_REPORT) w]
set line [format "spare leakage: %d spares, %.3f uW at TT (%d read from the instance report)" \
  [llength $spares] [expr {$leakage * 1e6}] $counted]
puts $report $line
puts $line
close $report
if { $counted != [llength $spares] } {
  puts "spare leakage: FAIL, the instance report gave $counted of [llength $spares] spares"
  exit 1
}
