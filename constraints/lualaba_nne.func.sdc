# Top, functional mode, times in ps and loads in fF

set clock_mux_output [get_pins u_clock_reset.u_cfg_clock_mux.u_cell/GCLK]

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# test_mode low lets the divider's enable gate the clock mux, which then passes cfg_clk.
set_case_analysis 0 [get_ports test_mode]

# AXI4-Lite clock, every other pulse of clk, on the output of the clock mux's gate
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $clock_mux_output

# cfg_clk forwarded to the AXI4-Lite master
create_generated_clock -name cfg_clk_out -source $clock_mux_output -combinational [get_ports cfg_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# The clock comes from the module's clock tree through an x8 buffer.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
# Every other input is driven by an x4 buffer or flop output of the neighbouring block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Each output drives a neighbouring block's input (1 fF) through up to 20 um of wire (3 fF).
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set configuration [at_mean_arrival cfg_clk]

# Samples from timing recovery, west edge
set samples [get_ports {s_axis_smp_tdata[*] s_axis_smp_tvalid}]
set_input_delay {*}$core -max 400 $samples
set_input_delay {*}$core -min 0 $samples

# Decisions to the FEC gearbox, east edge
set decisions [get_ports {m_axis_dec_tdata[*] m_axis_dec_tvalid}]
set_output_delay {*}$core -max 500 $decisions
set_output_delay {*}$core -min 0 $decisions

# AXI4-Lite on cfg_clk, south edge
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$configuration -max 1100 $axil_inputs
set_input_delay {*}$configuration -min 0 $axil_inputs
set_output_delay {*}$configuration -max 1100 $axil_outputs
set_output_delay {*}$configuration -min 0 $axil_outputs

# Scan ports, timed at the core clock here so that the chains get hold repair.
# scan_en is low in functional operation. It switches only in test, where the shift
# constraints time it.
set_case_analysis 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 200 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 200 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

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
