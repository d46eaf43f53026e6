# the routed layout from its DEF, with the marks that a DEF does not hold
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)

set block [ord::get_db_block]
set taken [dict create]
set handle [open $::env(ECO_TAKEN)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set taken $name 1
}
close $handle

# free spare gates and every spare tie cell and tie net stay do-not-touch;
# spare flops never are, since the tree builder stops on them
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [dict exists $taken $name]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr marked
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $marked spare cells marked do-not-touch"
write_db $::env(ECO_OUT_ODB)
