# Tile settings, plain Tcl so that make and every tool can read them

set design nne_tile

# Synthesis
set rtl_files {rtl/nne_pkg.sv rtl/nne_clock_gate.sv rtl/nne_tile.sv}
set blackboxes {}
set macro_libs {}
set macro_lefs {}
set synth_options {}
# SLVT is left to timing repair, which puts it only on paths that need it.
set synth_flavors {LVT RVT}

# Constraints
set sdc_files {func constraints/nne_tile.func.sdc shift constraints/nne_tile.shift.sdc}
set flow_mode func
# scan_en's input budget in shift, which the flow times over five functional cycles
set scan_enable_budget 3000

# Floorplan
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M6

# Scan
set scan_exclude {}
set scan_enable scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# Placement
set place_density 0.60
