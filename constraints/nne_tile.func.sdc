# Tile, functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional operation. It switches only in test, where the shift
# constraints time it.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The top's clock tree reaches the clock pin through an x8 buffer.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
# Each input is fed by a top-side repeater in the strip, an x4 buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
# Each output drives an x4 strip repeater (0.5 fF) through up to 20 um of wire (3.5 fF).
set_load 4 $outputs

# Port budgets, 600 ps of the period on the top's side of every pin
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Window, configuration and reset inputs
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Candidate and scan outputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
