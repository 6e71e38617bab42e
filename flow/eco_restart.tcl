# ECO route restarts
# A detailed route on a routed database can stop with DRT-1231 (a pin
# without an access point) on a net that the ECO did not touch. A second
# detailed_route in the same session routed the whole top again (21,948
# violations at its first iteration), so the nets of those pins are listed
# in RESTART_NETS and the stage exits with status 3. scripts/eco_attempts.sh
# then runs it again from its input database, and that run destroys the
# listed nets' wires next to its own.

# Return the nets that an earlier attempt listed, by name
proc restart_nets {block} {
  set nets [dict create]
  if {![file exists $::env(RESTART_NETS)]} {
    return $nets
  }
  set file [open $::env(RESTART_NETS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name from $::env(RESTART_NETS)"
    }
    puts "eco: reroute $name, whose pin had no access point in an earlier attempt"
    dict set nets $name $net
  }
  return $nets
}

# Route, or list the nets of the pins without access and exit with status 3
proc route_or_restart {block reports} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $::env(END_ITERATION) -save_guide_updates -verbose 1 \
      -output_drc $reports/eco_drc.rpt
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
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
