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
# earlier attempt (see the route below), with new global routes for them
if {[file exists $::env(RESTART_NETS)]} {
  global_route -start_incremental
  set file [open $::env(RESTART_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name from $::env(RESTART_NETS)"
    }
    puts "eco: reroute $name, whose pin had no access point in an earlier attempt"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $file
  global_route -end_incremental
}

# Route, and start again after a stop on a pin without access
# On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on a net that the patch did not touch. A second
# detailed_route in the same session starts from a router that has dropped
# every wire, so the nets of those pins are listed in RESTART_NETS and the
# route exits with status 3: scripts/eco_attempts.sh then runs it again
# from its input database, with those nets' wires destroyed as well.
utl::teeStringBegin
set failed [catch {
  detailed_route -droute_end_iter $::env(END_ITERATION) -save_guide_updates -verbose 1 \
    -output_drc $reports/eco_drc.rpt
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set nets {}
  foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on pin $pin from DRT-1231"
    }
    set name [[$iterm getNet] getName]
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  if {[llength $nets] == 0} {
    error "eco: detailed route failed: $message"
  }
  set file [open $::env(RESTART_NETS) a]
  foreach name $nets {
    puts "eco: the route stopped on DRT-1231 at a pin of $name"
    puts $file $name
  }
  close $file
  exit 3
}

write_db $::env(OUTPUT_ODB)
