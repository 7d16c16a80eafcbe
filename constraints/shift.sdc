set_units -time ps -capacitance fF

# CLOCKS
# The tester shifts both domains at 100 MHz from one edge, so lite_clk is in
# phase with clk here and not divided.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk lite_clk}]
set_clock_uncertainty -setup 30 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 30 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 10 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 10 -from [get_clocks lite_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so the SRAMs carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST PINS
# Shift holds scan_mode high, which bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free and timed from its port below: the tester raises it for
# shift and lowers it for capture, so its tree to every scan flop's and clock
# gate's SE pin is checked for setup and hold at the shift clock.

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# SCAN PORTS
set_input_delay {*}$core -max 2000 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# DRAM READ MASTER
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# FEATURE STREAM
set_input_delay {*}$core -max 350 [get_ports -filter "direction == input" feat_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" feat_*]
set_output_delay {*}$core -max 350 [get_ports -filter "direction == output" feat_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" feat_*]

# SENONE STREAM
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" sen_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" sen_*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" sen_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" sen_*]

# SCORE STREAM
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" score_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" score_*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" score_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" score_*]

# REGISTER INTERFACE
set_input_delay {*}$lite -max 1000 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$lite -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$lite -max 1000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$lite -min 0 [get_ports -filter "direction == output" s_axil_*]

# RESETS
# rst_n is asserted asynchronously at the SETN pins of the core reset
# synchroniser and, through the scan_mode bypass, at its timed stages. It has
# no clock, so its wire is bounded to 1000 ps as in functional mode.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# The tester holds rst_n steady while it shifts, so there is no edge to hold against.
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asserted asynchronously at the SETN pins of the register block's
# synchroniser and, through the scan_mode bypass, at its timed stages. It has
# no clock, so its wire is bounded to 2000 ps as in functional mode.
set_max_delay -ignore_clock_latency -from [get_ports lite_rst_n] 2000
# The tester holds lite_rst_n steady while it shifts, so there is no edge to hold against.
set_false_path -hold -from [get_ports lite_rst_n]
