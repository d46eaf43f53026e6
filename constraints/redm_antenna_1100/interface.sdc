source /opt/signoff/sdc.tcl

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# symbol buffer macros
# their liberty is typical only, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set core [at_mean_arrival clk]

# 1.1 GHz grade (specification, section Speed grade 1.1 GHz). Every port but the
# two ready inputs and the test controls has a register at the pin, so the
# partition keeps 200 ps of the 879 ps (909 ps less 30 ps uncertainty) for a
# buffer, a short wire and the flop, and the top gets the rest:
# 909 - 30 - 200 = 679 ps outside the partition.

# fft input
set fft_inputs [get_ports {fft_valid fft_last fft_re[*]}]
set_input_delay {*}$core -max 679 $fft_inputs
set_input_delay {*}$core -min 0 $fft_inputs
set_output_delay {*}$core -max 679 [get_ports fft_ready]
set_output_delay {*}$core -min 0 [get_ports fft_ready]

# pilot and data streams
set stream_outputs [get_ports {pilot_valid pilot_last pilot_re[*] pilot_keep[*] data_valid data_last data_re[*] data_keep[*]}]
set_output_delay {*}$core -max 679 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# The ready inputs drive the fifo pop and the output register load directly.
# The top's port budget is 500 ps, which leaves 909 - 30 - 500 = 379 ps. Timed
# flat, the top's repeated route from the east edge to the far partition took
# 130 ps, so the partition keeps 379 - 130 = 249 ps, and the delay outside it is
# 909 - 30 - 249 = 630 ps.
set ready_inputs [get_ports {pilot_ready data_ready}]
set_input_delay {*}$core -max 630 $ready_inputs
set_input_delay {*}$core -min 0 $ready_inputs

# commands and credits
set command_inputs [get_ports {cmd_valid cmd_eos cmd_half cmd_first[*] cmd_length[*] cmd_class[*] cmd_phase[*] cmd_pilot_mask[*] cmd_skip_mask[*]}]
set_input_delay {*}$core -max 679 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set status_outputs [get_ports {cmd_credit half_full[*]}]
set_output_delay {*}$core -max 679 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# memory bist
set_input_delay {*}$core -max 679 [get_ports bist_run]
set_input_delay {*}$core -min 0 [get_ports bist_run]
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core -max 679 $bist_outputs
set_output_delay {*}$core -min 0 $bist_outputs

# reset
set_input_delay {*}$core -max 679 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# test controls
# scan_en and test_mode settle before the first capture edge, so they get the
# whole cycle for the enable's buffer tree
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# scan chains
# In shift, a chain enters behind the top's lockup latch, which opens at the falling
# edge (5000 ps), and the latch and the top's route add up to 550 ps. A chain leaves
# straight to the top's scan_out port, whose tester budget is 2000 ps, plus up to
# 500 ps of top route. In the other modes the scan pins are timed like the other
# registered pins.
if {$mode eq "shift"} {
    set scan_input_delay 5550
    set scan_output_delay 2500
} else {
    set scan_input_delay 679
    set scan_output_delay 679
}
set_input_delay {*}$core -max $scan_input_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
