# Top settings, plain Tcl so that make and every tool can read them

set design lualaba_nne

# Kit views of the SRAM
source flow/common/platform.tcl

# Tile abstract, as the tile flow writes it
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/nne_tile/views"}]
set tile_lef $tile_views/nne_tile.lef
set tile_libs [dict create SS $tile_views/nne_tile_SS.lib FF $tile_views/nne_tile_FF.lib]

# Synthesis, with the tile as a black box.
# The tile comes from its Liberty view like the SRAM, not from its RTL: a black box elaborated from
# the RTL carries the tile's parameters, which the Liberty cell lacks.
set rtl_files {
  rtl/nne_pkg.sv rtl/nne_clock_gate.sv rtl/nne_clock_mux.sv rtl/nne_reset_sync.sv
  rtl/nne_sram_256x64.sv rtl/nne_ingress.sv rtl/nne_feedback.sv rtl/nne_axil.sv
  rtl/nne_profile_loader.sv rtl/nne_clock_reset.sv rtl/lualaba_nne.sv
}
set blackboxes {}
set macro_libs [list $tile_libs $sram_libs]
set macro_lefs [list $sram_lef $tile_lef]
set synth_options {}
# The top's logic is shallow, so its cells stay off SLVT, which the tiles need.
set synth_flavors {LVT RVT}
set synth_delay_ps 700

# Constraints
set sdc_files {func constraints/lualaba_nne.func.sdc shift constraints/lualaba_nne.shift.sdc}
set flow_mode func
# scan_en's input budget in shift, which the flow times over five functional cycles
set scan_enable_budget 2000

# Floorplan
set core_margin 2.16
set west_column 10.0
set east_column 30.0
set tile_gap 4.32
set strip_minimum 48.0
set strip_clearance 4.0
set sram_halo 2.0
set keepout_size 25.0
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# Every layer, so that the power mesh stays clear of the monitor too
set keepout_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Scan, two chains of the top's own flops without the synchronizers
set scan_exclude {u_clock_reset.u_*_sync.*}
set scan_enable scan_en
set scan_chains {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]}}

# Placement
set place_density 0.55
