source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set sdc $::env(CHECK_SDC)
set name [file rootname [file tail $sdc]]
set report_file $::env(REPORTS_DIR)/3_check_$name.rpt
set failures {}

read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

# constraints that match nothing
# The file is read again here, so that every warning of its own reading is seen.
set sdc_messages ""
with_output_to_variable sdc_messages {read_sdc $sdc}
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {WARNING STA-}]
if {[llength $sdc_warnings]} {
    lappend failures "$sdc: [llength $sdc_warnings] warnings while reading it"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and other gaps
set setup_messages ""
with_output_to_variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
    lappend failures "check_setup under $name is not clean"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set label [$inst getName]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend macro_faults "$label is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend macro_faults "$label has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$label is not inside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_faults "$label is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$label overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend macro_faults "placement is not legal: $message"
}
if {[llength $macros] == 0} {
    lappend macro_faults "no macros in the database"
}
if {[llength $macro_faults]} {
    lappend failures "[llength $macro_faults] macro faults"
}

# supplies
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend supply_faults "$net: $message"
    }
}
if {[llength $supply_faults]} {
    lappend failures "[llength $supply_faults] supply faults"
}

# report
set report [open $report_file w]
puts $report "constraints $sdc"
puts $report [join $sdc_warnings \n]
puts $report $setup_messages
puts $report [join $macro_faults \n]
puts $report [join [lrange $supply_faults 0 99] \n]
close $report
report_worst_slack -max -digits 1 >> $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 >> $report_file

if {[llength $failures]} {
    puts [join $failures \n]
    error "placed design fails its checks under $name, see $report_file"
}
puts "placed design passes its checks under $name"
