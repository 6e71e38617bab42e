# Floorplan

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Sum the cells, each flop at the size of the scan twin it gets later
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend partitions $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, cells %.1f um2 with scan flops, macros %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]

# Size the die
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)

if {$::env(DESIGN) eq "sbs"} {
  # Fit two rows of four partitions between the strips, die twice as wide as high
  set partition [lindex $partitions 0]
  set bank_width [expr {double([$partition getWidth]) / $dbu}]
  set bank_height [expr {double([$partition getHeight]) / $dbu}]
  set channel $::env(CHANNEL_WIDTH)
  set strip $::env(STRIP_HEIGHT)
  set die_height [snap_up [expr {2 * $bank_height + $channel + 2 * $strip + 2 * $margin_y}] $::env(HEIGHT_STEP)]
  set die_width [snap_up [expr {2 * $die_height}] $::env(WIDTH_STEP)]
  set sides [expr {$die_width - 2 * $margin_x - 4 * $bank_width - 3 * $channel}]
  set free_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $macro_area}]
  puts [format "floorplan: partition %.3f x %.3f um, west and east regions %.1f um together" \
    $bank_width $bank_height $sides]
  puts [format "floorplan: top cells fill %.1f%% of the area outside the partitions" \
    [expr {100 * $cell_area / $free_area}]]
  if {$sides < 2 * $channel} {
    error "floorplan: west and east regions leave only $sides um"
  }
} else {
  # Size the core from the starting utilization, then snap it to the die steps
  set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
  set core_width [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
  set core_height [expr {$core_width * $::env(ASPECT_RATIO)}]
  set die_width [snap_up [expr {$core_width + 2 * $margin_x}] $::env(WIDTH_STEP)]
  set die_height [snap_up [expr {$core_height + 2 * $margin_y}] $::env(HEIGHT_STEP)]
}

set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(MAKE_TRACKS)

write_db $::env(OUTPUT_ODB)
