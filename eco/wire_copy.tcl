# STAGE REPORT
# A stage's lines go to its log, after its name, and to its report (::report).
proc log { message } {
  puts "$::stage: $message"
  puts $::report $message
}

# LEGALIZING
# Only the listed cells move; every other placed cell is locked meanwhile. Each keeps a
# site from its neighbours, so that no pin beside it loses its access points.
proc legalize { block movable } {
  set free {}
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# WIRE DUMP
# A net's wiring is written as the decoder's opcodes, so that another session can encode
# the same wire. Junction ids are kept as the source gives them and mapped on reading.
proc dump_wire { net } {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set x 0
  set y 0
  while { 1 } {
    set op [$decoder next]
    switch -- $op \
      $odb::dbWireDecoder_END_DECODE {
        break
      } $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType] [[$decoder getLayer] getName]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        lappend ops [list point [$decoder getJunctionId] $x $y]
      } $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        lappend ops [list point_ext [$decoder getJunctionId] $x $y $ext]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[patch_offsets $wire $decoder]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      } default {
        error "wire_copy: opcode $op of [$net getName] not handled"
      }
  }
  return $ops
}

# The decoder's getRect takes output arguments that the Tcl binding cannot pass, so a
# patch's offsets from its point are read from the wire's data at the opcode.
proc patch_offsets { wire decoder } {
  set index [$decoder getJunctionId]
  lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }
}

