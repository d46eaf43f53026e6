set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [$block getCoreArea]
set band_middle [expr {([$band yMin] + [$band yMax]) / 2}]
set die_centre [expr {[[$block getDieArea] dx] / 2}]

proc new_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {driver net_name loads} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $net
}

# memory clock pins
# The tree builder would give the four memories a tree of their own, clocked
# well before the registers around them. Their clock pins come off the clock
# here and are hung on the register tree once it is built.
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        [$inst findITerm clk] disconnect
    }
}

# sinks of clk, behind any buffers that placement left on it
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
set register_pins {}
set old_buffers {}
set queue [list $port_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "redm_antenna"} {
            lappend partition_pins $iterm
        } elseif {[regexp {^BUF} $master]} {
            lappend old_buffers $inst
            lappend queue [[$inst findITerm Y] getNet]
        } else {
            lappend register_pins $iterm
        }
    }
}
foreach iterm [concat $partition_pins $register_pins] {
    $iterm disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

# trunk
# The first buffer stands in the band's south-west corner, at the end of the
# port wire up the strip west of the south-west partition. The others stand at
# equal steps along the middle of the band to its centre, where the last one is.
set master [$db findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set steps $::env(TOP_CLOCK_TRUNK_STEPS)
set west_end [expr {[$band xMin] + 2 * $dbu}]
set trunk_nets [list $port_net]
set driver_net $port_net
for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$west_end + $step * ($die_centre - $west_end) / $steps}]
    set y [expr {$step == 0 ? [$band yMin] + $dbu : $band_middle}]
    set buffer [new_buffer $block $master clock_trunk_$step $x $y]
    [$buffer findITerm A] connect $driver_net
    set driver_net [drive $buffer clock_trunk_${step}_out {}]
    lappend trunk_nets $driver_net
}
set centre_net $driver_net

# branches
# One buffer halfway to each column of partitions drives the clock pins of
# the north and the south partition there, so that all four branches have the
# same stages and the same length of wire.
set branch_nets {}
foreach side {west east} column {{0 2} {1 3}} {
    set pins [lmap index $column {[$block findInst u_antenna$index] findITerm clk}]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set x [expr {($die_centre + $pin_x) / 2}]
    set branch [new_buffer $block $master clock_branch_$side $x $band_middle]
    [$branch findITerm A] connect $centre_net
    lappend branch_nets [drive $branch clock_branch_${side}_out $pins]
}

# the top's own registers
# They hang on a tree of their own below the centre, so that the tree builder
# leaves the trunk and branches alone. The tree's root can be delayed after
# the tree is built, to bring the top's registers level with the partitions'.
set root [new_buffer $block $master clock_core_root $die_centre [expr {$band_middle + 2 * $dbu}]]
[$root findITerm A] connect $centre_net
drive $root clock_core_tap $register_pins

# non-default rule on the trunk and branches
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $trunk_nets $branch_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set trunk_cells [get_cells {clock_trunk_* clock_branch_*}]
set_dont_touch $trunk_cells
set_dont_touch [get_nets [lmap net [concat $trunk_nets $branch_nets] {$net getName}]]
puts [format "clock trunk: %d buffers to the centre, %d branch buffers, %d partition pins,\
    %d registers on clock_core_tap, %d old buffers removed" [expr {$steps + 1}] \
    [expr {[llength $trunk_cells] - $steps - 1}] [llength $partition_pins] [llength $register_pins] \
    [llength $old_buffers]]

# tree nets
# With -clk_nets the tree builder builds only the nets it is given: the top's
# own tap and the apb and jtag clock nets. The flow reads CTS_ARGS after this
# hook, so the list is handed over there.
set tree_nets [list clock_core_tap]
foreach port {pclk tck} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(TOP_CLOCK_MAX_SKEW)]

set_wire_rc -clock -layer M5
