# Repeaters of the west partitions' streams
# Their 540 nets cross the band from the partitions' east edges to the east
# ports, about 250 um. Left to the repairs, each became a chain of up to eight
# BUFx12f that took 207 ps of the 379 ps the grade leaves route and partition,
# and keeping the chains on M6 and M7 choked the pin fields beside the channel.
# Each net gets instead a fixed chain of strong repeaters, evenly spaced along
# the band and kept from the later repairs. The port net and port buffer stay
# free, so that hold repair can still work at the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell $::env(TOP_STREAM_REPEATER)
set repeater_xs $::env(TOP_STREAM_REPEATER_X)
lassign $::env(TOP_STREAM_BAND) band_low band_high

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc port_of {net} {
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# the buffers between a partition pin and its port, the port's own last
proc stream_chain {pin} {
  set chain {}
  set net [$pin getNet]
  set from $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[port_of $net] ne ""} {
      return $chain
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {$iterm ne $from && [is_buffer [$iterm getInst]]} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "stream repeaters: [$pin getName] reaches no port"
    }
    set inst [$next getInst]
    lappend chain $inst
    foreach other [$inst getITerms] {
      if {$other ne $next && [$other getSigType] eq "SIGNAL"} {
        set from $other
        set net [$other getNet]
      }
    }
  }
  error "stream repeaters: [$pin getName] has no port within 40 buffers"
}

# the nets from a partition pin to its port buffer, the port's own net left out
proc stream_nets {pin} {
  set nets {}
  set net [$pin getNet]
  set from $pin
  while {[port_of $net] eq ""} {
    lappend nets $net
    set next ""
    foreach iterm [$net getITerms] {
      if {$iterm ne $from && [is_buffer [$iterm getInst]]} {
        set next $iterm
      }
    }
    set inst [$next getInst]
    foreach other [$inst getITerms] {
      if {$other ne $next && [$other getSigType] eq "SIGNAL"} {
        set from $other
        set net [$other getNet]
      }
    }
  }
  return $nets
}

set pins {}
foreach name {u_antenna0 u_antenna2} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[regexp {^(pilot|data)_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
}

set removed 0
set inserted 0
set kept_nets {}
set repeaters {}
set index 0
foreach pin $pins {
  set chain [stream_chain $pin]
  set port_buffer [lindex $chain end]
  set inner [lrange $chain 0 end-1]
  if {[llength $inner] > 0} {
    set names {}
    foreach inst $inner {
      lappend names [$inst getName]
    }
    remove_buffers [get_cells $names]
    incr removed [llength $inner]
  }

  # spread the repeaters over the band's half beside the partition
  lassign [$pin getAvgXY] found pin_x pin_y
  set share [expr {($index % 270) / 270.0}]
  set half [expr {($band_high - $band_low) / 2.0}]
  if {[[$pin getInst] getName] eq "u_antenna0"} {
    set y [expr {$band_low + $half + 1.0 + $share * ($half - 2.0)}]
  } else {
    set y [expr {$band_low + 1.0 + $share * ($half - 2.0)}]
  }
  incr index

  # outputs are repeated from the partition outwards, ready inputs from the port
  set output [expr {[$pin getIoType] eq "OUTPUT"}]
  set xs [expr {$output ? $repeater_xs : [lreverse $repeater_xs]}]
  if {$output} {
    set net [$pin getNet]
  } else {
    set net [[$port_buffer findITerm Y] getNet]
  }
  foreach x $xs {
    set repeater [insert_buffer -buffer_cell $repeater_cell -net [$net getName] -location [list $x $y] \
      -buffer_name stream_repeater -net_name stream_hop]
    set repeater_name [get_full_name $repeater]
    lappend repeaters $repeater_name
    incr inserted
    set net [[[$block findInst $repeater_name] findITerm Y] getNet]
  }

  # a buffer goes in on the driver's side, so the chain's nets are read back
  foreach chain_net [stream_nets $pin] {
    lappend kept_nets $chain_net
  }
}
# the flags go into the database, so that the later stages keep them too
foreach name $repeaters {
  [$block findInst $name] setDoNotTouch 1
}
foreach chain_net $kept_nets {
  $chain_net setDoNotTouch 1
}
puts "stream repeaters: [llength $pins] nets, $removed buffers removed, $inserted $repeater_cell inserted,\
  [llength $kept_nets] nets kept"
