# Service-class patch on the routed top

# Give the repairs the top's buffer budget and hold cells
# As in the top's hold ECO, every repair_timing call may use the kit's hold
# cells and HOLD_BUFFER_PERCENT of the instances, because the default 20%
# stops the hold repair with RSZ-0060.
rename repair_timing repair_timing_default
proc repair_timing {args} {
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  repair_timing_default {*}$args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  if {$::env(HOLD_CELLS) ne ""} {
    set_dont_use $::env(HOLD_CELLS)
  }
}

# Let the incremental global route end with overflow
# The top's west region overflowed in the incremental global route of its
# hold ECO (GRT-0116), and the detailed router then cleared it.
rename global_route global_route_default
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_default {*}$args
}

source [file join [file dirname [info script]] eco_place.tcl]
