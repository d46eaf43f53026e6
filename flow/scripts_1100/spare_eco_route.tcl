# Scratch session from the edited DEF: every net that keeps its wiring becomes
# special, with its shapes as special wires, so that the router treats them
# as fixed and routes the changed nets alone. Their wiring is then spliced
# into the edited DEF. Loaded from the .odb, this session crashes.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)

set block [ord::get_db_block]
set changed [dict create]
set handle [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $changed] to route"

set_routing_layers -signal $::env(SPARE_ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

# End-of-line faults can stay beside a held wire after the first call, and
# a further call goes on from the router's own wires. Faults that remain
# stop the change.
for {set pass 1} {$pass <= 3 && [file size $::env(ECO_DRC_REPORT)] > 0} {incr pass} {
  puts "eco: violations left, detailed routing again ($pass)"
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
}
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
  error "eco: routing violations remain, see $::env(ECO_DRC_REPORT)"
}
puts "eco: no routing violation left"
write_def $::env(ECO_ROUTED_DEF)
