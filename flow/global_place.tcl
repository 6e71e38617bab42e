# Global placement

read_db $::env(INPUT_ODB)
source [file join [file dirname [info script]] timing.tcl]

# Stop on a design that is not ready to place
source [file join [file dirname [info script]] checks.tcl]

# Place for timing and routability
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Report the slack at SS
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_ODB)
