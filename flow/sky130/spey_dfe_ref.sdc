# CLOCKS
set clk_period 11.11
set ring_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode runs with the reset synchronizers in circuit.
set_case_analysis 0 [get_ports test_mode]
# Functional mode selects the data input of every scan flop and the enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORTS
# Port budgets keep the IHP block's share of the period.
set scale [expr {$clk_period / 7.14}]
set clk_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_sof smp_eof}]
set_input_delay -clock clk -max [expr {3.2 * $scale}] $clk_inputs
set_input_delay -clock clk -max [expr {2.9 * $scale}] [get_ports {mc_valid mc_modcod[*] sym_ready}]
set_input_delay -clock clk -max [expr {4.65 * $scale}] [get_ports {cr_hold cr_freeze}]
set_input_delay -clock clk -max [expr {3.57 * $scale}] [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock clk -max [expr {3.2 * $scale}] [get_ports smp_ready]
set_output_delay -clock clk -max [expr {4.65 * $scale}] [get_ports {cr_phase_err[*] cr_strobe}]
set_output_delay -clock clk -max [expr {2.9 * $scale}] \
  [get_ports {sym_valid sym_i[*] sym_q[*] sym_point[*] sym_modcod[*] sym_first sym_last}]
set_output_delay -clock clk -max [expr {3.57 * $scale}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [all_outputs]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -max 25.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 25.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# RESETS
# rst_n is asserted asynchronously and released through a synchronizer, so its path is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold requirement because its release is resynchronized.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted asynchronously and released through a synchronizer, so its path is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold requirement because its release is resynchronized.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a request held through a two-flop synchronizer, so its delay is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The request and its data are held until acknowledged, so the crossing from clk has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Requests and data from the ring are held until acknowledged, so their delay is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring's request and its data are held until acknowledged, so the crossing from ring_clk has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
