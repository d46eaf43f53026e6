set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffers between an east output and the partition pin that faces it
# The partitions next to the east edge have their stream pins at the height of
# their ports, across a strip of 4.6 um between partition and die edge where
# no row stands. Their port buffers could only go into the band, and the 536
# stream outputs would then run down the strip to the band and back, where it
# has room for half of them. These outputs are wired to the pin alone, and the
# partition's own output buffer drives them. Inputs keep their buffers, which
# hold repair needs on the ready and fft pins.
set removed {}
set nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMax] < [[$block getDieArea] xMax] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            continue
        }
        foreach other [$buffer getITerms] {
            if {$other eq $iterm || [$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} {
                continue
            }
            foreach pin [[$other getNet] getITerms] {
                if {[[[$pin getInst] getMaster] getName] ne "redm_antenna"} {
                    continue
                }
                lassign [$pin getAvgXY] found pin_x pin_y
                if {abs($pin_x - $port_x) + abs($pin_y - $port_y) < 10 * $dbu} {
                    lappend removed [$buffer getName]
                    lappend nets [$bterm getName]
                }
            }
        }
    }
}
remove_buffers [get_cells $removed]
foreach name $nets {
    set_dont_touch [get_nets -of_objects [get_ports $name]]
}

# every other signal port keeps a buffer of its own
# Timing-driven placement and the later repairs take a port buffer out where it
# does not pay, so the missing ones are put back and all are kept from here on.
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk tck}
        || [$bterm getName] in $nets} {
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
puts "port buffers: [llength $removed] removed between ports and the partition pins facing them, $added added"

source [file join [file dirname [info script]] top_scan_chains.tcl]
