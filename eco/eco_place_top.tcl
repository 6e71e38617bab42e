# Service-class patch on the routed top

# Give the repairs the top's buffer budget and hold cells
# As in the top's hold ECO, every repair_timing call may use the kit's hold
# cells and HOLD_BUFFER_PERCENT of the instances, because the default 20%
# stops the hold repair with RSZ-0060.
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
# The top's west region overflowed in the incremental global route of its
# hold ECO (GRT-0116), and the detailed router then cleared it.
rename global_route global_route_default
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_default {*}$args
}

# Take new cells out of the partitions before legalizing them
# The patch places each new cell at the centre of its pins, and a merge
# compare whose pins reach two partitions can land inside one: eco_cell_43
# at (280.8, 86.9) um lay in u_bank_6 and eco_cell_49 at (324.9, 90.4) um
# in u_bank_7, which the legalizer could not bring out (DPL-0036). Each
# cell that the legalizer may move and whose centre lies in a partition is
# first set just outside the partition's nearest edge, and the fill within
# FILL_WINDOW um of its new place is taken out, as the shared script does
# around the cells where the patch put them (moved without it, the two
# cells still found no free site).
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set gap [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set window [expr {round($::env(FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set cx [expr {($x + [$box xMax]) / 2}]
    set cy [expr {($y + [$box yMax]) / 2}]
    set width [$box getDX]
    set height [$box getDY]
    foreach partition $partitions {
      if {$cx <= [$partition xMin] || $cx >= [$partition xMax] || $cy <= [$partition yMin] || $cy >= [$partition yMax]} {
        continue
      }
      set best {}
      foreach {nx ny} [list \
          $x [expr {[$partition yMax] + $gap}] \
          $x [expr {[$partition yMin] - $gap - $height}] \
          [expr {[$partition xMax] + $gap}] $y \
          [expr {[$partition xMin] - $gap - $width}] $y] {
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      lassign $best - nx ny
      $inst setLocation $nx $ny
      lappend boxes [list [expr {$nx - $window}] [expr {$ny - $window}] \
        [expr {$nx + $width + $window}] [expr {$ny + $height + $window}]]
      puts [format "eco: %s moved out of a partition to (%.1f, %.1f) um" [$inst getName] \
        [expr {double($nx) / [$block getDbUnitsPerMicron]}] [expr {double($ny) / [$block getDbUnitsPerMicron]}]]
      break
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
  if {[llength $boxes] > 0} {
    puts "eco: $removed fill cells taken out around [llength $boxes] cells moved out of the partitions"
  }
  detailed_placement_default {*}$args
}

source [file join [file dirname [info script]] eco_place.tcl]
