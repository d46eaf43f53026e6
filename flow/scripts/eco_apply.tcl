source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_added {}
set ::eco_removed {}
set ::eco_touched [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# edit commands of the generated patch
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::eco_added $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

# A new register becomes a scan flop of its module's clock leaf, put on the
# chain just ahead of a register of the same module.
proc eco_register {name master_name register} {
  set module [join [lrange [split $register .] 0 end-1] .]
  set reference ""
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[string match "${module}.*" $inst_name] && [string match SDFH* [[$inst getMaster] getName]]
        && [lsearch -exact $::eco_added $inst_name] < 0} {
      if {$reference eq "" || [string compare $inst_name [$reference getName]] < 0} {
        set reference $inst
      }
    }
  }
  if {$reference eq ""} {
    error "eco: no scan flop in $module for $name"
  }
  eco_cell $name $master_name
  set inst [eco_find_inst $name]
  foreach pin {CLK SE} {
    set net [[eco_find_iterm $reference $pin] getNet]
    [eco_find_iterm $inst $pin] connect $net
    eco_touch $net
  }
  lappend ::eco_chain [list $name [$reference getName]]
  puts "eco: $name on the clock and chain of [$reference getName]"
}

proc eco_remove {inst_name} {
  set inst [eco_find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  lappend ::eco_removed $inst_name
}

# the patch, with the design held for incremental global routing
set ::eco_chain {}
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# new scan flops are stitched once their outputs are wired
foreach item $::eco_chain {
  lassign $item name reference_name
  set inst [eco_find_inst $name]
  set reference [eco_find_inst $reference_name]
  set scan_in [eco_find_iterm $reference SI]
  set previous [$scan_in getNet]
  [eco_find_iterm $inst SI] connect $previous
  eco_touch $previous
  $scan_in disconnect
  set output [[eco_find_iterm $inst QN] getNet]
  $scan_in connect $output
  eco_touch $output
}

# nets left without pins
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::eco_touched $name
  }
}

# New cells start at the centre of what they connect to, and the others
# are locked while the placer legalizes them in free sites.
set placed_status [dict create]
foreach inst [$block getInsts] {
  dict set placed_status [$inst getName] [$inst getPlacementStatus]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $::eco_added {
    set inst [eco_find_inst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other_inst getName] eq $name} {
          continue
        }
        if {$pass == 0 && [lsearch -exact $::eco_added [$other_inst getName]] >= 0} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $::eco_added {
  if {[[eco_find_inst $name] getPlacementStatus] ne "PLACED"} {
    error "eco: no place found for $name"
  }
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_added [$inst getName]] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_status $name] && [lsearch -exact $::eco_added $name] < 0} {
    $inst setPlacementStatus [dict get $placed_status $name]
  }
}
check_placement -verbose
global_connect

# wires of every net whose pins changed are routed again
set rerouted 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: cells added [llength $::eco_added], removed [llength $::eco_removed], nets rerouted $rerouted"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT_ODB)
write_def [file rootname $::env(ECO_OUT_ODB)].def
set report [open $::env(ECO_OUT_ODB).eco.txt w]
puts $report "cells_added [llength $::eco_added]"
puts $report "cells_removed [llength $::eco_removed]"
puts $report "nets_rerouted $rerouted"
puts $report "added [join $::eco_added { }]"
puts $report "removed [join $::eco_removed { }]"
close $report
