# Ports of the 1.1 GHz top
# The grade replaces the 1.3 top in the modem's floorplan, so every port takes
# the layer and shape that it has in the 1.3 top's routed DEF. The grade
# partition's pins stand where its own placement put them, so the ports no
# longer follow them, and a side-edge port's net may jog in the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(TOP_FROZEN_PINS_DEF)]
set text [read $handle]
close $handle
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  error "top pins: no PINS section in $::env(TOP_FROZEN_PINS_DEF)"
}
set scale [expr {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu] ? $def_dbu : 0}]
if {$scale != $dbu} {
  error "top pins: the DEF has $scale units a micron, the design $dbu"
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
    error "top pins: no shape for $name"
  }
  if {![regexp {\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} [string trim $entry] \
      -> status x y]} {
    error "top pins: $name is not placed unrotated"
  }
  set name [string map {"\\" ""} $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "top pins: the design has no port $name"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {double($y + ($y1 + $y2) / 2.0) / $dbu}]] \
    -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]

  # the shape must come out exactly as in the 1.3 top
  set box [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $box 0]
  set want [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$want ne $have || [[$box getTechLayer] getName] ne $layer} {
    error "top pins: $name came out at $have on [[$box getTechLayer] getName], not at $want on $layer"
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
  error "top pins: $placed of the design's $signal_ports ports placed"
}
puts "top pins: $placed ports as in the 1.3 top"
