# Timing views and constraints

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read the constraints and keep every message, so that a name that
# matches nothing can stop the flow at global placement
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set sdc_unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_messages]

source $::env(SET_RC)
