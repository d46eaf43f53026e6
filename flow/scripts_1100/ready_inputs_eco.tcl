# ECO of the ready inputs on the routed top (after the hold repair after
# routing). The ready inputs' budget counts from the registers' mean clock
# arrival. The top's own timing, on the partition's views, takes the mean
# over the top's registers; timing across both levels takes it over every
# register, and the partitions' data FIFO registers that capture the ready
# inputs are clocked 52 ps before that mean at the slow corner. The ready
# inputs then meet setup on the views with 40 ps to spare and miss it across
# both levels by a few ps. Two causes lie in the top's route to the
# partition pin, and this stage mends them on the routed database:
#  - East partitions: the hold buffers that the tree's repair put on the
#    route, on estimated wires, leave 20 ps of hold slack at the fast corner
#    on the extracted layout and cost 115 ps at the slow corner. Each is
#    swapped for the cell of READY_ECO_CELLS that gains the most setup slack
#    at the slow corner while the path's hold slack at the fast corner stays
#    at READY_ECO_HOLD_MARGIN ps or more.
#  - The port buffer of each east ready input is sized, within
#    READY_ECO_PORT_CELLS, in the same way.
#  - West partitions: the first repeater of a ready input's chain across the
#    band was legalized far from its planned place, beside its driver, which
#    left one hop of 100 um behind it. It is moved to the midpoint between
#    its driver and the next repeater, and legalized there. The port buffer
#    that drives that hop becomes a repeater cell (TOP_STREAM_REPEATER) too.
# The stage runs twice: READY_ECO_STEP "move" moves the repeaters, and
# "size" then swaps cells on the extraction of the moved layout, so that the
# port buffer is sized for the hop it now drives. Unchanged cells are locked,
# so only the changed cells move; the changed nets lose their wires and are
# routed again incrementally.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(ECO_IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the extraction of the database before this stage, for each corner
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

cd $::env(ECO_PROJECT)
set ::clock_tree_built 1
source constraints/redm_top_1100/func.sdc
set_propagated_clock [all_clocks]

set step $::env(READY_ECO_STEP)
if {$step ni {move size}} {
  error "ready inputs ECO: READY_ECO_STEP is \"$step\", not move or size"
}
set margin $::env(READY_ECO_HOLD_MARGIN)
set candidates $::env(READY_ECO_CELLS)
set port_candidates $::env(READY_ECO_PORT_CELLS)

proc path_slack {port side corner} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "ready inputs ECO: no $side path from $port at the $corner corner"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# the cells between a port and the partition pin it reaches, port side first
proc ready_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {$next ne ""} {
          error "ready inputs ECO: $port fans out before its partition pin"
        }
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "ready inputs ECO: $port reaches no input"
    }
    set inst [$next getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return [list $chain $inst]
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  error "ready inputs ECO: $port has no partition pin within 20 cells"
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(pilot|data)_ready\[\d+\]$} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
if {[llength $ports] != 8} {
  error "ready inputs ECO: [llength $ports] ready inputs found, expected 8"
}
set ports [lsort -dictionary $ports]

set before {}
foreach port $ports {
  dict set before $port [list [path_slack $port max slow] [path_slack $port min fast]]
}

remove_fillers
global_route -start_incremental

