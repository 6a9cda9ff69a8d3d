# ASAP7 kit paths, libraries, corners and layers

set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]

# Threshold flavours, first one for flops, clock buffers, taps and ties
set vt_flavors {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_flavors 0]]

# Corners
set corners {SS FF TT}
set corner_slow SS
set corner_fast FF

proc liberty_files {corner {flavors {}}} {
  global kit_lib_dir vt_flavors
  if {$flavors eq ""} { set flavors $vt_flavors }
  set files {}
  foreach vt $flavors {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files [file join $kit_lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]
    }
    lappend files [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

proc sequential_liberty {corner} {
  global kit_lib_dir vt_flavors
  return [file join $kit_lib_dir asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_${corner}_nldm_220123.lib]
}

# Physical views
set tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
set cell_gds {}
foreach vt $vt_flavors {
  set tag [dict get $vt_tags $vt]
  lappend cell_lefs [file join $kit_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  lappend cell_gds [file join $kit_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}

# Memory macro
set sram_master fakeram_256x64
set sram_lef [file join $kit_dir lef fakeram_256x64.lef]
set sram_libs [dict create \
  SS [file join $kit_lib_dir fakeram_256x64.lib] \
  FF [file join $kit_lib_dir fakeram_256x64.lib] \
  TT [file join $kit_lib_dir fakeram_256x64.lib]]

# Cells
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25
set tie_high [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_tag L]
set synth_buffer [list BUFx2_ASAP7_75t_$primary_tag A Y]
set scan_output_buffer BUFx2_ASAP7_75t_$primary_tag
set fill_cells {}
foreach vt $vt_flavors {
  set tag [dict get $vt_tags $vt]
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}

# Weak and fractional drives congest M1, and HB delay cells sit among them.
# DFFHQx4 has no scan twin, and scan flops come only from scan replacement.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set dont_use_synth [concat $dont_use_common {SDF* ICG* DFFL* DHL* DLL*}]
set dont_use_physical $dont_use_common

# Scan replacement, one scan master for each plain flop
set scan_masters {}
foreach vt $vt_flavors {
  set tag [dict get $vt_tags $vt]
  foreach drive {1 2 3} {
    dict set scan_masters DFFHQNx${drive}_ASAP7_75t_$tag SDFHx${drive}_ASAP7_75t_$tag
  }
}

# Synthesis load and driver for ABC, a BUFx2 input times four
set synth_driver BUFx2_ASAP7_75t_$primary_tag
set synth_load_ff 3.898

# Layers
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Extraction rules give M8 and M9 no resistance, which stops drop analysis.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

proc layer_range {low high} {
  global layers
  return [lrange $layers [lsearch $layers $low] [lsearch $layers $high]]
}
