# Detailed route of the patched database

read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow corners.tcl]

set reports $::env(REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Refill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Drop the wires of the nets whose pins lost their access points in an
# earlier attempt, with new global routes for them
source [file join [file dirname [info script]] .. flow eco_restart.tcl]
set nets [restart_nets $block]
if {[dict size $nets] > 0} {
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

# Route, or start again after a stop on a pin without access
route_or_restart $block $reports

write_db $::env(OUTPUT_ODB)
