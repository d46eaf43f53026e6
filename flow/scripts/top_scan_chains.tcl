set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partition_chains 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_cell {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# clock port behind a clock pin, through buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# scan flops with their clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        error "scan flop [$inst getName] is clocked from '$clock', not clk or pclk"
    }
    lassign [center $inst] x y
    lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]

set antennas {}
foreach index {0 1 2 3} {
    lappend antennas [$block findInst u_antenna$index]
}
set chain_count [expr {[llength $antennas] * $partition_chains}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

proc total {lengths indices} {
    set sum 0
    foreach index $indices {
        incr sum [lindex $lengths $index]
    }
    return $sum
}

# segments by place
# Segment i ends at scan_in[i mod 8] of partition i/8. The west half of the
# band feeds partitions 0 (north) and 2 (south), the east half 1 and 3. Each
# half is cut into eight strips from west to east, one for each partition
# chain, whose pins also run west to east, and each strip into a north and a
# south segment.
set west_chains {}
set east_chains {}
for {set strip 0} {$strip < $partition_chains} {incr strip} {
    lappend west_chains [list $strip [expr {2 * $partition_chains + $strip}]]
    lappend east_chains [list [expr {$partition_chains + $strip}] [expr {3 * $partition_chains + $strip}]]
}
set by_x [lsort -integer -index 1 $flops]
set west_count [total $lengths [concat {*}$west_chains]]
set segments [dict create]
foreach half [list [lrange $by_x 0 $west_count-1] [lrange $by_x $west_count end]] \
    pairs [list $west_chains $east_chains] {
    set first 0
    foreach pair $pairs {
        lassign $pair north south
        set count [total $lengths $pair]
        set strip [lsort -integer -index 2 -decreasing [lrange $half $first [expr {$first + $count - 1}]]]
        incr first $count
        set north_count [lindex $lengths $north]
        dict set segments $north [list [lrange $strip 0 $north_count-1] north]
        dict set segments $south [list [lrange $strip $north_count end] south]
    }
}

# order within a segment
# APB flops stand between two runs of core flops, so that the scan input and
# the lockup latch into the partition stay on clk. Each clock's
# flops run in bands of four rows from the middle of the band toward the
# partition, turning at the end of every band, and the chain leaves the last
# band next to the partition's scan input.
proc serpentine {flops side band} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "south"} {
        set keys [lreverse $keys]
    }
    set order {}
    set turn 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {$turn} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set turn [expr {!$turn}]
    }
    return $order
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $segments $chain] members side
    set apb {}
    set core {}
    foreach flop $members {
        if {[lindex $flop 3] eq "pclk"} {
            lappend apb $flop
        } else {
            lappend core $flop
        }
    }
    set core [serpentine $core $side [expr {4 * $row_height}]]
    set half [expr {[llength $core] / 2}]
    set order [concat [lrange $core 0 $half-1] [serpentine $apb $side [expr {4 * $row_height}]] \
        [lrange $core $half end]]

    # the port's net now feeds the segment instead of the partition
    set antenna [lindex $antennas [expr {$chain / $partition_chains}]]
    set partition_input [$antenna findITerm "scan_in\[[expr {$chain % $partition_chains}]\]"]
    set previous [$partition_input getNet]
    $partition_input disconnect

    # stitch
    # SI of every later flop takes the QN of the one before it. A lockup latch
    # stands where the clock changes, clocked by the flop that launches into it.
    set previous_flop ""
    set changes 0
    foreach flop $order {
        set inst [lindex $flop 0]
        if {$previous_flop ne "" && [lindex $previous_flop 3] ne [lindex $flop 3]} {
            incr changes
            lassign [center [lindex $previous_flop 0]] x y
            set latch [new_cell $block $latch_master scan_lockup_${chain}_change_$changes $x $y]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${chain}_change_${changes}_out]
            [$latch findITerm Q] connect $previous
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_flop $flop
    }

    # lockup latch at the partition boundary, beside the partition's scan input
    lassign [$partition_input getAvgXY] found x y
    set latch [new_cell $block $latch_master scan_lockup_$chain $x $y]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_${chain}_out]
    [$latch findITerm Q] connect $net
    $partition_input connect $net
    incr lockups

    puts [format "scan segment %d: %d flops (%d on pclk), to %s scan_in\[%d\]" $chain [llength $order] \
        [llength $apb] [$antenna getName] [expr {$chain % $partition_chains}]]
}
puts "scan segments: $chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]\
    flops, $flop_count flops, $lockups lockup latches"

# scan enable tree
# Every SE pin behind the port buffer moves to a tree of its own: leaves of at
# most 40 pins by recursive halving of their places, branches over about eight
# leaves each and a root buffer. Each partition's scan_en pin gets a leaf of
# its own beside the pin, since it drives the partition's whole enable tree.
set port_net [[$block findBTerm scan_en] getNet]
set enable_net $port_net
foreach iterm [$port_net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set old_cells {}
set enable_pins {}
set partition_pins {}
set queue [list $enable_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend old_cells $inst
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {$master eq "redm_antenna"} {
            lappend partition_pins $iterm
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lassign [$iterm getAvgXY] found x y
            lappend enable_pins [list $iterm $x $y]
        }
    }
}

proc halve {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set middle [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 $middle-1] $limit] [halve [lrange $sorted $middle end] $limit]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set root_master [$db findMaster BUFx12_ASAP7_75t_L]

set leaf_places {}
foreach pins [halve $enable_pins 40] {
    set index [llength $leaf_places]
    lassign [centroid $pins] x y
    set buffer [new_cell $block $leaf_master scan_enable_leaf_$index $x $y]
    set net [odb::dbNet_create $block scan_enable_leaf_${index}_out]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend leaf_places [list $buffer $x $y]
}

set leaf_places [lsort -integer -index 1 $leaf_places]
set branch_size [expr {([llength $leaf_places] + 7) / 8}]
set branch_places {}
for {set first 0} {$first < [llength $leaf_places]} {incr first $branch_size} {
    set group [lrange $leaf_places $first [expr {$first + $branch_size - 1}]]
    set index [llength $branch_places]
    lassign [centroid $group] x y
    set buffer [new_cell $block $branch_master scan_enable_branch_$index $x $y]
    set net [odb::dbNet_create $block scan_enable_branch_${index}_out]
    [$buffer findITerm Y] connect $net
    foreach leaf $group {
        [[lindex $leaf 0] findITerm A] connect $net
    }
    lappend branch_places [list $buffer $x $y]
}

lassign [centroid $branch_places] x y
set root [new_cell $block $root_master scan_enable_root $x $y]
[$root findITerm A] connect $enable_net
set root_net [odb::dbNet_create $block scan_enable_root_out]
[$root findITerm Y] connect $root_net
foreach branch $branch_places {
    [[lindex $branch 0] findITerm A] connect $root_net
}

foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    set buffer [new_cell $block $leaf_master scan_enable_${name} $x $y]
    set net [odb::dbNet_create $block scan_enable_${name}_out]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
}

# the old tree's cells that now drive nothing
set removed 0
set again 1
while {$again} {
    set again 0
    set kept {}
    foreach inst $old_cells {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        } else {
            lappend kept $inst
        }
    }
    set old_cells $kept
}
puts "scan enable: [llength $enable_pins] SE pins on [llength $leaf_places] leaves and\
    [llength $branch_places] branches, [llength $partition_pins] partition pins, $removed old cells removed"
