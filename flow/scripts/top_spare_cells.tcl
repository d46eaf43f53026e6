# Spare cells of the top, after global placement and ahead of the port
# buffers, the scan chains and the clock tree (release 1.2).
#
# The clusters' points come from scripts/spare_plan.py: a lattice of the
# distance rule (less an allowance for legalization) over the band's rows,
# kept where it reaches a register of the top's own logic, with a point of
# its own for any register that the lattice misses. Strip clusters stand at the heights that the settings name,
# away from the partitions' FFT and stream pins. Each cluster gets the kit of
# its kind, with its own tie cells:
# - gates: every input on the cluster's tie-low net, output left open, and
#   held from the optimizer (instance and tie net do-not-touch);
# - flops (band only): plain scan flops, D on the tie-low net, CLK on the core
#   clock and SE on the scan enable, SI on their own QN until the chains are
#   stitched in placement order. They are not held, so the stitcher and the
#   tree builder take them as any other register.
# Every instance and net begins with spare_.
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

# the band between the partitions
set band_low [[[$block findInst u_antenna2] getBBox] yMax]
set band_high [[[$block findInst u_antenna0] getBBox] yMin]

# registers of the top and the rows, for the plan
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

set strip_points {}
foreach point $::env(SPARE_STRIP_POINTS) {
    lappend strip_points $point
}
puts [exec python3 $::env(SPARE_PLAN_SCRIPT) plan --registers $work/registers.txt --rows $work/rows.txt \
    --band [um $band_low] [um $band_high] --distance $::env(SPARE_PLAN_DISTANCE) \
    --centre-x [um [expr {[[$block getDieArea] dx] / 2}]] --strip {*}$strip_points \
    --out $work/clusters.txt]

# kits: cell:short:count
proc kit {setting} {
    set items {}
    foreach item $setting {
        lassign [split $item :] cell short count
        if {$count eq "" || ![string is integer $count]} {
            error "spare cells: cannot read kit item '$item'"
        }
        lappend items [spare_master $cell] $short $count
    }
    return $items
}
set band_kit [kit $::env(SPARE_BAND_KIT)]
set strip_kit [kit $::env(SPARE_STRIP_KIT)]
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

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set created 0
set gate_count 0
set flop_count 0
set cluster_count 0
set handle [open $work/clusters.txt]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name first second kind
    incr cluster_count
    if {$kind eq "band"} {
        set cx [expr {round($first * $dbu)}]
        set cy [expr {round($second * $dbu)}]
        set items $band_kit
        set flops $flops_per_cluster
        set columns 4
    } elseif {$kind eq "strip"} {
        # the strip's middle, at the named height
        if {$first eq "west"} {
            set cx [expr {[$core xMin] + round(2.7 * $dbu)}]
        } else {
            set cx [expr {[$core xMax] - round(2.7 * $dbu)}]
        }
        set cy [expr {round($second * $dbu)}]
        set items $strip_kit
        set flops 0
        set columns 1
    } else {
        error "spare cells: cannot read cluster line '$line'"
    }
    set prefix spare_$name

    # cells in a small block around the point: columns 1.5 um apart, two
    # rows apart; detailed placement legalizes them
    set slot 0
    set members {}
    foreach {master short count} $items {
        for {set i 0} {$i < $count} {incr i} {
            lappend members $master ${short}$i gate
        }
    }
    for {set i 0} {$i < $flops} {incr i} {
        lappend members $flop_master flop$i flop
    }
    set loads {}
    foreach {master short role} $members {
        set inst [odb::dbInst_create $block $master ${prefix}_$short]
        set column [expr {$slot % $columns}]
        set row [expr {$slot / $columns}]
        set x [expr {$cx + round(($column - ($columns - 1) / 2.0) * 1.5 * $dbu)}]
        set y [expr {$cy + (2 * $row - ([llength $members] / 3 / $columns)) * $row_height}]
        place_at $inst $x $y
        incr slot
        incr created
        if {$role eq "gate"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            incr gate_count
        } else {
            lappend loads [$inst findITerm D]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $enable_net
            set qn [odb::dbNet_create $block ${prefix}_${short}_qn]
            [$inst findITerm QN] connect $qn
            [$inst findITerm SI] connect $qn
            incr flop_count
        }
        lappend cells($name) $inst $role
    }

    # tie cells: one tie-low for every tie_fanout inputs, and one tie-high left
    # open for a fix that needs a constant one
    set ties [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
    for {set t 0} {$t < $ties} {incr t} {
        set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo$t]
        place_at $tie [expr {$cx + round((-2 + $t) * 1.5 * $dbu)}] [expr {$cy - 4 * $row_height}]
        set net [odb::dbNet_create $block ${prefix}_lo$t]
        [$tie findITerm L] connect $net
        foreach load [lrange $loads [expr {$t * $tie_fanout}] [expr {($t + 1) * $tie_fanout - 1}]] {
            $load connect $net
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr created
    }
    set tie [odb::dbInst_create $block $tie_high ${prefix}_tiehi0]
    place_at $tie [expr {$cx + round(1.5 * $dbu)}] [expr {$cy - 4 * $row_height}]
    $tie setDoNotTouch 1
    incr created

    foreach {inst role} $cells($name) {
        if {$role eq "gate"} {
            $inst setDoNotTouch 1
        }
    }
}
close $handle
global_connect
puts "spare cells: $created created in $cluster_count clusters, $gate_count gates and $flop_count flops,\
    for $registers registers"

source [file join [file dirname [info script]] top_port_buffers.tcl]
