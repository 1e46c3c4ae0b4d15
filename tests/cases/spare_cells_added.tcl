# Spare clusters added to a database that has none, for the spare checks before the spare stage has run.
read_db $::env(SPARE_FROM_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

proc master {name} {
  set found [$::db findMaster ${name}_ASAP7_75t_L]
  if {$found eq "NULL"} {
    error "no master ${name}_ASAP7_75t_L"
  }
  return $found
}

set cells {inv INVx1 buf BUFx2 nand NAND2x1 nor NOR2x1 aoi AOI21x1 oai OAI21x1 ao AO21x1
  xor XOR2x1 xnor XNOR2x1 sdfh SDFHx1 tielo TIELOx1 tiehi TIEHIx1}

set cluster_width 0
foreach {kind master_name} $cells {
  incr cluster_width [[master $master_name] getWidth]
}

# KEEP-OUT
# A cluster whose centre falls within 15 um of the keep-out's centre ends 5 um west of it instead.
set near [ord::microns_to_dbu 15.0]
set keepout_x [expr {[$die xMin] + round(0.4 * [$die dx])}]
set keepout_y [expr {([$die yMin] + [$die yMax]) / 2}]
set keepout_west [expr {$keepout_x - [ord::microns_to_dbu 15.0]}]

# CLUSTERS
# One of each kind a cluster, in a row centred on the cluster, on a 14 by 5 grid over the core.
set columns 14
set rows 5
set row_height 270
set site_width 54
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    if {abs($x - $keepout_x) < $near && abs($y - $keepout_y) < $near} {
      set x [expr {$keepout_west - $cluster_width / 2}]
    }
    set x [expr {$x - $cluster_width / 2}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    set low [odb::dbNet_create $block spare_c${cluster}_low]
    foreach {kind master_name} $cells {
      set inst [odb::dbInst_create $block [master $master_name] spare_c${cluster}_${kind}1]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      switch $kind {
        tielo {
          [$inst findITerm L] connect $low
        }
        sdfh {
          foreach pin {D SI SE CLK} {
            [$inst findITerm $pin] connect $low
          }
        }
      }
    }
    incr cluster
  }
}
puts "added $cluster spare clusters of [expr {[llength $cells] / 2}] cells"

write_db $::env(SPARE_ODB)
