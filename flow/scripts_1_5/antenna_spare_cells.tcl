# Spare cells of the 1.5 partition, after global placement and ahead of the
# scan chains and the clock tree (specification, section Spare cells of the
# partition). The settings come from the environment, so that another base of
# the partition (the 1.1 GHz grade's) can take the same script with its own:
#   SPARE_PLAN_SCRIPT   the plan (scripts/partition_spare_plan.py)
#   SPARE_PLAN_DISTANCE the plan's distance, um
#   SPARE_PREFIX        the clusters' name, before their number
#   SPARE_KIT           a cluster's gates, cell:short:count each
#   SPARE_FLOP          the spare flop's cell, SPARE_FLOPS_PER_CLUSTER of them
#   SPARE_TIE_LOW, SPARE_TIE_HIGH, SPARE_TIE_FANOUT
#   SPARE_PIN_FIELD_DEPTH, SPARE_PIN_FIELD_SIDE
#                       the pin fields' keep-out, um into the core from each
#                       pin and along its edge beyond it
#
# The clusters' points come from the plan: two lattices of diamonds of the
# plan's distance over the core, every point moved onto a row outside the
# macros and the pin fields, kept where it reaches a register, and points of
# their own for any register that a lattice misses. Each cluster gets the kit:
# - gates: every input on one of the cluster's tie-low nets (a tie cell for
#   every SPARE_TIE_FANOUT inputs), output left open, and held from the
#   optimizer (instance, tie cell and tie net do-not-touch);
# - flops: plain scan flops, D on a tie-low cell of their own, CLK on the core
#   clock and SE on the scan enable, SI on their own QN until the chains are
#   stitched in placement order. They are not held, so the stitcher and the
#   tree builder take them as any other register.
# Every spare instance and net begins with spare_, then the cluster and a
# name of the form cell_N; the flops' QN nets become chain nets and begin
# with scan_from_.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no cell $name in the library"
    }
    return $master
}


# Cells of a cluster go in adjacent rows around its point, each row up to
# 4.5 um wide and the cells side by side, so that the cluster stays within
# about 2.5 um of its point; detailed placement legalizes them.
proc lay_out {insts cx cy row_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {round(4.5 * $dbu)}]
    set rows {}
    set row {}
    set width 0
    foreach inst $insts {
        set w [[$inst getMaster] getWidth]
        if {$width + $w > $limit && $row ne {}} {
            lappend rows [list $width $row]
            set row {}
            set width 0
        }
        lappend row $inst
        incr width $w
    }
    if {$row ne {}} {
        lappend rows [list $width $row]
    }
    set count [llength $rows]
    for {set r 0} {$r < $count} {incr r} {
        lassign [lindex $rows $r] width row
        set x [expr {$cx - $width / 2}]
        set y [expr {$cy + round(($r - ($count - 1) / 2.0) * $row_height)}]
        foreach inst $row {
            set master [$inst getMaster]
            $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
        }
    }
}

# a spare flop: D on a tie-low cell of its own, clock and scan enable joined,
# SI on its own QN until the chains are stitched; the QN net becomes a chain
# net then, so it does not carry the spare prefix
proc spare_flop {block prefix index master clock_net enable_net tie_low} {
    set inst [odb::dbInst_create $block $master ${prefix}_flop_$index]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    set qn [odb::dbNet_create $block scan_from_${prefix}_flop_$index]
    [$inst findITerm QN] connect $qn
    [$inst findITerm SI] connect $qn
    set tie [odb::dbInst_create $block $tie_low ${prefix}_tieflop_$index]
    set net [odb::dbNet_create $block ${prefix}_flopd_$index]
    [$tie findITerm L] connect $net
    [$inst findITerm D] connect $net
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    return [list $inst $tie]
}


