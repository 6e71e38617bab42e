# Detailed route of the partition

read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)

# Fill every row ahead of routing
# The router then sees the decap cells, so no wire is drawn too close to them.
# Every threshold flavor is offered, since a gap takes the implant of its
# neighbors.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(END_ITERATION) -save_guide_updates -verbose 1 \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 5

write_db $::env(OUTPUT_ODB)
