# Pins of the 1.5 partition
# The 1.5 partition drops in under the 1.3 top, whose layout does not change,
# so every pin, the scan pins included, takes the layer, shape and place that
# it has in the 1.0 partition's routed DEF. Any pin that comes out otherwise,
# or is missing from that DEF, stops the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(ANTENNA_FROZEN_PINS_DEF)]
set text [read $handle]
close $handle
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  error "partition pins: no PINS section in $::env(ANTENNA_FROZEN_PINS_DEF)"
}
set scale [expr {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu] ? $def_dbu : 0}]
if {$scale != $dbu} {
  error "partition pins: the DEF has $scale units a micron, the design $dbu"
}

set placed 0
foreach entry [split [string range $text $start $end] ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
    continue
  }
  if {[regexp {\+\s*USE\s+(POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry \
      -> layer x1 y1 x2 y2]} {
    error "partition pins: no shape for $name"
  }
  if {![regexp {\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} [string trim $entry] \
      -> status x y]} {
    error "partition pins: $name is not placed unrotated"
  }
  set name [string map {"\\" ""} $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "partition pins: the design has no pin $name"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {double($y + ($y1 + $y2) / 2.0) / $dbu}]] \
    -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]

  # the shape must come out exactly as in the 1.0 partition
  set box [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $box 0]
  set want [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$want ne $have || [[$box getTechLayer] getName] ne $layer} {
    error "partition pins: $name came out at $have on [[$box getTechLayer] getName], not at $want on $layer"
  }
  incr placed
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "partition pins: $placed of the design's $signal_ports pins placed"
}
puts "partition pins: $placed pins as in the 1.0 partition"
