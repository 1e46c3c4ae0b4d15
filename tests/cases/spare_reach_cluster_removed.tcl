# Bad input for the spare reach check: every cell of one spare cluster removed.
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set bound [expr {int(round([ord::microns_to_dbu [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 20.0}]]))}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set members {}
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([^_]+)_([a-z]+)[0-9]+$} $name -> cluster kind]} {
    dict lappend members $cluster $inst
    lappend spares($kind) [list {*}[centre $inst] $cluster]
  } elseif {[regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
    lappend targets [centre $inst]
  }
}
if {[dict size $members] == 0} {
  error "no spare cluster in $::env(SPARE_ODB)"
}

# CLUSTER
# Without SPARE_CLUSTER, the cluster taken is the one whose loss leaves a register or gate farthest
# from a spare of some kind: for each, the nearest spare's cluster and the nearest spare of any other.
if {[info exists ::env(SPARE_CLUSTER)] && $::env(SPARE_CLUSTER) ne ""} {
  set chosen $::env(SPARE_CLUSTER)
  if {![dict exists $members $chosen]} {
    error "no spare cluster $chosen in $::env(SPARE_ODB)"
  }
} else {
  set loss {}
  foreach kind [array names spares] {
    foreach target $targets {
      lassign $target x y
      set first -1
      set first_cluster ""
      set second -1
      foreach spare $spares($kind) {
        lassign $spare spare_x spare_y cluster
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$first < 0 || $distance < $first} {
          if {$cluster ne $first_cluster} {
            set second $first
          }
          set first $distance
          set first_cluster $cluster
        } elseif {$cluster ne $first_cluster && ($second < 0 || $distance < $second)} {
          set second $distance
        }
      }
      if {$second > [expr {[dict exists $loss $first_cluster] ? [dict get $loss $first_cluster] : -1}]} {
        dict set loss $first_cluster $second
      }
    }
  }
  set chosen ""
  set farthest -1
  dict for {cluster distance} $loss {
    if {$distance > $farthest} {
      set chosen $cluster
      set farthest $distance
    }
  }
  if {$farthest <= $bound} {
    error "no single cluster's loss leaves a register or gate beyond the bound"
  }
  puts [format "cluster %s: without it a register or gate lies %.3f um from its nearest spare" $chosen [ord::dbu_to_microns $farthest]]
}

set removed [dict get $members $chosen]
foreach inst $removed {
  odb::dbInst_destroy $inst
}
puts "removed [llength $removed] cells of spare cluster $chosen"

write_db $::env(SPARE_BAD_ODB)
