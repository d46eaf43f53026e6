set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# symbol buffer macros by bank and half
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_bank_h([01])_b([0-3])} [$inst getName] -> half bank]} {
        error "macro [$inst getName] does not follow the bank naming"
    }
    dict set macros $bank $half $inst
}
if {[dict size $macros] != 4} {
    error "found [dict size $macros] banks of macros, expected 4"
}

# Each bank is a facing pair: ping at MY and pong at R0, with their pin edges
# across a channel that holds the bank's multiplexers and read register. Pairs
# stand back to back along the north edge, bank 0 at the west end beside the
# write path.
set edge_gap 1.0
set pair_channel 19.0
set pair_gap 2.0

set master [[dict get $macros 0 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pair_channel}]

# the row of macros sits on a row boundary just below the core's top edge
set rows_below [expr {floor(($core_top - $core_bottom - $macro_height) / $row_height)}]
set macro_y [expr {$core_bottom + $rows_below * $row_height}]

proc on_site {x left pitch} {
    return [expr {$left + round(($x - $left) / $pitch) * $pitch}]
}

dict for {bank halves} $macros {
    set pair_x [expr {$core_left + $edge_gap + $bank * ($pair_width + $pair_gap)}]
    set ping_x [on_site $pair_x $core_left $site_width]
    set pong_x [on_site [expr {$pair_x + $macro_width + $pair_channel}] $core_left $site_width]
    place_macro -macro_name [[dict get $halves 0] getName] -location [list $ping_x $macro_y] -orientation MY
    place_macro -macro_name [[dict get $halves 1] getName] -location [list $pong_x $macro_y] -orientation R0
}

# keep-outs
# A hard blockage of the row halo around each macro keeps cells out of the
# macro's pin and supply via area, also in global placement.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
dict for {bank halves} $macros {
    dict for {half inst} $halves {
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
    }
}
