add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails follow the rows of the band and the edge strips, and the M5/M6 mesh
# stops at the partitions' obstructions. M7 to M9 run out to the die edges
# over the partitions, and only supply uses M8 and M9.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 carries twice the usual metal, since each partition's current enters its M6
# pins only through the vias where they cross. The deck caps an M7 wire at 0.64 um
# across (M7.W.2), so the metal stands as two 0.544 um straps every 5.4 um rather
# than one of 1.088 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 2.7 -offset 1.35 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 8.0 -offset 2.0 -extend_to_boundary

# M8 straps count from the core's lower edge and start 2 um above the die's
# south edge.
set core [[ord::get_db_block] getCoreArea]
set m8_offset [expr { 2.0 - [$core yMin] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 8.0 -offset $m8_offset -allow_out_of_core \
  -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen spaces V6 cuts 34 nm apart and builds V8 arrays that the deck
# rejects, so these two connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 straps, joined by the M7 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells redm_antenna \
  -halo $::env(MACRO_ROWS_HALO_X)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories
# Their supply pins are M4 bars across the macro, joined by the band's M5
# straps over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_.*} \
  -halo $::env(MACRO_ROWS_HALO_X)
add_pdn_connect -grid memories -layers {M4 M5}
