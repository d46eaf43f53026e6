read_db $::env(HANDOFF_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Physical cells stay in, because the layout against which this netlist is
# compared contains their devices and supply pins.
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)
