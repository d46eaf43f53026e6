set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc to_microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# signal pin centres by layer
proc pin_centres { master } {
  set centres {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { [$layer getDirection] == "VERTICAL" } {
          dict lappend centres [$layer getName] [expr { ([$box xMin] + [$box xMax]) / 2 }]
        } else {
          dict lappend centres [$layer getName] [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  return $centres
}

# origin on the placement grid with every pin on a track
# x steps by sites and y by rows. A copy mirrored about X turns its pin
# heights over, so it needs an origin of its own.
proc aligned_origin { master orientation axis nominal search } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set site [[lindex [$block getRows] 0] getSite]
  if { $axis == "x" } {
    set direction VERTICAL
    set step [$site getWidth]
    set size [$master getWidth]
    set flipped [expr { $orientation == "MY" }]
  } else {
    set direction HORIZONTAL
    set step [$site getHeight]
    set size [$master getHeight]
    set flipped [expr { $orientation == "MX" }]
  }

  set checks {}
  set layer_names {}
  dict for { layer_name centres } [pin_centres $master] {
    set layer [$tech findLayer $layer_name]
    if { [$layer getDirection] != $direction } {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if { $direction == "VERTICAL" } {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set first [lindex $tracks 0]
    lappend checks $layer_name $first [expr { [lindex $tracks 1] - $first }] \
      [lsort -integer -unique $centres]
    lappend layer_names $layer_name
  }

  for { set i 0 } { $i <= 200 } { incr i } {
    set candidates [list [expr { ($nominal / $step - $i) * $step }]]
    if { $search == "both" } {
      lappend candidates [expr { ($nominal / $step + $i) * $step }]
    }
    foreach origin $candidates {
      set aligned 1
      foreach { layer_name first pitch centres } $checks {
        foreach centre $centres {
          if { $flipped } {
            set position [expr { $origin + $size - $centre }]
          } else {
            set position [expr { $origin + $centre }]
          }
          if { ($position - $first) % $pitch != 0 } {
            set aligned 0
            break
          }
        }
        if { !$aligned } {
          break
        }
      }
      if { $aligned } {
        return $origin
      }
    }
  }
  utl::error FLW 901 "no origin on the placement grid puts the pins of [$master getName]\
    on [join $layer_names " and "] on their tracks in orientation $orientation"
}

# partition columns
# The east column is searched westward from the widest channel, so the
# channel never grows past its limit.
set antenna [[$block findInst u_antenna0] getMaster]
set antenna_width [$antenna getWidth]
set antenna_height [$antenna getHeight]
set channel_max [to_dbu $::env(TOP_CHANNEL_WIDTH)]
set x_west [aligned_origin $antenna R0 x \
  [expr { ($die_width - 2 * $antenna_width - $channel_max) / 2 }] down]
set x_east [aligned_origin $antenna R0 x [expr { $x_west + $antenna_width + $channel_max }] down]
set channel [expr { $x_east - $x_west - $antenna_width }]
if { $channel < 0 } {
  utl::error FLW 902 "no room for a channel between the partitions"
}

# partition rows around the band
set band_height [to_dbu $::env(TOP_BAND_HEIGHT)]
set y_south [aligned_origin $antenna MX y \
  [expr { ($die_height - 2 * $antenna_height - $band_height) / 2 }] both]
set y_north [aligned_origin $antenna R0 y [expr { $y_south + $antenna_height + $band_height }] both]
if { $y_south < 0 || $y_north + $antenna_height > $die_height } {
  utl::error FLW 903 "the partitions and the band do not fit the die height"
}

foreach { name x y orientation } [list \
  u_antenna0 $x_west $y_north R0 \
  u_antenna1 $x_east $y_north R0 \
  u_antenna2 $x_west $y_south MX \
  u_antenna3 $x_east $y_south MX] {
  place_macro -macro_name $name -location [list [to_microns $x] [to_microns $y]] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# band on whole rows
set partition_bottom [expr { $y_south + $antenna_height }]
set partition_top $y_north
set band_bottom [expr { ($partition_bottom + $row_height - 1) / $row_height * $row_height }]
set band_top [expr { $partition_top / $row_height * $row_height }]
utl::info FLW 904 "channel [to_microns $channel] um, band [to_microns $band_bottom]\
  to [to_microns $band_top] um"

# rows in the band and in the edge strips
# Outside the band a row is split into its west and east strip, which hold the
# port buffers beside the side edges. The channel keeps no row.
set halo_x [to_dbu $::env(MACRO_ROWS_HALO_X)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west_end [expr { $x_west - $halo_x }]
set east_start [expr { $x_east + $antenna_width + $halo_x }]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $band_bottom && [$box yMax] <= $band_top } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr { ($west_end - $origin_x) / $site_width }]
  set east_origin [expr { $origin_x + ($east_start - $origin_x + $site_width - 1) / $site_width * $site_width }]
  set east_sites [expr { ($row_end - $east_origin) / $site_width }]
  if { $west_sites <= 0 || $east_sites <= 0 } {
    utl::error FLW 905 "no room for a strip row beside the partitions at [to_microns $origin_y] um"
  }
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL \
    $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_origin $origin_y $orientation HORIZONTAL \
    $east_sites $site_width
  incr strip_rows
}
utl::info FLW 906 "$strip_rows rows split into strips of [to_microns [expr { $west_end - [[$block getCoreArea] xMin] }]]\
  and [to_microns [expr { [[$block getCoreArea] xMax] - $east_start }]] um"

# no top cells in the channels
set channel_west [to_microns [expr { $x_west + $antenna_width }]]
set channel_east [to_microns $x_east]
create_blockage -region [list $channel_west 0 $channel_east [to_microns $partition_bottom]]
create_blockage -region [list $channel_west [to_microns $partition_top] $channel_east \
  [to_microns $die_height]]

# memory pairs
# Each descriptor memory faces a ring memory across a channel for their
# wrappers. Both pairs stand in the west half of the band, because a ring
# memory leaves only 9 um of the band's height to the horizontal layers under
# M6, and east of the channel the west partitions' 540 stream signals already
# cross the band toward the east edge.
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

lassign [instances_of fakeram7_128x64] descriptor0 descriptor1
lassign [instances_of fakeram7_256x32] ring0 ring1
set descriptor [[$block findInst $descriptor0] getMaster]
set ring [[$block findInst $ring0] getMaster]
set band_middle [expr { ($band_bottom + $band_top) / 2 }]
set pair_channel [to_dbu $::env(TOP_MEMORY_PAIR_CHANNEL)]
lassign [lmap centre $::env(TOP_MEMORY_PAIR_CENTRES) { to_dbu $centre }] west_pair east_pair

foreach { name x master orientation } [list \
  $descriptor0 [expr { $west_pair - $pair_channel / 2 - [$descriptor getWidth] }] $descriptor MY \
  $ring0 [expr { $west_pair + $pair_channel / 2 }] $ring R0 \
  $ring1 [expr { $east_pair - $pair_channel / 2 - [$ring getWidth] }] $ring MY \
  $descriptor1 [expr { $east_pair + $pair_channel / 2 }] $descriptor R0] {
  set x [aligned_origin $master $orientation x $x both]
  set y [aligned_origin $master $orientation y [expr { $band_middle - [$master getHeight] / 2 }] both]
  place_macro -macro_name $name -location [list [to_microns $x] [to_microns $y]] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
