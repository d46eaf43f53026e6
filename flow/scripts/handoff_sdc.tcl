set_thread_count $::env(HANDOFF_THREADS)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HANDOFF_[string toupper $corner]_LIBERTY_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# mode constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
set mode_sdc $::env(HANDOFF_MODE_SDC)
read_sdc $mode_sdc
write_sdc $::env(HANDOFF_WORK)/[file rootname [file tail $::env(HANDOFF_MODE_OUT)]]_read.sdc

# reference register of each clock
# With both corners loaded, the port-budget procedure picks the register that is
# nearest the mean clock arrival at both, so one file serves either corner.
set references {}
if { [llength [info commands at_mean_arrival]] } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if { $at >= 0 } {
      set pin [get_full_name [lindex $words [expr { $at + 1 }]]]
      dict set references $name [format {[list -clock %s -reference_pin [get_pins {%s}]]} $name $pin]
      puts "reference of $name: $pin"
    }
  }
}

proc read_text { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [string trimright $text "\n"]
}

# sourced files, inlined
# Files of the checkout are copied in. The port-budget script is replaced by
# what it does on a routed layout: it propagates every clock and its calls
# return the reference register found above.
proc resolved { path } {
  set lines {}
  foreach line [split [read_text $path] "\n"] {
    if { ![regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] } {
      lappend lines $line
    } elseif { [file pathtype $sourced] == "relative" } {
      lappend lines "# $sourced" [resolved $sourced]
    } elseif { [string match "*proc at_mean_arrival *" [read_text $sourced]] } {
      lappend lines "# clocks propagated through the routed tree, and port delays against the" \
        "# register nearest the mean clock arrival at the slow and fast corners" \
        {set_propagated_clock [all_clocks]}
    } else {
      error "cannot stand alone: $path sources $sourced"
    }
  }
  return [join $lines "\n"]
}

set text [resolved $mode_sdc]
dict for {name words} $references {
  set text [string map [list "\[at_mean_arrival $name\]" $words] $text]
}
foreach line [split $text "\n"] {
  if { [regexp {^\s*#} $line] } {
    continue
  }
  foreach word {source at_mean_arrival mean_clock_arrival} {
    if { [regexp "(^|\\s|\\\[)$word\\s" $line] } {
      error "[file tail $mode_sdc] still calls $word after resolving: $line"
    }
  }
}

set handle [open $::env(HANDOFF_MODE_OUT) w]
puts $handle "# $mode_sdc with its sourced files resolved on [file tail $::env(HANDOFF_DATABASE)] by [file tail [info script]]"
puts $handle $text
close $handle
