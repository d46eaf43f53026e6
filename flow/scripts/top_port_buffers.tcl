set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every signal port keeps a buffer of its own
# Timing-driven placement and the later repairs take a port buffer out where it
# does not pay, so the missing ones are put back and all are kept from here on.
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk tck}} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer \
            -net_name port_buffered
        incr added
    }
}
set_opt_config -keep_port_buffers 1
puts "port buffers: $added added"

# side-edge port buffers beside their ports
# Global placement spreads the buffers of the band's 540 far-partition ports up
# to 40 um into the band. Each buffer on the east and west edges is moved to the
# row at its port's height at the core's edge, and detailed placement then
# legalizes them into the strip.
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set west 1
    } elseif {[$box xMax] == [$die xMax]} {
        set west 0
    } else {
        continue
    }
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {($port_y - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        set master [$buffer getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            continue
        }
        if {$west} {
            set x [$core xMin]
        } else {
            set x [expr {[$core xMax] - [$master getWidth]}]
        }
        $buffer setLocation $x $row_y
        $buffer setPlacementStatus PLACED
        incr moved
    }
}
puts "port buffers: $moved moved beside their side-edge ports"

source [file join [file dirname [info script]] top_scan_chains.tcl]
