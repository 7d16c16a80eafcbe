set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
# lite_clk is divided from clk outside the block and rises with every second
# rising edge of clk, so it starts at time zero and is timed with clk.
create_clock -name lite_clk -period 2000 [get_ports lite_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks lite_clk] -to [get_clocks clk]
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
# The flow sets SCAN_PINS_FREE=1 and leaves both pins free, so that placement
# and clock tree repair also see the shift paths, hold above all.
if {![info exists ::env(SCAN_PINS_FREE)] || !$::env(SCAN_PINS_FREE)} {
  # Functional operation holds scan_mode low, which keeps the reset synchronisers in circuit.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional operation holds scan_en low, which selects D on every scan flop and ENA on every clock gate.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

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

# SCAN PORTS
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n is asserted asynchronously at the SETN pins of the core reset
# synchroniser and has no clock. Its wire is bounded to one clk period instead.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# The synchroniser resolves the release, so rst_n has no edge to hold against.
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asserted asynchronously at the SETN pins of the register block's
# synchroniser and has no clock. Its wire is bounded to one lite_clk period instead.
set_max_delay -ignore_clock_latency -from [get_ports lite_rst_n] 2000
# The synchroniser resolves the release, so lite_rst_n has no edge to hold against.
set_false_path -hold -from [get_ports lite_rst_n]