# registers, rows and pin fields, for the plan
set work $::env(OBJECTS_DIR)/spare
file mkdir $work
set handle [open $work/registers.txt w]
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set box [$inst getBBox]
    puts $handle [format "%s %.3f %.3f" [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr registers
}
close $handle
set handle [open $work/rows.txt w]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $handle [format "%s %.3f %.3f %.3f %.3f" [$row getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
}
close $handle

# A pin field's keep-out runs SPARE_PIN_FIELD_DEPTH into the core from each
# signal pin, and SPARE_PIN_FIELD_SIDE along its edge on either side of it.
set die [$block getDieArea]
set depth [expr {round($::env(SPARE_PIN_FIELD_DEPTH) * $dbu)}]
set side [expr {round($::env(SPARE_PIN_FIELD_SIDE) * $dbu)}]
set handle [open $work/keep_outs.txt w]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        set area [list [expr {[$box xMin] - $side}] [$box yMin] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $depth}]]
    } elseif {[$box yMax] == [$die yMax]} {
        set area [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $depth}] [expr {[$box xMax] + $side}] [$box yMax]]
    } elseif {[$box xMin] == [$die xMin]} {
        set area [list [$box xMin] [expr {[$box yMin] - $side}] [expr {[$box xMax] + $depth}] [expr {[$box yMax] + $side}]]
    } elseif {[$box xMax] == [$die xMax]} {
        set area [list [expr {[$box xMin] - $depth}] [expr {[$box yMin] - $side}] [$box xMax] [expr {[$box yMax] + $side}]]
    } else {
        error "spare cells: pin [$bterm getName] is on no edge of the die"
    }
    puts $handle [join [lmap value $area {format %.3f [um $value]}]]
    incr pins
}
close $handle

set core [$block getCoreArea]
puts [exec python3 $::env(SPARE_PLAN_SCRIPT) --registers $work/registers.txt --rows $work/rows.txt \
    --keep-outs $work/keep_outs.txt --core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
    --distance $::env(SPARE_PLAN_DISTANCE) --prefix $::env(SPARE_PREFIX) --out $work/clusters.txt]

# kit: cell:short:count
set kit {}
foreach item $::env(SPARE_KIT) {
    lassign [split $item :] cell short count
    if {$count eq "" || ![string is integer $count]} {
        error "spare cells: cannot read kit item '$item'"
    }
    lappend kit [spare_master $cell] $short $count
}
set flop_master [spare_master $::env(SPARE_FLOP)]
set flops_per_cluster $::env(SPARE_FLOPS_PER_CLUSTER)
set tie_low [spare_master $::env(SPARE_TIE_LOW)]
set tie_high [spare_master $::env(SPARE_TIE_HIGH)]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# core clock and scan enable, as the scan flops have them
set clock_net [[$block findBTerm clk] getNet]
set enable_net "NULL"
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set enable_net [[$inst findITerm SE] getNet]
        break
    }
}
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spare cells: no core clock or scan enable net to join"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set created 0
set gate_count 0
set flop_count 0
set cluster_count 0
set handle [open $work/clusters.txt]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 4} {
        error "spare cells: cannot read cluster line '$line'"
    }
    lassign $line name x y lattice
    incr cluster_count
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set prefix spare_$name
    set insts {}
    set loads {}
    set gates {}
    foreach {master short count} $kit {
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${prefix}_${short}_$i]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            lappend insts $inst
            lappend gates $inst
            incr gate_count
        }
    }
    for {set i 0} {$i < $flops_per_cluster} {incr i} {
        lappend insts {*}[spare_flop $block $prefix $i $flop_master $clock_net $enable_net $tie_low]
        incr flop_count
    }
    # tie cells: one tie-low for every tie_fanout gate inputs, and one
    # tie-high left open for a fix that needs a constant one
    set ties [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
    for {set t 0} {$t < $ties} {incr t} {
        set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo_$t]
        set net [odb::dbNet_create $block ${prefix}_lo_$t]
        [$tie findITerm L] connect $net
        foreach load [lrange $loads [expr {$t * $tie_fanout}] [expr {($t + 1) * $tie_fanout - 1}]] {
            $load connect $net
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        lappend insts $tie
    }
    set tie [odb::dbInst_create $block $tie_high ${prefix}_tiehi_0]
    $tie setDoNotTouch 1
    lappend insts $tie
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    lay_out $insts $cx $cy $row_height
    incr created [llength $insts]
}
close $handle
if {$cluster_count == 0} {
    error "spare cells: the plan has no cluster"
}
global_connect
puts "spare cells: $created created in $cluster_count clusters, $gate_count gates and $flop_count flops,\
    for $registers registers, $pins pin fields kept out"
