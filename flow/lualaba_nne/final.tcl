# Filler cells, the final database and DEF, and the routed reports
source flow/common/session.tcl
source flow/lualaba_nne/extract.tcl
set corners [list $corner_slow $corner_fast]
open_stage 5_eco_swap.odb $corners

# Decap cells placed after routing can break spacing to the wires, so only plain fillers go in.
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose
save_stage 6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
read_routed_parasitics 6_final $corners
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read. Read before any parasitics, it picked one 51 ps from the mean, so the
# constraints are read again now.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $build_dir/6_final.spef }
report_stage 6_final
report_clock_skew -digits 1 >> $build_dir/reports/6_final.rpt
report_cell_mix
save_layout_image $build_dir/6_final.png
