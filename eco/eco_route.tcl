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

# Route, and route again after each stop on a pin without access
# On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on a net that the patch did not touch. The nets of those
# pins lose their wires, get new global routes and are routed with the rest
# in the next attempt.
for {set attempt 1} {1} {incr attempt} {
  puts "eco: detailed route attempt $attempt"
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $::env(END_ITERATION) -save_guide_updates -verbose 1 \
      -output_drc $reports/eco_drc.rpt
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set nets [dict create]
  foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $pin from DRT-1231"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  if {[dict size $nets] == 0 || $attempt == $::env(ROUTE_ATTEMPTS)} {
    error "eco: detailed route attempt $attempt failed: $message"
  }
  global_route -start_incremental
  dict for {name net} $nets {
    puts "eco: attempt $attempt stopped on DRT-1231, reroute $name"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

write_db $::env(OUTPUT_ODB)
