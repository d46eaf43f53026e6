# The west partitions' streams cross the band to the east edge, about 250 um,
# which on the lower layers took up to 207 ps of the 379 ps that the grade
# leaves their route and the partition. Every net of those chains, from the
# partition pin through the port buffers and repeaters to the port, is kept
# on M6 and M7, whose wire has about half the RC of M4 and M5.
proc stream_chain_nets {block instance} {
  set nets {}
  set queue {}
  foreach iterm [[$block findInst $instance] getITerms] {
    if {[regexp {^(pilot|data)_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  array set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    lappend nets $name
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other ne $iterm && [$other isSignal] && $other_net ne "NULL"} {
          lappend queue $other_net
        }
      }
    }
  }
  return $nets
}

set stream_block [ord::get_db_block]
set stream_nets {}
foreach instance {u_antenna0 u_antenna2} {
  set stream_nets [concat $stream_nets [stream_chain_nets $stream_block $instance]]
}
set_net_routing -layers $::env(TOP_STREAM_LAYERS) [get_nets $stream_nets]
puts "stream layers: [llength $stream_nets] nets of the west partitions' streams on $::env(TOP_STREAM_LAYERS)"