# WIRE LOAD
proc load_wire { block net ops } {
  set tech [[$block getDataBase] getTech]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  set pending {}
  foreach op $ops {
    set args [lrange $op 1 end]
    if { [lindex $op 0] eq "rule" } {
      set rule [$block findNonDefaultRule [lindex $args 0]]
      if { $rule eq "NULL" } {
        set rule [$tech findNonDefaultRule [lindex $args 0]]
      }
      if { $rule eq "NULL" } {
        error "wire_copy: no rule [lindex $args 0] for [$net getName]"
      }
      lappend pending $rule
      continue
    }
    if { $pending ne "" } {
      open_path $encoder $tech $junctions $pending
      set pending {}
    }
    switch -- [lindex $op 0] {
      path - junction - short - vwire {
        set pending [list $op]
      }
      point {
        lassign $args id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $args id name
        set via [$block findVia $name]
        if { $via eq "NULL" } {
          error "wire_copy: no via $name for [$net getName]"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $args id name
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst_name pin_name
        set inst [$block findInst $inst_name]
        if { $inst eq "NULL" } {
          error "wire_copy: no instance $inst_name for [$net getName]"
        }
        $encoder addITerm [$inst findITerm $pin_name]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  if { $pending ne "" } {
    open_path $encoder $tech $junctions $pending
  }
  $encoder end
}

# A path's rule is the layer rule of its non-default rule on the path's layer.
proc open_path { encoder tech junctions pending } {
  lassign $pending op rule
  set args [lrange $op 1 end]
  set layer [lindex $args [expr {[lindex $op 0] eq "path" ? 0 : [lindex $op 0] eq "junction" ? 2 : 1}]]
  set extra {}
  if { $rule ne "" } {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if { $layer_rule eq "NULL" } {
      error "wire_copy: rule [$rule getName] has no $layer rule"
    }
    set extra [list $layer_rule]
  }
  switch -- [lindex $op 0] {
    path {
      lassign $args layer type
      $encoder newPath [$tech findLayer $layer] $type {*}$extra
    }
    junction {
      lassign $args id type
      $encoder newPath [dict get $junctions $id] $type {*}$extra
    }
    short {
      lassign $args id layer type
      $encoder newPathShort [dict get $junctions $id] [$tech findLayer $layer] $type {*}$extra
    }
    vwire {
      lassign $args id layer type
      $encoder newPathVirtualWire [dict get $junctions $id] [$tech findLayer $layer] $type {*}$extra
    }
  }
}

# The M2 shapes of a placed cell's master, pins and obstructions, each with its pin's name
# ("" for an obstruction), in the design's coordinates, for the four orientations of a row.
proc m2_shapes { inst } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set orient [$inst getOrient]
  set rects {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
          lappend rects [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
      lappend rects [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes {}
  foreach rect $rects {
    lassign $rect name x0 y0 x1 y1
    switch -- $orient {
      R0 { lappend shapes [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
      MX { lappend shapes [list $name [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
      MY { lappend shapes [list $name [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
      R180 { lappend shapes [list $name [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
      default { error "wire_copy: [$inst getName] has orientation $orient, which m2_shapes does not take" }
    }
  }
  return $shapes
}

# PIN ACCESS
# A new pin is reached by a V1 on one of the M2 tracks over it. A track is taken when
# another net's M2 wire, or a V1 or V2 with its M2 landing, lies on it within a via's
# reach of the pin. A pin with every track taken is blocked; M1 wiring or V1 cuts over a
# new cell block it too. Some masters (SDFHx1, XOR2x1, XNOR2x1) have pin or obstruction
# shapes on M2: another net's M2 shape within the M2 spacing of one shorts to it or breaks
# its spacing whatever track is free (run 16: 206 shorts on M2 and 33 end-of-line markers
# at spare cells), so it blocks the cell. Returns a dict from each blocked pin or cell
# to its blocking nets.
proc access_blockers { block iterms insts } {
  set reach 54
  set half_track 9
  set m2_space 18
  set bin_size 2000
  set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]]
  set boxes {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set label "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set own [$iterm getNet]
    dict set boxes $label [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax] \
      [expr {$own eq "NULL" ? "" : [$own getName]}]]
  }
  foreach inst $insts {
    set box [$inst getBBox]
    dict set boxes "cell [$inst getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    set index 0
    foreach shape [m2_shapes $inst] {
      lassign $shape name x0 y0 x1 y1
      set own [expr {$name eq "" ? "NULL" : [[$inst findITerm $name] getNet]}]
      dict set boxes "m2 [$inst getName]/[expr {$name eq "" ? "obstruction" : $name}] [incr index]" \
        [list [expr {$x0 - $m2_space}] [expr {$y0 - $m2_space}] [expr {$x1 + $m2_space}] [expr {$y1 + $m2_space}] \
          [expr {$own eq "NULL" ? "" : [$own getName]}]]
    }
  }
  set bins {}
  dict for {label box} $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        dict lappend bins $bx,$by $label
      }
    }
  }

  set hits {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set name [$net getName]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          set bottom [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
          set layer [expr {[$bottom getName] eq "M1" ? "V1" : [$bottom getName] eq "M2" ? "V2" : ""}]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni {M1 V1 M2 V2} } {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
          for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            if { ![dict exists $bins $bx,$by] } {
              continue
            }
            foreach label [dict get $bins $bx,$by] {
              lassign [dict get $boxes $label] bx0 by0 bx1 by1 own
              if { $name eq $own || $x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0 } {
                continue
              }
              if { [string match "cell *" $label] } {
                if { $layer in {M1 V1} } {
                  dict set hits $label $name cell
                }
              } elseif { [string match "m2 *" $label] } {
                if { $layer in {M2 V1 V2} } {
                  dict set hits $label $name shape
                }
              } else {
                dict lappend hits $label [list $name $y0 $y1]
              }
            }
          }
        }
      }
    }
  }

  set blocked {}
  dict for {label records} $hits {
    if { [string match "cell *" $label] || [string match "m2 *" $label] } {
      dict set blocked $label [dict keys $records]
      continue
    }
    lassign [dict get $boxes $label] x0 y0 x1 y1
    set free 0
    set count 0
    foreach y [lrange $tracks [lsearch -integer -sorted -bisect $tracks $y0] end] {
      if { $y > $y1 - $half_track } {
        break
      }
      if { $y < $y0 + $half_track } {
        continue
      }
      incr count
      set taken 0
      foreach record $records {
        lassign $record name shape_y0 shape_y1
        if { $shape_y0 < $y + $half_track && $shape_y1 > $y - $half_track } {
          set taken 1
          break
        }
      }
      if { !$taken } {
        set free 1
        break
      }
    }
    if { !$free && $count > 0 } {
      dict set blocked $label [lsort -unique [lmap record $records { lindex $record 0 }]]
    }
  }
  return $blocked
}

# HELD NETS
# The router takes a special net's shapes as fixed, and leaves the net alone. A held net's
# wire is turned into special wiring, shape for shape, with its segments clipped to the
# session's area and its vias kept where they lie wholly inside.
proc hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { ![crossing {*}$box] || ([$shape isVia] && ![inside {*}$box]) } {
        continue
      }
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] {*}[clip {*}$box] NONE
      }
      incr count
    }
  }
  # The path iterator leaves out the patches, so they are read from the decoder.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_RECT } {
      lassign [$decoder getPoint] x y
      lassign [patch_offsets $wire $decoder] x0 y0 x1 y1
      set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      if { [crossing {*}$box] } {
        odb::dbSBox_create $swire [$decoder getLayer] {*}[clip {*}$box] NONE
        incr count
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# SESSIONS
# Each net's window is the box of its pins grown by CONFINED_MARGIN_UM. The router runs
# up to the given number of iterations. Returns the nets and DRC report of each session
# that did not end clean.
proc route_sessions { block names folder stem iterations } {
  set margin [ord::microns_to_dbu $::env(CONFINED_MARGIN_UM)]
  set die [$block getDieArea]
  set windows {}
  foreach name $names {
    set net [$block findNet $name]
    # The whole cell of each pin, since a session keeps only the cells that lie wholly inside.
    set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if { [llength $boxes] == 0 } {
      continue
    }
    lappend windows [list \
      [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin)}] \
      [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin)}] \
      [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin)}] \
      [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin)}] \
      [list $name]]
  }
  # Windows that overlap are merged while the merged box stays within CONFINED_AREA_UM2.
  # Those that still overlap go to different waves, which run one after another, each from
  # the DEF that holds the earlier waves' wires. Within a wave, windows are packed west to
  # east into areas of at most CONFINED_AREA_UM2 that overlap no other window of the wave.
  set limit [expr {$::env(CONFINED_AREA_UM2) * 1e6}]
  set merging 1
  while { $merging } {
    set merging 0
    set joined {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1 members
      set rest {}
      foreach other $joined {
        lassign $other ox0 oy0 ox1 oy1 others
        set box [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
        lassign $box bx0 by0 bx1 by1
        if { $x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0 && double($bx1 - $bx0) * ($by1 - $by0) <= $limit } {
          lassign $box x0 y0 x1 y1
          set members [concat $members $others]
          set merging 1
        } else {
          lappend rest $other
        }
      }
      set joined [linsert $rest end [list $x0 $y0 $x1 $y1 $members]]
    }
    set windows $joined
  }

  set waves {}
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window x0 y0 x1 y1
    set placed 0
    for {set wave 0} {$wave < [llength $waves]} {incr wave} {
      set clear 1
      foreach other [lindex $waves $wave] {
        lassign $other ox0 oy0 ox1 oy1
        if { $x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        lset waves $wave [linsert [lindex $waves $wave] end $window]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend waves [list $window]
    }
  }

  set failed {}
  set wave_index 0
  foreach wave $waves {
    incr wave_index
    set areas {}
    set current {}
    foreach window $wave {
      if { $current ne "" } {
        lassign $current x0 y0 x1 y1 members
        lassign $window wx0 wy0 wx1 wy1 others
        set box [list [expr {min($x0, $wx0)}] [expr {min($y0, $wy0)}] [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}]]
        lassign $box bx0 by0 bx1 by1
        set clear [expr {double($bx1 - $bx0) * ($by1 - $by0) <= $limit}]
        foreach other $wave {
          lassign $other ox0 oy0 ox1 oy1 names
          if { $clear && [lindex $names 0] ni [concat $members $others]
               && $bx0 < $ox1 && $bx1 > $ox0 && $by0 < $oy1 && $by1 > $oy0 } {
            set clear 0
          }
        }
        if { $clear } {
          set current [list {*}$box [concat $members $others]]
          continue
        }
        lappend areas $current
      }
      set current $window
    }
    if { $current ne "" } {
      lappend areas $current
    }
    lappend failed {*}[route_areas $block $areas $folder ${stem}_$wave_index $iterations]
  }
  return $failed
}

