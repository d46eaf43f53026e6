set block [ord::get_db_block]
set die_width [[$block getDieArea] dx]

proc to_microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# partition pin behind a port, straight or through buffers
proc partition_pin { bterm } {
  set net [$bterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 4 } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master getName] == "redm_antenna" } {
        return $iterm
      }
      if { [llength [$master getMTerms]] > 4 } {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if { $other != $iterm && [$other getSigType] == "SIGNAL" && [$other getNet] != "NULL" } {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc pin_layer { iterm } {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

proc pin_center { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# every step-th track of a layer between two coordinates
proc track_slots { layer_name low high step } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set count 0
  foreach track $tracks {
    if { $track >= $low && $track <= $high } {
      if { $count % $step == 0 } {
        lappend slots [list $track $layer_name]
      }
      incr count
    }
  }
  return $slots
}

proc place_port { name layer x y } {
  place_pin -pin_name $name -layer $layer \
    -location [list [to_microns $x] [to_microns $y]] -force_to_die_boundary
}

# sort ports by edge
set west_ports {}
set east_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [string match fft_* $name] } {
    lappend west_ports $bterm
  } elseif { [string match pilot_* $name] || [string match data_* $name] } {
    lappend east_ports $bterm
  } elseif { $name != "clk" } {
    lappend south_ports $bterm
  }
}

set band_bottom [[[$block findInst u_antenna2] getBBox] yMax]
set band_top [[[$block findInst u_antenna0] getBBox] yMin]

# side edges
# A port faces its pin on the partition next to the edge, at the same height
# and on the same layer. Ports of the far partitions cross the band, so they
# stand in it, in the order of their partition pins.
proc place_side_edge { ports x near_west band_bottom band_top } {
  set band_middle [expr { ($band_bottom + $band_top) / 2 }]
  set far_north {}
  set far_south {}
  foreach bterm $ports {
    set iterm [partition_pin $bterm]
    if { $iterm == "NULL" } {
      utl::error FLW 911 "port [$bterm getName] reaches no partition pin"
    }
    lassign [pin_center $iterm] pin_x pin_y
    set partition [[$iterm getInst] getBBox]
    set is_west [expr { [$partition xMin] < [[[ord::get_db_block] getDieArea] dx] / 2 }]
    if { $is_west == $near_west } {
      set layer [pin_layer $iterm]
      if { $layer != "M4" && $layer != "M6" } {
        set layer M4
      }
      place_port [$bterm getName] $layer $x $pin_y
    } elseif { [$partition yMin] > $band_middle } {
      lappend far_north [list [$bterm getName] $pin_y]
    } else {
      lappend far_south [list [$bterm getName] $pin_y]
    }
  }

  set far_north [lsort -integer -index 1 $far_north]
  set far_south [lsort -integer -index 1 -decreasing $far_south]
  foreach step { 4 3 2 } {
    set up [lsort -integer -index 0 [concat \
      [track_slots M4 $band_middle $band_top $step] \
      [track_slots M6 $band_middle $band_top $step]]]
    set down [lsort -integer -index 0 -decreasing [concat \
      [track_slots M4 $band_bottom $band_middle $step] \
      [track_slots M6 $band_bottom $band_middle $step]]]
    if { [llength $up] >= [llength $far_north] + 8 && [llength $down] >= [llength $far_south] + 8 } {
      break
    }
  }
  if { [llength $up] < [llength $far_north] || [llength $down] < [llength $far_south] } {
    utl::error FLW 912 "the band has too few tracks for the far partitions' ports"
  }

  # the groups keep a few tracks clear at the middle
  set index 4
  foreach port $far_north {
    lassign [lindex $up $index] y layer
    place_port [lindex $port 0] $layer $x $y
    incr index
  }
  set index 4
  foreach port $far_south {
    lassign [lindex $down $index] y layer
    place_port [lindex $port 0] $layer $x $y
    incr index
  }
}

place_side_edge $west_ports 0 1 $band_bottom $band_top
place_side_edge $east_ports $die_width 0 $band_bottom $band_top

# south edge at the channel's foot
# Ports that reach a partition follow the position of its pin, so that the
# west partitions' ports lie west of the APB, JTAG, clock and reset ports.
set channel_west [[[$block findInst u_antenna2] getBBox] xMax]
set channel_east [[[$block findInst u_antenna3] getBBox] xMin]
set channel_middle [expr { ($channel_west + $channel_east) / 2 }]
set ordered {}
foreach bterm $south_ports {
  set iterm [partition_pin $bterm]
  if { $iterm == "NULL" } {
    set key $channel_middle
  } else {
    set key [lindex [pin_center $iterm] 0]
  }
  lappend ordered [list [$bterm getName] $key]
}
set ordered [lsort -integer -index 1 [lsort -dictionary -index 0 $ordered]]

set slots [track_slots M5 0 $die_width 2]
set first 0
foreach slot $slots {
  if { [lindex $slot 0] >= $channel_middle } {
    break
  }
  incr first
}
set first [expr { $first - [llength $ordered] / 2 }]
foreach port $ordered {
  lassign [lindex $slots $first] x layer
  place_port [lindex $port 0] $layer $x 0
  incr first
}

# clock at the south-west corner
set west_strip [[[$block findInst u_antenna2] getBBox] xMin]
lassign [lindex [track_slots M5 [expr { $west_strip / 2 }] $west_strip 1] 0] clock_x
place_port clk M5 $clock_x 0
