# Congestion map of the first global route

if {![file exists $::env(INPUT_ODB)]} {
  puts "congestion: no database at $::env(INPUT_ODB)"
  exit 1
}
read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Cut the die into tiles
set tile [expr {round($::env(TILE_SIZE) * $dbu)}]
set columns [expr {([$die dx] + $tile - 1) / $tile}]
set rows [expr {([$die dy] + $tile - 1) / $tile}]
puts "congestion: $columns x $rows tiles of $::env(TILE_SIZE) um"

# Take the pitch and direction of each signal layer
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set lowest [[$tech findLayer $bottom] getRoutingLevel]
set highest [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    continue
  }
  set name [$layer getName]
  lappend layers $name
  set pitch($name) [$layer getPitch]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

# Count M2 at its 36 nm track pitch, as the region report of the global
# route does, so that the two reports agree.
if {[info exists pitch(M2)]} {
  set pitch(M2) [expr {round(0.036 * $dbu)}]
}

# Spread each guide over the tiles it covers
array set used {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![info exists pitch($layer)]} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set x0 [expr {[$box xMin] - [$die xMin]}]
    set y0 [expr {[$box yMin] - [$die yMin]}]
    set x1 [expr {[$box xMax] - [$die xMin]}]
    set y1 [expr {[$box yMax] - [$die yMin]}]

    # A guide stands for one track along the layer direction, so across
    # that direction its length is shared out by the overlap.
    set across [expr {$horizontal($layer) ? $y1 - $y0 : $x1 - $x0}]
    if {$across <= 0} {
      continue
    }
    set first_column [expr {max(0, $x0 / $tile)}]
    set last_column [expr {min($columns - 1, ($x1 - 1) / $tile)}]
    set first_row [expr {max(0, $y0 / $tile)}]
    set last_row [expr {min($rows - 1, ($y1 - 1) / $tile)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set dx [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set dy [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
        set key $layer,$column,$row
        set length [expr {double($dx) * $dy / $across}]
        set used($key) [expr {[info exists used($key)] ? $used($key) + $length : $length}]
      }
    }
  }
}
puts "congestion: $guides route guides on $::env(SIGNAL_LAYERS)"
if {$guides == 0} {
  puts "congestion: the database holds no route guides, run the global route first"
  exit 1
}

# Write the partition outlines
set map [open $::env(MAP) w]
puts $map "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $map "partition [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
  }
}

# Write the worst layer of every tile
set worst {0 {}}
for {set column 0} {$column < $columns} {incr column} {
  set x0 [expr {[$die xMin] + $column * $tile}]
  set x1 [expr {min([$die xMax], $x0 + $tile)}]
  for {set row 0} {$row < $rows} {incr row} {
    set y0 [expr {[$die yMin] + $row * $tile}]
    set y1 [expr {min([$die yMax], $y0 + $tile)}]
    set usage 0.0
    set fullest [lindex $layers 0]
    foreach layer $layers {
      set tracks [expr {double($x1 - $x0) * ($y1 - $y0) / $pitch($layer)}]
      set key $layer,$column,$row
      set share [expr {[info exists used($key)] ? 100.0 * $used($key) / $tracks : 0.0}]
      if {$share > $usage} {
        set usage $share
        set fullest $layer
      }
    }
    puts $map [format "tile %d %d %d %d %.1f %s" $x0 $y0 $x1 $y1 $usage $fullest]
    if {$usage > [lindex $worst 0]} {
      set worst [list $usage [format "%s at (%.1f, %.1f) um" $fullest \
        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]]
    }
  }
}
close $map
puts [format "congestion: worst tile %.1f%% on %s" {*}$worst]
puts "congestion: wrote $::env(MAP)"