# One scratch session an area, CONFINED_SESSIONS at a time, from one DEF. The wires of the
# sessions that end clean are copied in. Returns the nets and DRC report of each session
# that did not.
proc route_areas { block areas folder stem iterations } {
  set die [$block getDieArea]
  write_def $folder/$stem.def
  set ::env(CONFINED_DEF) $folder/$stem.def
  set ::env(CONFINED_DIE) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set scripts {}
  set index 0
  foreach area $areas {
    incr index
    lassign $area x0 y0 x1 y1 members
    set list [open $folder/${stem}_$index.nets w]
    puts $list [join $members \n]
    close $list
    set script [open $folder/${stem}_$index.sh w]
    puts $script [format "CONFINED_AREA='%d %d %d %d' CONFINED_END_ITER=%d CONFINED_NETS=%s CONFINED_DRC=%s CONFINED_DUMP=%s \\\n  %s -exit -no_init -no_splash -threads %d %s > %s 2>&1\necho \$? > %s" \
      $x0 $y0 $x1 $y1 $iterations $folder/${stem}_$index.nets $::env(REPORTS_DIR)/7_${stem}_${index}_drc.rpt \
      $folder/${stem}_$index.wires $::env(OPENROAD_EXE) $::env(CONFINED_THREADS) \
      $::env(PROJECT_DIR)/eco/confined_route.tcl $::env(LOG_DIR)/7_${stem}_$index.log $folder/${stem}_$index.status]
    close $script
    lappend scripts $folder/${stem}_$index.sh
    puts [format "confined route: %s area %d, %.1f x %.1f um at (%.1f, %.1f), %d nets" $stem $index \
      [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [llength $members]]
  }
  exec xargs -P $::env(CONFINED_SESSIONS) -n 1 sh << [join $scripts \n]

  set failed {}
  set copied 0
  set index 0
  foreach area $areas {
    incr index
    set status [string trim [file_text $folder/${stem}_$index.status]]
    if { $status ne "0" } {
      set log $::env(LOG_DIR)/7_${stem}_$index.log
      if { [catch { exec grep -q "confined route: the route is not clean" $log }] } {
        error "confined route: session $index of $stem failed, see $log"
      }
      lappend failed [lindex $area 4] $::env(REPORTS_DIR)/7_${stem}_${index}_drc.rpt
      continue
    }
    set source [open $folder/${stem}_$index.wires]
    while { [gets $source line] >= 0 } {
      lassign $line name ops
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "confined route: no net $name in the design"
      }
      load_wire $block $net $ops
      incr copied
    }
    close $source
  }
  puts "confined route: $stem, $copied wires copied, [expr {[llength $failed] / 2}] of [llength $areas] sessions not clean"
  return $failed
}

