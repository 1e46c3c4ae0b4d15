source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/wire_copy.tcl
read_db $::env(ECO_FROM_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set stage trial
set report [open $::env(REPORTS_DIR)/7_trial.rpt w]

proc find { name } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    error "trial: no instance $name"
  }
  return $inst
}

proc net_of { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "trial: [$inst getName]/$pin is on no net"
  }
  return $net
}

# START STATE
set start_pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_pins [$net getName] [lsort [lmap pin [$net getITerms] { $pin getName }]]
  }
}

# SPARES
# A spare is free while every input is on its cluster's tie net. Each gate of the change
# takes the nearest free spare of its kind.
set free {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_c\d+_([a-z]+)\d+$} [$inst getName] -> kind] && $kind ni {tielo tiehi} } {
    dict lappend free $kind $inst
  }
}
set used {}

proc nearest { kind near } {
  lassign [$near getLocation] x y
  set best NULL
  set best_distance inf
  foreach inst [dict get $::free $kind] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc take { kind near } {
  lassign [nearest $kind $near] best best_distance
  if { $best eq "NULL" } {
    error "trial: no free spare $kind"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  lappend ::used $best
  # A spare and its tie net are dont_touch against repair; the change itself must edit them.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  log [format "%s: %s, %.1f um from %s" $kind [$best getName] [ord::dbu_to_microns $best_distance] [$near getName]]
  return $best
}

set count 0
proc output_net { inst pin } {
  incr ::count
  set net [odb::dbNet_create $::block trial_net_$::count]
  [$inst findITerm $pin] connect $net
  return $net
}

proc wire { inst pin net } {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# DROP REGISTER
# decode[43] takes a spare flip-flop on the ungated leaf of decode[42], ahead of it in
# chain 1. Its next state is read_op == 3 outside reset: NOR2 of the two read_op
# registers' QN, and AO22 with the reset register's QN, its other pair left tied low.
set neighbour [find {decoder.decode[42]$_SDFF_PP0_}]
set register [take sdfh $neighbour]
wire $register CLK [net_of $neighbour CLK]
wire $register SE [net_of $neighbour SE]
wire $register SI [net_of $neighbour SI]
set drop_low [output_net $register QN]
wire $neighbour SI $drop_low
log "scan [$register getName] in chain 1 ahead of [$neighbour getName]"

set both [take nor $register]
wire $both A [net_of [find {decoder.instruction[21]$_SDFF_PP0_}] QN]
wire $both B [net_of [find {decoder.instruction[20]$_SDFF_PP0_}] QN]
set enable [take ao $register]
wire $enable A1 [output_net $both Y]
wire $enable A2 [net_of [find {reset_pipeline.reset$_DFF_P_}] QN]
wire $register D [output_net $enable Y]

# SLOT CLEAR
# A drop clears the slot: each of entry.out_valid and entry.out_tag[7:0] takes its old next
# state AND NOT drop, as AO22 with one pair tied low, or as NAND2 and INV where those lie
# nearer than the nearest free AO22.
foreach name {out_valid out_tag[0] out_tag[1] out_tag[2] out_tag[3] out_tag[4] out_tag[5] out_tag[6] out_tag[7]} {
  set target [find "entry.$name\$_SDFF_PP0_"]
  set next [net_of $target D]
  set ao_distance [lindex [nearest ao $target] 1]
  set nand_distance [expr {max([lindex [nearest nand $target] 1], [lindex [nearest inv $target] 1])}]
  if { $ao_distance <= $nand_distance } {
    set gate [take ao $target]
    wire $gate A1 $next
    wire $gate A2 $drop_low
    wire $target D [output_net $gate Y]
  } else {
    set gate [take nand $target]
    wire $gate A $next
    wire $gate B $drop_low
    set inverter [take inv $target]
    wire $inverter A [output_net $gate Y]
    wire $target D [output_net $inverter Y]
  }
}

# ROUTE
# Only nets whose pins changed are routed; every other net, and every cell, stays as it was.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $start_pins $name]
                             || [dict get $start_pins $name] ne [lsort [lmap pin [$net getITerms] { $pin getName }]]) } {
    lappend changed $net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
log "[llength $used] spares used, [llength $changed] nets to route"
set routed [route_confined $block [lmap net $changed { $net getName }] [lmap inst $used { $inst getName }] trial]
log "[dict size $routed] nets routed, [llength [lsearch -all -glob [dict values $routed] released*]] of them released"
write_net_boxes [lmap name [dict keys $routed] { $block findNet $name }] $::env(REPORTS_DIR)/7_eco_nets.rpt
set list [open $::env(REPORTS_DIR)/7_eco_routed.txt w]
puts $list [join [dict keys $routed] \n]
close $list

close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_FROM_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_FROM_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
