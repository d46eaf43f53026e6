set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# The band end of the side edges runs from the band-facing south edge up to the
# macro keep-outs, so that stream and fft pins sit beside the logic strip.
set keep_out_bottom {}
foreach blockage [$block getBlockages] {
    set bottom [expr {[[$blockage getBBox] yMin] / double($dbu)}]
    if {$keep_out_bottom eq "" || $bottom < $keep_out_bottom} {
        set keep_out_bottom $bottom
    }
}
set band_end [expr {$keep_out_bottom - $die_bottom}]

# pins by edge
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    switch -glob -- $name {
        fft_* { lappend west $name }
        pilot_* - data_* { lappend east $name }
        default { lappend south $name }
    }
}

set_io_pin_constraint -pin_names $west -region left:0-$band_end
set_io_pin_constraint -pin_names $east -region right:0-$band_end
set_io_pin_constraint -pin_names $south -region bottom:*

# clock at the middle of the band-facing edge, on M5 like the other south pins
place_pin -pin_name clk -layer M5 -location [list [expr {($die_left + $die_right) / 2}] $die_bottom] \
    -force_to_die_boundary
