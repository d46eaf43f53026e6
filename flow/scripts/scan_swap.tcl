set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# flops that stay out of the chains, by instance name pattern
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# DFFHQN to SDFH of the same drive and Vt
# The two have D, CLK and QN alike, so the data, clock and output nets carry over.
# SE joins scan_en. Until the chains are stitched after global placement, SI takes
# the flop's own QN, which leaves no input open and loads QN as the chain will.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] || [excluded $name $exclude]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        lappend kept "$name ($master_name)"
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}

puts "scan swap: $swapped flops now SDFH, [llength $exclude] exclusion patterns"
if {[llength $kept]} {
    puts [join $kept \n]
    error "[llength $kept] flops have no scan twin; a flop with an asynchronous reset must be excluded"
}
