# Top detailed routing, in a session of its own
source flow/common/session.tcl
open_stage 5_global.odb
set_parasitic_models

# Legalizing after each repair moves and flips cells, and a detailed route in the repairs'
# session took the access points of their first sites and left pins unreached (DRT-0206). Here
# pin access is computed afresh, and the global route follows it.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -congestion_iterations 10 -congestion_report_file $build_dir/reports/5_global_final_congestion.rpt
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
