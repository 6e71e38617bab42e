# Placement entry checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# Catch constraints that name nothing
if {$sdc_unmatched > 0} {
  lappend failures "names in $::env(SDC) match nothing ($sdc_unmatched warnings)"
}

# Find endpoints without a check and registers without a clock
sta::redirect_string_begin
set constrained [check_setup -verbose -unconstrained_endpoints -no_clock]
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {!$constrained} {
  lappend failures "check_setup finds unconstrained endpoints or unclocked registers"
}

# Check that macros are fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set x [$master getSymmetryX]
  set y [$master getSymmetryY]
  set allowed R0
  if {$x} { lappend allowed MX }
  if {$y} { lappend allowed MY }
  if {$x && $y} { lappend allowed R180 }
  if {[$master getSymmetryR90]} {
    lappend allowed R90
    if {$x} { lappend allowed MXR90 }
    if {$y} { lappend allowed MYR90 }
    if {$x && $y} { lappend allowed R270 }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name has orientation [$inst getOrient], which its LEF does not allow"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Check every supply pin and each grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "the $net grid is not in one piece"
  }
}

foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "checks: [llength $failures] placement entry checks failed"
}
puts "checks: constraints, endpoints, macros and supplies are clean"
