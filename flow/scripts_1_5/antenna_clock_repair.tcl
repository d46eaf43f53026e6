# The 1.0 partition's clock repair for the 1.5 partition, with the macro
# clock buffers set two rows lower.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# A net is on the register tree when only buffers lie between it and the clock
# port, with no clock gate or inverter on the way.
proc register_tree {net port} {
    while {[lsearch -exact [$net getBTerms] $port] < 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

# macro clock pins onto the register tree
# A macro's clock pin loads as much as fifty registers, so it gets a buffer of
# its own beside the pin. The buffer hangs on the net above the leaf of the
# nearest register, which puts the macro one buffer below that net like the
# registers around it.
set leaves {}
set register_pins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {![dict exists $leaves $net]} {
        dict set leaves $net [register_tree $net $clock_port]
    }
    if {[dict get $leaves $net]} {
        lappend register_pins $clock_pin
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_pin [$inst findITerm clk]
    lassign [$macro_pin getAvgXY] found x y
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
    set trunk [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    # Two rows lower than the 1.0 script sets it: legalized into the core's top
    # row beside the macro pairs, the buffer sits in the grid's weakest corner
    # and took 0.61% of drop in all-macro MBIST (run record Partition base 1.5).
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - 3 * [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    set net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm Y] connect $net
    $macro_pin connect $net
    puts [format "macro clock: %s below %s, beside %s" [$inst getName] [$trunk getName] [[$nearest getInst] getName]]
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(ANTENNA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