set swapped {}
set moved {}
foreach port $ports {
  lassign [ready_chain $block $port] chain partition
  set hold_cells {}
  set first_repeater ""
  foreach inst $chain {
    if {[string match hold* [$inst getName]]} {
      lappend hold_cells $inst
    }
    if {$first_repeater eq "" && [string match stream_repeater* [$inst getName]]} {
      set first_repeater $inst
    }
  }

  # the port buffer and the hold buffers: the single swap that gains the
  # most setup slack while the hold margin stands is made, until none gains
  set port_buffer ""
  foreach inst $chain {
    if {[lsearch -exact $hold_cells $inst] < 0 && ![string match stream_repeater* [$inst getName]]} {
      set port_buffer $inst
      break
    }
  }
  if {$port_buffer eq ""} {
    error "ready inputs ECO: $port has no port buffer in its chain"
  }
  set choices {}
  if {$step eq "size" && $first_repeater eq ""} {
    lappend choices $port_buffer $port_candidates
    foreach inst $hold_cells {
      lappend choices $inst $candidates
    }
  }
  while {1} {
    set base [path_slack $port max slow]
    set best ""
    set best_setup [expr {$base + 0.05}]
    foreach {inst cells} $choices {
      set name [$inst getName]
      set original [[$inst getMaster] getName]
      foreach cell $cells {
        if {$cell eq $original} {
          continue
        }
        replace_cell [get_cells $name] $cell
        set setup [path_slack $port max slow]
        set hold [path_slack $port min fast]
        if {$hold >= $margin && $setup > $best_setup} {
          set best [list $name $original $cell]
          set best_setup $setup
        }
      }
      replace_cell [get_cells $name] $original
    }
    if {$best eq ""} {
      break
    }
    lassign $best name original cell
    replace_cell [get_cells $name] $cell
    if {$name ni $swapped} {
      lappend swapped $name
    }
    puts [format "ready inputs ECO: %s %s %s -> %s, setup %.1f ps, hold %.1f ps" $port $name $original $cell \
      [path_slack $port max slow] [path_slack $port min fast]]
  }

  # the first repeater across the band, to the midpoint of its hop pair
  if {$step eq "move" && $first_repeater ne ""} {
    set index [lsearch $chain $first_repeater]
    set driver [lindex $chain [expr {$index - 1}]]
    set next [lindex $chain [expr {$index + 1}]]
    if {$index < 1 || $next eq ""} {
      error "ready inputs ECO: $port's first repeater has no driver or no next repeater"
    }
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    lassign [[$next findITerm A] getAvgXY] found next_x next_y
    lassign [[$first_repeater findITerm A] getAvgXY] found x y
    set mid_x [expr {($driver_x + $next_x) / 2}]
    set mid_y [expr {($driver_y + $next_y) / 2}]
    set off [expr {abs($x - $mid_x) / double($dbu)}]
    if {$off > $::env(READY_ECO_REPEATER_SLACK_UM)} {
      lassign [$first_repeater getLocation] lx ly
      $first_repeater setLocation [expr {$lx + $mid_x - $x}] [expr {$ly + $mid_y - $y}]
      $first_repeater setPlacementStatus PLACED
      lappend moved [$first_repeater getName]
      set repeater_cell $::env(TOP_STREAM_REPEATER)
      if {[[$port_buffer getMaster] getName] ne $repeater_cell} {
        puts "ready inputs ECO: $port [$port_buffer getName] [[$port_buffer getMaster] getName] -> $repeater_cell"
        replace_cell [get_cells [$port_buffer getName]] $repeater_cell
        lappend swapped [$port_buffer getName]
      }
      puts [format "ready inputs ECO: %s %s moved %.1f um towards the midpoint of its hops" $port \
        [$first_repeater getName] $off]
    }
  }
}

# legalize the changed cells only
set changed [concat $swapped $moved]
set state {}
foreach inst [$block getInsts] {
  dict set state [$inst getName] [$inst getPlacementStatus]
  if {[$inst getName] ni $changed && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $state $name] && $name ni $moved} {
    $inst setPlacementStatus [dict get $state $name]
  }
}
foreach name $moved {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

# the changed cells' nets are routed again
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/ready_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT_ODB)
set report [open $::env(ECO_OUT_ODB).eco.txt w]
foreach port $ports {
  lassign [dict get $before $port] setup hold
  puts $report [format "%s setup_slow_before_ps %.2f hold_fast_before_ps %.2f" $port $setup $hold]
}
puts $report "step $step swapped [llength $swapped] moved [llength $moved] nets_rerouted [llength $nets]"
close $report
puts "ready inputs ECO, $step: [llength $swapped] cells swapped, [llength $moved] repeaters moved, [llength $nets] nets routed again"
