# Global route, repair on its parasitics, fill and detailed route
source flow/common/session.tcl
open_stage 4_cts.odb [list $corner_slow $corner_fast]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
set_cell_choices

# Global route. With one adjustment on every layer, the first routed tile carried 85% of its wire
# on M2 and M3 and most of the router's markers there, with M4 to M6 a tenth used, so the
# lower layers keep more spare room.
set_global_routing_layer_adjustment [join $signal_layers -] 0.15
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks as
# it is read, so the constraints are read again once the routes' parasitics are in.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_global_route

# Repair, each time legalized and routed again where cells moved. The slew margin leaves room
# for the detailed routes.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_repaired

# The hold repair moves cells, and the nets that the reroute lengthens were never checked. The
# 80-row tile's sign-off found five pins up to 342 ps at SS against 320.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_repaired
report_cell_mix

# Fill goes in ahead of detailed routing, so that the router sees the decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_global.odb

# Detailed route, on the layers that set_routing_layers gave
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
report_design_area
save_stage 5_route.odb
