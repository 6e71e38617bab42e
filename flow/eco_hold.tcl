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

# Open the rows and the global routes
remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

# Repair hold with the scan enables free, as in the earlier stages
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 $enables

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
detailed_route -droute_end_iter $::env(END_ITERATION) -save_guide_updates -verbose 1 \
  -output_drc $reports/eco_drc.rpt

write_db $::env(OUTPUT_ODB)
