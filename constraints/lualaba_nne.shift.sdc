# Top, scan shift, times in ps and loads in fF

# Shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test_mode high makes the clock mux pass clk to the AXI4-Lite registers, so one clock runs everywhere.
set_case_analysis 1 [get_ports test_mode]
# scan_en switches between shift and capture at the tester's pace, so it is left free here and
# timed with the tester's budget below.

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# The tester's clock reaches the pin through the module's clock tree and an x8 buffer.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
# Every other input is driven by an x4 buffer of the test access logic around the block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Each output drives a neighbouring block's input (1 fF) through up to 20 um of wire (3 fF).
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]

# Scan chains: the tester drives and strobes at 40% of the 5 ns shift period on each side,
# which leaves 1 ns for the chain ends inside the block.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$shift -max 2000 $scan_inputs
set_input_delay {*}$shift -min 0 $scan_inputs
set_output_delay {*}$shift -max 2000 $scan_outputs
set_output_delay {*}$shift -min 0 $scan_outputs

# cfg_clk_out forwards clk through the clock mux, so it is a clock here as in func, not data
create_generated_clock -name cfg_clk_out -source [get_ports clk] -combinational [get_ports cfg_clk_out]

# Functional ports hold still during shift, and take the same tester budgets
set functional_inputs [get_ports {s_axis_smp_* s_axil_*} -filter "direction == input"]
set functional_outputs [get_ports {m_axis_dec_* s_axil_*} -filter "direction == output"]
set_input_delay {*}$shift -max 2000 $functional_inputs
set_input_delay {*}$shift -min 0 $functional_inputs
set_output_delay {*}$shift -max 2000 $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs

# Asynchronous resets
set resets [get_ports {rst_n cfg_rst_n}]
# The resets count from the clock port, not from the registers' mean arrival, since the bound
# below leaves clock latency out and the tree puts our registers some 700 ps behind the port.
set_input_delay -clock clk 0 $resets
# rst_n and cfg_rst_n are asynchronous and reach only the clear pins of their synchronizers.
# The bound keeps both synchronizer flops within one assertion cycle of the pin.
set_max_delay -ignore_clock_latency 500 -from $resets
# Release is resolved by the synchronizers, so removal at their clear pins is not a timing path.
set_false_path -hold -from $resets
