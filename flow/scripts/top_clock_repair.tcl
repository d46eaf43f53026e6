set block [ord::get_db_block]
set db [ord::get_db]

# memory clock pins onto the register tree
# Each memory gets a buffer of its own beside its clock pin, hung on the net
# above the leaf buffer of the nearest register, one buffer below that net
# like the registers around it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set register_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {[clock_port $clock_pin] eq "clk"} {
            lappend register_pins $clock_pin
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set memory_pin [$inst findITerm clk]
    lassign [$memory_pin getAvgXY] found x y
    set best ""
    foreach pin $register_pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $pin
        }
    }
    set leaf_buffer [[[$nearest getNet] getFirstOutput] getInst]
    set upper_net [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upper_net
    set net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm Y] connect $net
    $memory_pin connect $net
    puts [format "memory clock: %s below %s, beside %s" [$inst getName] [$upper_net getName] \
        [[$nearest getInst] getName]]
}

# clock arrivals at the slow corner, in ps
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc top_registers {} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
        if {[get_property [$pin instance] ref_name] ni {redm_antenna fakeram7_128x64 fakeram7_256x32}} {
            lappend pins $pin
        }
    }
    return $pins
}

# top registers just ahead of the partitions'
# The partitions' registers sit their own mean insertion behind their clock
# pins, as measured on the partition's database. The top's tree root is
# delayed by buffers after the tap until its registers' mean arrival comes
# within half a buffer of that, less TOP_CLOCK_LEAD.
set handle [open $::env(TOP_PARTITION_CLOCK_FILE)]
lassign [split [string trim [read $handle]]] partition_insertion
close $handle

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_pins [get_pins u_antenna*/clk]
set target [expr {[mean_arrival $partition_pins] + $partition_insertion - $::env(TOP_CLOCK_LEAD)}]
set registers [top_registers]
set arrival [mean_arrival $registers]
set root_location [[$block findInst clock_core_root] getLocation]
set delay_master [$db findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set stages 0
while {$stages < 40 && $arrival < $target} {
    set buffer [insert_buffer -buffer_cell [$delay_master getName] -net clock_core_tap \
        -location [lmap value $root_location {expr {$value / double([$block getDbUnitsPerMicron])}}] \
        -buffer_name clock_core_delay -net_name clock_core_delayed]
    estimate_parasitics -placement
    set new_arrival [mean_arrival $registers]
    if {$new_arrival - $target > $target - $arrival} {
        remove_buffers $buffer
        estimate_parasitics -placement
        break
    }
    set arrival $new_arrival
    incr stages
}
if {$stages} {
    set_dont_touch [get_cells clock_core_delay*]
}
puts [format "clock balance: partition pins %.1f ps, their registers %.1f ps, top registers %.1f ps\
    after %d delay buffers" [mean_arrival $partition_pins] [expr {$target + $::env(TOP_CLOCK_LEAD)}] \
    $arrival $stages]

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

repair_timing_helper -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
