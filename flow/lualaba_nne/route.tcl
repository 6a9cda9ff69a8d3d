# Top routing: signals on M2 to M7 with repair at global route, then detailed route
source flow/common/session.tcl
open_stage 4_cts.odb [list $corner_slow $corner_fast]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
set_cell_choices

# Global route
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -congestion_report_file $build_dir/reports/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read. Read before any parasitics, it picked one 51 ps from the mean, so the
# constraints are read again now.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_global

# Repair on the routes' parasitics, then legalize and reroute what moved. The slew margin leaves
# room for the detailed routes and for the ECO's swaps to slower thresholds.
repair_design -slew_margin 20 -cap_margin 10
source /opt/signoff/sdc.tcl
source flow/lualaba_nne/margins.tcl
repair_timing -setup -repair_tns 100 -setup_margin 5
# With a 5 ps margin, six scan links still missed hold by up to 8 ps once routed.
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_repaired_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_global_repaired

# The repairs move cells, and the nets that the reroute then lengthens were never checked.
# Two slew misses of up to 396 ps at sign-off read 178 ps before the repair and 349 ps after it.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_repaired_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_global_repaired
write_guides $build_dir/5_route.guide

# Detailed route. The first two rounds set up every routing window over the whole die and take 13
# and 19 minutes on six threads, the later ones a minute or two. Each round writes its markers, so
# a stopped or capped run still shows where they lie.
set route_rounds 16
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_rounds -verbose 1
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} { error "unrouted nets after detailed route" }
save_stage 5_route.odb
