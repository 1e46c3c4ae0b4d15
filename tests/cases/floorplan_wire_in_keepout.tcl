# Bad input for the floorplan check: one M2 segment of a signal net laid across the keep-out's centre.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set net ""
foreach candidate [$block getNets] {
  if {![$candidate isSpecial] && [$candidate getSigType] eq "SIGNAL"} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  error "no signal net in $::env(CHECK_ODB)"
}

# On a routed database the segment is appended as a path of its own, so the net's route is
# kept as it was; a placed database gets a wire of one segment.
set x [expr {[$die xMin] + round(0.4 * [$die dx])}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {$x - 1000}] $y
$encoder addPoint [expr {$x + 1000}] $y
$encoder end
puts "added M2 from [expr {$x - 1000}] to [expr {$x + 1000}] at y $y to [$net getName]"

write_db $::env(CHECK_BAD_ODB)
