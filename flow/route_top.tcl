# Global route of the top

read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set reports $::env(REPORTS)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
write_guides $reports/route.guide

estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair setup and electrical limits, and route the changes again
# The setup repairs keep every buffer that is in place: with buffer removal,
# the incremental route after the first repair stopped on GRT-0228 (an
# edge's usage wrapped to 65535) in each of two runs of commit 254f674, and
# without it, it ended.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_first_repair

# Repair the electrical limits and setup once more on the new routes
# The setup repair left the clear and header nets into the south partitions,
# which met the 320 ps limit before it, at up to 1.27 ns at their pins (on
# the views of commit 3cd7bb4). Both electrical repairs keep SLEW_MARGIN
# percent below the limit, because the nets that they buffer are routed
# again afterwards: without the margin, a header net that the repair took
# to 320 ps reached 420 ps on its new route. The first setup repair judges
# its new nets by placement, and on the routes they took, setup at SS fell
# from -31.6 to -50.7 ps (header_timestamp into u_bank_4), so the second
# repairs setup on the routed estimate.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route_repaired

# Repair hold on the global routes, and route what it changed
# The repair reads the global-route parasitics (a new net is estimated from
# its placement). On the tree built by the stock builder, hold at FF fell
# from +6 ps after the tree to -92 ps here, on ingress and scan paths, and
# the repair under incremental routing had not finished its first pass over
# 3,914 endpoints after 15 minutes, so the whole design was routed again
# after it. On the trunk, hold at FF is within a few ps of its margin here,
# and a whole second route moved setup by up to 60 ps on nets that the
# repair had not touched (u_core_registers.sent_count[31], -24.6 to
# -87.2 ps), so only the changed nets are routed again.
global_route -start_incremental
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
set_case_analysis 0 $enables
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_hold.rpt
write_guides $reports/route.guide

estimate_parasitics -global_routing
report_stage global_route

write_db $::env(OUTPUT_ODB)
