# STATION REGISTERS
proc station_pins { units direction } {
  set found {}
  foreach cell [all_registers -cells] {
    if { [regexp "^([join $units |])\\.word_register\\." [get_full_name $cell]] } {
      lappend found {*}[get_pins -of_objects $cell -filter "direction==$direction && !is_clock"]
    }
  }
  return $found
}

# NETS
# A bus is the set of signal nets between its start and end pins, as a dictionary of names.
# The stream lanes run from the station registers to the next station.
proc nets_of { pins } {
  set found {}
  foreach net [get_nets -of_objects $pins] {
    if { $net ne "NULL" } {
      dict set found [get_full_name $net] 1
    }
  }
  return $found
}

proc stream_lane_nets {} {
  set from_stations [nets_of [get_fanout -from [station_pins {entry mid} output] -flat]]
  return [dict filter [nets_of [get_fanin -to [station_pins {mid exit_station} input] -flat]] script {name value} {
    dict exists $from_stations $name
  }]
}

# WIRE SEGMENTS
# Each straight piece of a routed net as {layer x0 y0 x1 y1} in database units. A junction
# starts a new path at the coordinate it branches from.
proc wire_segments { net } {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT] } {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif { $opcode == $odb::dbWireDecoder_JUNCTION } {
      set layer [[$decoder getLayer] getName]
      set last [$wire getCoord [$decoder getJunctionValue]]
    } elseif { $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      set layer [[$decoder getLayer] getName]
    } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [$decoder getPoint]
      if { [llength $last] } {
        lappend segments [list $layer {*}[lrange $last 0 1] {*}[lrange $point 0 1]]
      }
      set last $point
    }
  }
  rename $decoder ""
  return $segments
}
