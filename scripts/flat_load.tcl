# inputs
set required {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_MODE FLAT_CORNER}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/redm_top/$mode.sdc"}]
set missing {}
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) $sdc] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
# A placed top has no parasitics yet. Its figures are then printed for
# information, and the run still fails.
set incomplete {}
if {![file exists $::env(FLAT_TOP_SPEF)]} {
    lappend incomplete "no top parasitics $::env(FLAT_TOP_SPEF), top nets are taken as ideal"
}

# libraries of the corner
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set key [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $kit/asap7sc7p5t_${kind}_${vt}_${key}_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $kit/$macro.lib
}

# both levels, each partition copy with its own parasitics
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design redm_top
set partitions [lsort [lmap cell [get_cells u_antenna?] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    puts "FAIL [llength $partitions] partition copies in the top netlist, expected 4"
    exit 1
}
if {[file exists $::env(FLAT_TOP_SPEF)]} {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# mode constraints
# The mode files place port delays at the mean clock arrival, which counts only
# once the clocks are propagated.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# core clock period where the run names one, in ns
# Shift runs at 100 MHz in every speed grade, so it is not held to it.
if {[info exists ::env(FLAT_CLOCK_PERIOD)] && $::env(FLAT_CLOCK_PERIOD) ne "" && $mode ne "shift"} {
    set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
    if {abs($period - 1000.0 * $::env(FLAT_CLOCK_PERIOD)) > 0.5} {
        puts [format "FAIL clk period %.1f ps in %s, expected %s ns" $period $sdc $::env(FLAT_CLOCK_PERIOD)]
        exit 1
    }
}

# The top's mode files hold only the top's bist selects. Each partition's selects
# are held as in the partition's own func and mbist modes, because its flops
# are otherwise timed through a select state that the mode never has.
set partition_select [dict get {func 1 jtag 1 mbist 0 shift {} capture {}} $mode]
if {$partition_select ne ""} {
    foreach instance $partitions {
        set pins [get_pins -quiet $instance/u_bank_h?_b?.mode_q*/QN]
        if {![llength $pins]} {
            puts "FAIL no bist select registers in $instance"
            exit 1
        }
        set_case_analysis $partition_select $pins
    }
}
