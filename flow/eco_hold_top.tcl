# Hold ECO on the routed top

# Raise the repair's buffer budget
# The top's hold repair needs more buffers than the default 20% of its
# instances (RSZ-0060 at the clock tree stage), so every repair_timing call
# of the shared ECO script gets the top's own budget.
# The repair may also use the kit's hold cells (HOLD_CELLS), as at the clock
# tree stage.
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
# The hold buffers land in the dense west region, where the incremental
# global route of the first ECO run stopped on GRT-0116 after 1,807 new or
# resized cells. The detailed router then works on what overflows, and its
# violations are what the stage is judged by.
rename global_route global_route_default
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_default {*}$args
}

source [file join [file dirname [info script]] eco_hold.tcl]
