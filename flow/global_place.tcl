# Global placement

read_db $::env(INPUT_ODB)
source [file join [file dirname [info script]] timing.tcl]

# Stop on a design that is not ready to place
source [file join [file dirname [info script]] checks.tcl]

# Place for timing and routability
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Pin the cluster registers in rows east of the partitions, at mid height
# Without this the merge registers spread along both strips next to their
# banks' candidate pins, and the winner compare pays for the wire between
# them. The bank-to-merge paths carry wire alone for a whole cycle, so the
# distance is moved there. The registers stay FIRM for global placement only.
set cluster {}
if {[info exists ::env(CLUSTER_FLOPS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match $::env(CLUSTER_FLOPS) [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend cluster $inst
    }
  }
  if {![llength $cluster]} {
    error "cluster: no register matches $::env(CLUSTER_FLOPS)"
  }

  # Find the east edge of the partitions and the core's middle row
  set east_limit 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set east_limit [expr {max($east_limit, [[$inst getBBox] xMax])}]
    }
  }
  set left [expr {$east_limit + round($::env(CLUSTER_GAP) * $dbu)}]
  set right [expr {$left + round($::env(CLUSTER_WIDTH) * $dbu)}]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]

  # Fill rows outward from the middle
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows [list [expr {abs([$box yMin] - $middle)}] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set queue $cluster
  foreach row $rows {
    set x $left
    set site [[$row getSite] getWidth]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [expr {(([[$inst getMaster] getWidth] + $site - 1) / $site) * $site}]
      if {$x + $width > $right} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      set queue [lrange $queue 1 end]
    }
    if {![llength $queue]} {
      break
    }
  }
  if {[llength $queue]} {
    error "cluster: [llength $queue] of [llength $cluster] registers found no row"
  }
  puts [format "cluster: %d registers of %s from x %.2f um around y %.2f um" [llength $cluster] \
    $::env(CLUSTER_FLOPS) [expr {double($left) / $dbu}] [expr {double($middle) / $dbu}]]
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Release the cluster to detailed placement
foreach inst $cluster {
  $inst setPlacementStatus PLACED
}

# Report the slack at SS
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_ODB)