proc unroute { block name } {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

proc file_text { path } {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# The nets, layer and box of each short in a DRC report of the router.
proc drc_shorts { path } {
  set shorts {}
  set type ""
  foreach line [split [file_text $path] \n] {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      continue
    }
    if { [regexp {srcs: (.*)$} $line -> sources] } {
      set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    }
    if { [regexp {bbox = (.*) on Layer (\S+)} $line -> box layer] } {
      lappend shorts $names $layer [string trim $box]
    }
  }
  return $shorts
}

# SPLICED CHECK
# The router in a scratch session checks no corner spacing between its own wires and the
# held nets' special wiring (run 16: sign-off found 70 such markers between routed and held
# nets on M2 and M3; on the spare stage's database, drt::check_drc reports the one between
# _002213_ and net12130 with every net a regular net, and nothing with the held nets made
# special). So the wiring is checked again here, where every net is a regular net as in
# sign-off's routing check, in vertical strips of CONFINED_CHECK_STRIP_UM with a margin of
# 1 um, over a coarse GCell grid (13.1 um / 7, as sign-off's tiles; the router's grid makes
# the check take the whole memory), which is put back afterwards. A marker counts when one
# of its nets is a routed net or one of its sources is a new cell. Returns, for each such
# routed net or, with a new cell alone, each held net beside it, the net and a report in
# the router's format that holds its markers.
proc spliced_markers { block routed cells folder stem } {
  set grid [$block getGCellGrid]
  set patterns {}
  foreach axis {X Y} {
    for {set i 0} {$i < [$grid getNumGridPatterns$axis]} {incr i} {
      lappend patterns $axis [$grid getGridPattern$axis $i]
    }
  }
  set die [$block getDieArea]
  set step [ord::microns_to_dbu [expr {13.1 / 7}]]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set width [ord::microns_to_dbu $::env(CONFINED_CHECK_STRIP_UM)]
  set margin [ord::microns_to_dbu 1.0]
  set reports {}
  set index 0
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $width} {
    incr index
    set path $folder/${stem}_check_$index.rpt
    file delete $path
    set box [list [expr {max([$die xMin], $x - $margin)}] [$die yMin] \
      [expr {min([$die xMax], $x + $width + $margin)}] [$die yMax]]
    drt::check_drc -box $box -output_file $path -marker_name confined_check
    set category [$block findMarkerCategory confined_check]
    if { $category ne "NULL" } {
      odb::dbMarkerCategory_destroy $category
    }
    if { ![file exists $path] } {
      error "confined route: the check of strip $index of $stem wrote no report"
    }
    lappend reports $path
  }
  $grid resetGrid
  foreach {axis pattern} $patterns {
    $grid addGridPattern$axis {*}$pattern
  }

  set new {}
  foreach name $cells {
    dict set new $name 1
  }
  set found {}
  set seen {}
  set total 0
  foreach path $reports {
    foreach record [lrange [split [string map [list "violation type:" \x01] [file_text $path]] \x01] 1 end] {
      incr total
      if { ![regexp {srcs: ([^\n]*)} $record -> sources] || ![regexp {bbox = ([^\n]*) on Layer (\S+)} $record -> box layer] } {
        error "confined route: an unparsed marker in $path: $record"
      }
      # A marker in the margin of two strips is read once.
      if { [dict exists $seen "$sources $box $layer"] } {
        continue
      }
      dict set seen "$sources $box $layer" 1
      set nets {}
      set insts {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if { ![regexp {^(\w+):(.*)$} $source -> kind name] } {
          error "confined route: an unparsed marker source in $path: $source"
        }
        if { $kind eq "net" } {
          lappend nets $name
        } elseif { $kind eq "inst" } {
          lappend insts $name
        }
      }
      set keys [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
      if { [llength $keys] == 0 && [llength [lmap name $insts { expr {[dict exists $new $name] ? $name : [continue]} }]] > 0 } {
        set keys {}
        foreach name $nets {
          set net [$block findNet $name]
          if { $net eq "NULL" } {
            error "confined route: no net $name, named by a marker in $path"
          }
          if { ![$net isSpecial] } {
            lappend keys $name
          }
        }
      }
      foreach key [lrange $keys 0 0] {
        dict lappend found $key "violation type:$record"
      }
    }
  }
  set failed {}
  set count 0
  dict for {name records} $found {
    incr count
    set path $folder/${stem}_check_net_$count.rpt
    set report [open $path w]
    puts -nonewline $report [join $records ""]
    close $report
    lappend failed [list $name] $path
  }
  puts "confined route: $stem, the check of the spliced wiring found $total markers in [llength $reports] strips, [dict size $found] routed nets or held nets beside a new cell among them"
  return $failed
}

# CONFINED ROUTE
# The listed nets are routed in scratch sessions with every other net held, and their
# wiring is copied back. A held net that blocks a new pin or crosses a new cell is
# released and routed too. Nets are grouped by the overlap of their pin boxes, each grown
# by CONFINED_MARGIN_UM, and the groups are packed, west to east, into areas of at most
# CONFINED_AREA_UM2, one session each. Returns the routed nets with the reason for each.
proc route_confined { block nets cells stem } {
  set routed {}
  foreach name $nets {
    dict set routed $name listed
  }
  set pins {}
  set insts {}
  foreach name $cells {
    set inst [$block findInst $name]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
        lappend pins $iterm
      }
    }
  }
  dict for {label blockers} [access_blockers $block $pins $insts] {
    foreach name $blockers {
      if { ![dict exists $routed $name] } {
        dict set routed $name "released for $label"
        unroute $block $name
      }
    }
  }

  set folder $::env(RESULTS_DIR)/confined
  file mkdir $folder
  set pending [dict keys $routed]
  for {set attempt 1} {[llength $pending] > 0} {incr attempt} {
    if { $attempt > $::env(CONFINED_ATTEMPTS) } {
      error "confined route: $stem still has shorts after $::env(CONFINED_ATTEMPTS) attempts"
    }
    # The first attempt stops the router early; a later one, whose sessions are few, gives
    # it the iterations that clear a marker which only rerouting the session's own nets
    # can clear (such as one against a supply net's via stack).
    set iterations [expr {$attempt == 1 ? $::env(CONFINED_END_ITER) : $::env(CONFINED_RETRY_END_ITER)}]
    set failed [route_sessions $block $pending $folder ${stem}_$attempt $iterations]
    set checked [spliced_markers $block $routed $cells $folder ${stem}_$attempt]
    set pending {}
    # A net that the check names is routed again with the held nets of its markers. A held
    # net beside a new cell is routed itself, since the router sees the cell's pins once the
    # net is a regular one; the attempts bound the repeats.
    foreach {nets drc} $checked {
      foreach {names layer box} [drc_shorts $drc] {
        foreach name $names {
          set net [$block findNet $name]
          if { $net eq "NULL" || [$net isSpecial] } {
            continue
          }
          if { ![dict exists $routed $name] } {
            dict set routed $name "released for a marker of the spliced check with [join [lsearch -all -inline -not -exact $names $name] {, }] on $layer at $box"
          }
          lappend nets $name
        }
      }
      foreach name $nets {
        if { ![dict exists $routed $name] } {
          dict set routed $name "released for a marker of the spliced check beside a new cell ($drc)"
        }
        unroute $block $name
      }
      lappend pending {*}$nets
    }
    foreach {nets drc} $failed {
      set released 0
      foreach {names layer box} [drc_shorts $drc] {
        foreach name $names {
          set net [$block findNet $name]
          if { $net eq "NULL" || [$net isSpecial] } {
            continue
          }
          if { $name ni $nets } {
            if { ![dict exists $routed $name] } {
              dict set routed $name "released for a short with [join [lsearch -all -inline -not -exact $names $name] {, }] on $layer at $box"
            }
            lappend nets $name
            incr released
          }
        }
      }
      if { $released == 0 } {
        if { $attempt > 1 } {
          error "confined route: a session of $stem left markers after $iterations iterations with no held signal net to release, and the same input would route the same way again ($drc)"
        }
        puts "confined route: a session of $stem left markers with no held signal net to release, and its nets are routed again with $::env(CONFINED_RETRY_END_ITER) iterations ($drc)"
      }
      foreach name $nets {
        unroute $block $name
      }
      lappend pending {*}$nets
    }
    set pending [lsort -unique $pending]
  }
  set report [open $::env(REPORTS_DIR)/7_${stem}_routed.rpt w]
  dict for {name reason} $routed {
    puts $report [list $name $reason]
  }
  close $report
  return $routed
}

# NET BOXES
# The pin box of each net, for the layout XOR's windows.
proc write_net_boxes { nets path } {
  set report [open $path w]
  foreach net $nets {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if { $found } {
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend xs [ord::dbu_to_microns [$box xMin]]
      lappend ys [ord::dbu_to_microns [$box yMin]]
    }
    if { [llength $xs] > 0 } {
      puts $report [format "net %s %.3f %.3f %.3f %.3f" [$net getName] [tcl::mathfunc::min {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  close $report
}
