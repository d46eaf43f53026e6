# pdngen makes supply pins where the straps meet the die edge. These are
# removed, and each bump instead becomes pins on the M9 straps of its net
# under its pad, where the supply enters the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M9]

# bump array centred on the die
set pitch [expr { round($::env(TOP_BUMP_PITCH) * $dbu) }]
set half_pad [expr { round($::env(TOP_BUMP_PAD) * $dbu / 2) }]
set columns [expr { ([$die dx] - 2 * $half_pad) / $pitch + 1 }]
set rows [expr { ([$die dy] - 2 * $half_pad) / $pitch + 1 }]
set x_first [expr { ([$die dx] - ($columns - 1) * $pitch) / 2 }]
set y_first [expr { ([$die dy] - ($rows - 1) * $pitch) / 2 }]

set points [open $::env(REPORTS_DIR)/bump_points.txt w]
foreach net_name { VDD VSS } type { POWER GROUND } parity { 0 1 } {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $layer } {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # pads alternate between the nets along rows and columns
  # A strap counts under a pad when at least half its width lies there.
  set bumps 0
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      if { ($column + $row) % 2 != $parity } {
        continue
      }
      set x [expr { $x_first + $column * $pitch }]
      set y [expr { $y_first + $row * $pitch }]
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set left [expr { max($x1, $x - $half_pad) }]
        set right [expr { min($x2, $x + $half_pad) }]
        if { 2 * ($right - $left) < $x2 - $x1 } {
          continue
        }
        set bottom [expr { max($y1, $y - $half_pad) }]
        set top [expr { min($y2, $y + $half_pad) }]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $left $bottom $right $top
        $bpin setPlacementStatus FIRM
        puts $points [format "%s M9 %.3f %.3f" $net_name \
          [expr { ($left + $right) / 2.0 / $dbu }] [expr { ($bottom + $top) / 2.0 / $dbu }]]
      }
      incr bumps
    }
  }
  utl::info FLW 921 "$bumps $net_name bumps"
}
close $points
