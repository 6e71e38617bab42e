# Detailed placement

read_db $::env(INPUT_ODB)
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# Set up the resizer
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires. The scan enables are
# held constant in this mode, and repair_design leaves a constant net alone,
# so lift the case analysis on them until the repair is done.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_design
set_case_analysis 0 $enables

# Put spare groups beside the anchor logic, spread from south to north
set anchors {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_ANCHOR) [$inst getName]]} {
    set box [$inst getBBox]
    lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $anchors] < $::env(SPARE_GROUPS)} {
  error "spares: only [llength $anchors] instances match $::env(SPARE_ANCHOR)"
}
set anchors [lsort -integer -index 1 $anchors]
set size [expr {[llength $anchors] / $::env(SPARE_GROUPS)}]

# At the top the merge spreads toward the partitions, so keep its spares in
# the east region beside it, clear of the channels
set east_limit 0
if {$::env(SPARE_EAST_OF_PARTITIONS)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set east_limit [expr {max($east_limit, [[$inst getBBox] xMax] + 2 * $dbu)}]
    }
  }
}
set spares 0
set untouchable {}
for {set group 0} {$group < $::env(SPARE_GROUPS)} {incr group} {
  set members [lrange $anchors [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set x [expr {max($east_limit, round([tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double($size)))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double($size))}]

  # Tie every spare input low
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set number 0
  foreach name $::env(SPARE_CELLS) {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
    incr number
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend untouchable $inst
  }
  incr spares $number
  puts [format "spares: group %d of %d cells at (%.1f, %.1f) um" $group $number \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Connect the supplies first, since global_connect skips untouchable cells
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_ends.txt
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Count cells by kind
array set count {cells 0 area 0.0 flops 0 buffers 0 inverters 0 gates 0 taps 0 tap_area 0.0 macros 0 macro_area 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr count(macros)
    set count(macro_area) [expr {$count(macro_area) + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr count(taps)
    set count(tap_area) [expr {$count(tap_area) + $area}]
    continue
  }
  incr count(cells)
  set count(area) [expr {$count(area) + $area}]
  switch -glob $name {
    SDF* - DFF* { incr count(flops) }
    BUF* - HB* { incr count(buffers) }
    INV* { incr count(inverters) }
    ICG* { incr count(gates) }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set summary [open $reports/place_summary.txt w]
foreach {key value} [list \
    cells $count(cells) \
    flops $count(flops) \
    buffers $count(buffers) \
    inverters $count(inverters) \
    clock_gates $count(gates) \
    spares $spares \
    taps $count(taps) \
    macros $count(macros) \
    cell_area_um2 [format %.1f $count(area)] \
    macro_area_um2 [format %.1f $count(macro_area)] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100 * ($count(area) + $count(tap_area) + $count(macro_area)) / $core_area}]] \
    setup_wns_ps [format %.1f [sta::worst_slack -max]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]]] {
  puts "place: $key $value"
  puts $summary "$key $value"
}
close $summary

# Write the outlines for the layout picture
set map [open $reports/place_map.txt w]
set die [$block getDieArea]
puts $map "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $map "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  switch -glob -- $name {
    TAPCELL* { continue }
    SDF* - DFF* { set kind flop }
    BUF* - INV* - HB* { set kind buffer }
    default { set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "logic"}] }
  }
  if {[string match spare_* [$inst getName]]} {
    set kind spare
  }
  set box [$inst getBBox]
  puts $map "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $map "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $map

write_db $::env(OUTPUT_ODB)
