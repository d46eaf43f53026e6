# Spare cells of the top, after global placement and ahead of the port
# buffers, the scan chains and the clock tree (release 1.2).
#
# The clusters' points come from scripts/spare_plan.py: two lattices of the
# plan's distance (the rule less an allowance for legalization and the
# cluster's own size), the second half a pitch along the first, over the
# band's rows, kept where they reach a register of the top's own logic, with
# points of their own for any register that a lattice misses. Strip clusters
# stand at the heights that the settings name, away from the partitions' FFT
# and stream pins. Each cluster gets the kit of its kind, with its own tie
# cells:
# - gates: every input on one of the cluster's tie-low nets (a tie cell for
#   every SPARE_TIE_FANOUT inputs), output left open, and held from the
#   optimizer (instance, tie cell and tie net do-not-touch);
# - flops (band, and two on pclk among the APB registers): plain scan flops,
#   D on a tie-low cell of its own, CLK on the core clock or pclk and SE on
#   the scan enable, SI on their own QN until the chains are stitched in
#   placement order. They are not held, so the stitcher and the tree builder
#   take them as any other register.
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
    } else {
        error "spare cells: cannot read cluster line '$line'"
    }
    set prefix spare_$name
    set insts {}
    set loads {}
    set gates {}
    foreach {master short count} $items {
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
    for {set i 0} {$i < $flops} {incr i} {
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

# Spare flops on the APB clock among the registers that pclk clocks straight
# from its port, which are the APB bridge's: the registers are sorted along
# the band and cut into as many groups as there are flops, and each flop
# stands at the middle of its group. The gates of the band's clusters around
# them serve their logic.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_points {}
foreach iterm [$pclk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set box [$inst getBBox]
        lappend pclk_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set pclk_flops $::env(SPARE_PCLK_FLOPS)
if {[llength $pclk_points] < $pclk_flops} {
    error "spare cells: [llength $pclk_points] registers on pclk, too few to place $pclk_flops spare flops by"
}
set pclk_points [lsort -integer -index 0 $pclk_points]
set group_size [expr {double([llength $pclk_points]) / $pclk_flops}]
for {set i 0} {$i < $pclk_flops} {incr i} {
    set group [lrange $pclk_points [expr {round($i * $group_size)}] [expr {round(($i + 1) * $group_size) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set insts [spare_flop $block spare_p0 $i $flop_master $pclk_net $enable_net $tie_low]
    lay_out $insts [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $row_height
    incr created [llength $insts]
    incr flop_count
}
incr cluster_count
global_connect
puts "spare cells: $created created in $cluster_count clusters, $gate_count gates and $flop_count flops,\
    for $registers registers"

source [file join [file dirname [info script]] top_port_buffers.tcl]
