# Top global route on M2 to M7, with repair on its parasitics
source flow/common/session.tcl
open_stage 4_cts.odb [list $corner_slow $corner_fast]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
set_cell_choices

# Global route. Pin access waits for the detailed route's session, since here its update for
# the cells that the repairs move crashed the hold repair (signal 11 in FlexPA). Each buffer
# that the repairs insert is routed at once, and with 50 iterations an overflow left by those
# updates held the hold repair in the router for most of an hour.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 10 -congestion_report_file $build_dir/reports/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read. Read before any parasitics, it picked one 51 ps from the mean, so the
# constraints are read again now.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_global

# Repair on the routes' parasitics, then legalize and route again. The slew margin leaves room
# for the detailed routes and for the ECO's swaps to slower thresholds. Hold repair may use the
# delay cells, as at the tree stage.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_design -slew_margin 20 -cap_margin 10
source /opt/signoff/sdc.tcl
source flow/lualaba_nne/margins.tcl
repair_timing -setup -repair_tns 100 -setup_margin 5
# With a 5 ps margin, six scan links still missed hold by up to 8 ps once routed.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15
set_dont_use $delay_cells
detailed_placement
# An incremental route kept overflow here that a full route of the same placement did not have.
global_route -congestion_iterations 10 -congestion_report_file $build_dir/reports/5_global_repaired_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_global_repaired

# The repairs move cells, and the nets that the reroute then lengthens were never checked.
# Two slew misses of up to 396 ps at sign-off read 178 ps before the repair and 349 ps after it.
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15
set_dont_use $delay_cells
detailed_placement
global_route -congestion_iterations 10 -congestion_report_file $build_dir/reports/5_global_repaired_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_global_repaired
save_stage 5_global.odb
