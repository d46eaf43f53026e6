lassign $argv top sdc out threads
set blackboxes [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner, lvt first
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last, their liberty is in ns and pf
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    lappend libraries $lib_dir/$macro.lib
}
read_liberty {*}$libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cells the flow bars, and flops without a scan twin
# DFFHQx4 and DFFLQx4 have Q only and no SDFH counterpart, so every flop must come out
# as DFFHQN for the swap after floorplan. SLVT flops are barred to keep the clock pins on one Vt.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

# Port budgets count from the registers' mean clock arrival, so the clock tree's
# depth is neither gained at inputs nor lost at outputs.
set_layout_estimate -figures {latency 0 latency_growth 0}

foreach module $blackboxes {
    read_rtl -blackbox $module
}
# sources from rtl/, or from a patched copy of it
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL_DIR)]} {
    set rtl_dir $::env(SYNTH_RTL_DIR)
}
read_rtl -top $top -library_dir $rtl_dir -ignore_assertions $rtl_dir/$top.sv
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -fields {fanout} > $out/checks.txt
write_netlist $out/$top.v
