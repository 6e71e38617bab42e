# Hold ECO on the routed partition

read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set reports $::env(REPORTS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Time the routed wires at both corners
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_stage eco_before

# Note each cell and its master ahead of the repair
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Open the global routes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

# Repair setup on the routed wires
# The detailed route lost 11 ps against global route on the top's merge
# compare, so the last few endpoints are mended here, ahead of hold.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold with the scan enables free, as in the earlier stages
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 $enables

# Take the fill out only around the new and resized cells, so that the rest
# of the rows and the wires beside them stay as routed
set window [expr {round($::env(FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach window_box $boxes {
    lassign $window_box x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "eco: $removed fill cells taken out around [llength $boxes] new or resized cells"

# Sort cells into unchanged and new or resized
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new or resized"

# Legalize only the changed cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a changed cell
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}

# Drop the wires of the nets that the detailed route left in violation too,
# so that the ECO's route draws them afresh. On the top two scan-enable nets
# stayed 0.018 um too close to a supply via stack on M3 through the router's
# last 50 iterations, at the output pins of their BUFx16f repeaters.
if {![file exists $::env(ROUTE_DRC)]} {
  error "eco: no detailed route report $::env(ROUTE_DRC)"
}
set file [open $::env(ROUTE_DRC)]
set report [read $file]
close $file
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name from $::env(ROUTE_DRC)"
  }
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched $name]} {
    puts "eco: reroute $name, left in violation by the detailed route"
    dict set touched $name $net
  }
}

# Drop the wires of the nets whose pins lost their access points in an
# earlier attempt of this stage
source [file join [file dirname [info script]] eco_restart.tcl]
dict for {name net} [restart_nets $block] {
  dict set touched $name $net
}
dict for {name net} $touched {
  puts "eco: reroute $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Refill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Route the dropped nets again
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the dropped nets, or start again after a stop on a pin without access
route_or_restart $block $reports

write_db $::env(OUTPUT_ODB)
