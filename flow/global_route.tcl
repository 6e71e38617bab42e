# First global route

read_db $::env(INPUT_ODB)
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# Route on the top's layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# Keep going past overflow, so that the report shows where it is
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# Report the slack on route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/route_ends.txt

# Find the regions between and around the partitions
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      lappend north [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]
set west [lindex $north 0 0]
set east [lindex $north end 2]
set north_low [lindex $north 0 1]
set north_high [lindex $north 0 3]
set south_low [lindex $south 0 1]
set south_high [lindex $south 0 3]
set regions [list \
  "north strip" [list $west $north_high $east [$core yMax]] \
  "south strip" [list $west [$core yMin] $east $south_low] \
  "middle channel" [list $west $south_high $east $north_low] \
  "west region" [list [$core xMin] [$core yMin] $west [$core yMax]] \
  "east region" [list $east [$core yMin] [$core xMax] [$core yMax]]]
for {set column 1} {$column < [llength $north]} {incr column} {
  set left [lindex $north [expr {$column - 1}] 2]
  set right [lindex $north $column 0]
  lappend regions "channel $column" [list $left $south_low $right $north_high]
}

# Sum the track use of each region and layer from the route guides
set tech [ord::get_db_tech]
array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    foreach {name area} $regions {
      lassign $area x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx <= 0 || $dy <= 0} {
        continue
      }
      set length [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? $dx : $dy}]
      set key "$name,$layer"
      set demand($key) [expr {[info exists demand($key)] ? $demand($key) + $length : $length}]
    }
  }
}

set congestion [open $reports/route_regions.txt w]
puts $congestion [format "%-16s %-6s %12s %12s %8s" region layer used_um track_um use_pct]
foreach {name area} $regions {
  lassign $area x0 y0 x1 y1
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set routing [$tech findLayer $layer]
    set pitch [$routing getPitch]
    if {$layer eq "M2"} {
      set pitch 36
    }
    if {[$routing getDirection] eq "HORIZONTAL"} {
      set capacity [expr {double($x1 - $x0) * ($y1 - $y0) / $pitch}]
    } else {
      set capacity [expr {double($y1 - $y0) * ($x1 - $x0) / $pitch}]
    }
    set used [expr {[info exists demand($name,$layer)] ? $demand($name,$layer) : 0}]
    puts $congestion [format "%-16s %-6s %12.0f %12.0f %8.1f" $name $layer \
      [expr {$used / $dbu}] [expr {$capacity / $dbu}] [expr {100.0 * $used / $capacity}]]
  }
}
close $congestion
puts [read [open $reports/route_regions.txt]]

write_db $::env(OUTPUT_ODB)
