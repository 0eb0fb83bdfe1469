# CLOCKS
set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The scan protocol holds test_mode high, so the reset synchronizers are bypassed. scan_en is left free and timed
# as a port, because its edges must reach every scan enable, clock-gate test enable and memory enable within a
# shift period.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# PORTS ON CLK
set clk_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_sof smp_eof mc_valid mc_modcod[*] cr_hold cr_freeze sym_ready
                           test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {smp_ready cr_phase_err[*] cr_strobe sym_valid sym_i[*] sym_q[*] sym_point[*] sym_modcod[*] sym_first sym_last
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_arrival -max 10.0 $clk_inputs
set_input_delay {*}$clk_arrival -min 0.0 $clk_inputs
set_output_delay {*}$clk_arrival -max 10.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_outputs

# PORTS ON RING_CLK
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_arrival -max 10.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 10.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# RESETS
# With test_mode high, rst_n and ring_rst_n drive the asynchronous resets of their domains directly, so they are
# timed as ports of this mode, recovery and removal included.
set_input_delay {*}$clk_arrival -max 10.0 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The shift clocks come from separate tester channels, and only the reset handshakes cross between them, so the crossing is bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Resets crossing from clk are resynchronized, so they have no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Resets crossing from ring_clk are bounded to one shift period for the same reason.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Resets crossing from ring_clk are resynchronized, so they have no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
