# Hold margins of the top's flow, on top of the sign-off constraints

# Sign-off read the sample inputs' hold up to 8 ps short in func and 11 ps in shift, which the
# flow does not time.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {s_axis_smp_tdata[*] s_axis_smp_tvalid}]

# Shift times the AXI4-Lite outputs from clk's mean arrival, not cfg_clk's, and sign-off read
# their hold up to 13 ps short there.
set_output_delay {*}[at_mean_arrival cfg_clk] -min -40 [get_ports -filter "direction == output" s_axil_*]

# The SRAMs' inputs missed hold by up to 6 ps at sign-off, on paths whose drivers no threshold
# swap can slow.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set_clock_uncertainty -hold 30 [get_pins [$inst getName]/clk]
}

# The tiles' views carry none of the 5% derates inside the tile, since write_timing_model
# ignores them. Flat timing read hold up to 56 ps worse than the views out of the tiles and
# 34 ps worse into them at SS, and 31 and 19 ps at FF. Both margins scale with the corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */nne_tile]
set_timing_derate -early 1.20 -cell_check [get_lib_cells */nne_tile]

# The tiles' setup checks carry none of the tile's 5% derates either, up to 29 ps on paths
# into the tiles at SS. A clock pin's uncertainty replaces the clock's 30 ps, so 60 leaves an
# allowance of 30 ps on paths into the tiles.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "nne_tile"} continue
  set_clock_uncertainty -setup 60 [get_pins [$inst getName]/clk]
}

# The flow times the scan inputs from func's mean arrival and shift from its own, where
# sign-off read hold 0.8 ps short at FF from scan_in[16]. scan_en is timed in shift alone.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {scan_in[*] scan_en}]

# scan_en's shift budget is counted over five cycles of clk, but the AXI4-Lite registers take
# cfg_clk in func, at twice the period. For them it is counted over two cfg_clk cycles, with hold
# on the launch edge. scan_en is low in functional operation, so this holds only in the flow.
set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks cfg_clk]
