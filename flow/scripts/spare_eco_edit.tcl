source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set ::eco_touched [dict create]
set ::eco_unmarked_nets [dict create]
set ::eco_unmarked_insts [dict create]

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# The spare gates, their tie cells and the tie nets are do-not-touch, and the
# database refuses to cut a pin of either (ODB-0370, ODB-0372), so the marks
# are cleared here and the tie nets marked again once the patch is in.
proc eco_unmark {inst net} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::eco_unmarked_insts [$inst getName] 1
  }
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::eco_unmarked_nets [$net getName] 1
  }
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
  dict set ::eco_touched $name 1
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_find_iterm $inst_name $pin]
  set old [$iterm getNet]
  set net [eco_find_net $net_name]
  eco_unmark [$iterm getInst] $old
  eco_unmark [$iterm getInst] $net
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched $net_name 1
}

proc eco_reconnect {inst_name pin net_name} {
  eco_connect $inst_name $pin $net_name
}

source $::env(ECO_EDITS)

# marks again: the tie nets, and the tie cells and spares left on them
foreach name [dict keys $::eco_unmarked_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach name [dict keys $::eco_unmarked_insts] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    $inst setDoNotTouch 1
  }
}

# every net whose pins changed loses its wiring, to be routed again whole
set changed [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $::eco_touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changed $name
}
close $changed
puts "eco: [dict size $::eco_touched] nets to route, [dict size $::eco_unmarked_insts] spares and tie cells unmarked"

write_db $::env(ECO_OUT_ODB)
write_def [file rootname $::env(ECO_OUT_ODB)].def
write_verilog -remove_cells [find_physical_only_masters] [file rootname $::env(ECO_OUT_ODB)].v
