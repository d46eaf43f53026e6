source /opt/signoff/sdc.tcl

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# descriptor and interval list macros
# their liberty is typical only, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# fft input, 400 ps each way
set fft_inputs [get_ports {fft_valid[*] fft_last[*] fft_re[*]}]
set_input_delay {*}$core -max 400 $fft_inputs
set_input_delay {*}$core -min 0 $fft_inputs
set_output_delay {*}$core -max 400 [get_ports {fft_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {fft_ready[*]}]

# pilot and data streams, 500 ps each way
set ready_inputs [get_ports {pilot_ready[*] data_ready[*]}]
set_input_delay {*}$core -max 500 $ready_inputs
set_input_delay {*}$core -min 0 $ready_inputs
set stream_outputs [get_ports {pilot_valid[*] pilot_last[*] pilot_re[*] pilot_keep[*] data_valid[*] data_last[*] data_re[*] data_keep[*]}]
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# apb, 4.5 ns each way
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# jtag, half the tck period each way
set_input_delay {*}$jtag -max 20000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {jtag_tms jtag_tdi}]
# tdo leaves a falling-edge register, and the board takes it against that edge
set_output_delay {*}$jtag -clock_fall -max 20000 [get_ports jtag_tdo]
set_output_delay {*}$jtag -clock_fall -min 0 [get_ports jtag_tdo]

# test controls
# scan_en and test_mode settle before the first capture edge, so they get the
# whole cycle for the enable's buffer tree
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# scan chains
# The tester drives scan_in and strobes scan_out 2 ns from the shift edges. Outside
# shift the scan pins are timed like the fft pins.
if {$mode eq "shift"} {
    set scan_delay 2000
} else {
    set scan_delay 400
}
set_input_delay {*}$core -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# asynchronous resets
# Each reset is asserted at any time and released through a two-stage synchronizer
# of its clock, so its paths get a bound of that clock's period in place of the port
# delay, which only names the domain. Under test_mode the core and apb resets bypass
# their synchronizers and the bound then covers the reset trees too.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_input_delay {*}$jtag 0 [get_ports trst_n]
# the core reset is bounded by one core clock period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# an asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# the apb reset is bounded by one pclk period
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
# an asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports presetn]
# the jtag reset is bounded by half a tck period, as the other jtag pins
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 20000
# an asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports trst_n]

# clock crossings
# Every crossing passes a two-stage synchronizer, and the apb handshake holds its
# address and data from request to acknowledge. A bound of the faster clock's period
# (0.909 ns at the 1.1 GHz grade) keeps the bits of a word within one edge of the receiving synchronizer.
if {$mode ne "shift"} {
    # apb requests into the core are bounded by one clk period
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 909
    # asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    # core acknowledges and read data into the apb side are bounded by one clk period
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 909
    # asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
} else {
    # In shift every scanned flop takes SI and the synchronizers feed no chain, so the
    # apb requests into the core's data pins carry nothing. The core's registers are
    # clocked about 300 ps after the apb registers, which would fail the hold of these
    # idle paths, so the core's data pins lose the hold check from pclk. The lockup
    # latches from pclk into the core's scan inputs keep theirs.
    set_false_path -hold -from [get_clocks pclk] \
        -to [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "direction == input && name == D"]
}
# the tap's mbist request into the core is bounded by one clk period
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 909
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# mbist done and fail bits into the tap are bounded by one clk period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 909
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
