# Clock trunk of the top
#
# The tree builder branches by geometry alone, so a branch net of the first
# tree ran from the channel between u_bank_0 and u_bank_1 across u_bank_0 to
# the west region. The top may cross a partition only upright on M7, so the
# global route took that net round the partition: 191 ps against the 92 ps
# that placement estimated, and the leaves below it came late by about
# 100 ps after the leaves had been balanced.
#
# The trunk keeps every clock wire of the top out of the partitions. The free
# area is cut into regions: the west and east regions (each in a north and a
# south half), the north and south strips and the channel between the rows
# (each in one piece a column), and the channels between the columns (each in
# a north and a south half). Every register and clock gate of the core clock
# goes to the tap of its region, a buffer at the centre of its sinks. The trunk
# joins the clock pin to the taps along the centre lines of the strips, the
# channel between the rows, the channels between the columns and the west and
# east regions, by the shortest way on those lines, with a repeater at every
# branch and at most TRUNK_STEP um apart. The tree builder then builds a tree
# below each tap alone, inside its region. The registers named by TRUNK_GROUP
# form a region of their own wherever they stand: the merge's rows lie on the
# border between the east region's halves, and with a tap in each half its
# compare loop paid 94.7 ps of skew at sign-off.

# Centre lines and regions from the partitions' places
proc trunk_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend xs [list [$box xMin] [$box xMax]]
      lappend ys [list [$box yMin] [$box yMax]]
    }
  }
  set columns [lsort -integer -index 0 -unique $xs]
  set rows [lsort -integer -index 0 -unique $ys]
  if {[llength $columns] != 4 || [llength $rows] != 2} {
    error "trunk: expected 4 columns and 2 rows of partitions, found [llength $columns] and [llength $rows]"
  }
  lassign [lindex $rows 0] south_bottom south_top
  lassign [lindex $rows 1] north_bottom north_top
  set left [$die xMin]
  set right [$die xMax]
  set bottom [$die yMin]
  set top [$die yMax]
  set first [lindex $columns 0 0]
  set last [lindex $columns end 1]
  set geometry [dict create]
  dict set geometry columns $columns
  dict set geometry y_north [expr {($north_top + $top) / 2}]
  dict set geometry y_middle [expr {($south_top + $north_bottom) / 2}]
  dict set geometry y_south [expr {($bottom + $south_bottom) / 2}]
  set vertical [list [expr {($left + $first) / 2}]]
  for {set index 0} {$index < 3} {incr index} {
    lappend vertical [expr {([lindex $columns $index 1] + [lindex $columns [expr {$index + 1}] 0]) / 2}]
  }
  lappend vertical [expr {($last + $right) / 2}]
  dict set geometry vertical $vertical
  set middle [dict get $geometry y_middle]
  # Regions as name, box
  set regions {}
  lappend regions [list west_north [list $left $middle $first $top]]
  lappend regions [list west_south [list $left $bottom $first $middle]]
  lappend regions [list east_north [list $last $middle $right $top]]
  lappend regions [list east_south [list $last $bottom $right $middle]]
  for {set index 0} {$index < 4} {incr index} {
    lassign [lindex $columns $index] x0 x1
    # Each strip piece reaches to the middle of the channels beside it
    set x0 [expr {$index == 0 ? $first : ([lindex $columns [expr {$index - 1}] 1] + $x0) / 2}]
    set x1 [expr {$index == 3 ? $last : ($x1 + [lindex $columns [expr {$index + 1}] 0]) / 2}]
    lappend regions [list north_$index [list $x0 $north_top $x1 $top]]
    lappend regions [list south_$index [list $x0 $bottom $x1 $south_bottom]]
    lappend regions [list middle_$index [list $x0 $south_top $x1 $north_bottom]]
  }
  for {set index 0} {$index < 3} {incr index} {
    set x0 [lindex $columns $index 1]
    set x1 [lindex $columns [expr {$index + 1}] 0]
    lappend regions [list channel_${index}_north [list $x0 $north_bottom $x1 $north_top]]
    lappend regions [list channel_${index}_south [list $x0 $south_bottom $x1 $south_top]]
  }
  dict set geometry regions $regions
  dict set geometry die [list $left $bottom $right $top]
  return $geometry
}

proc trunk_region_of {regions x y} {
  set best ""
  foreach region $regions {
    lassign $region name box
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx == 0 && $dy == 0} {
      return $name
    }
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $name
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# The point of the centre lines nearest to (x, y), as x y line
# Lines: horizontal ones as {h y x0 x1}, upright ones as {v x y0 y1}
proc trunk_lines {geometry} {
  lassign [dict get $geometry die] left bottom right top
  set vertical [dict get $geometry vertical]
  set x_first [lindex $vertical 0]
  set x_last [lindex $vertical end]
  set lines {}
  foreach name {y_north y_middle y_south} {
    lappend lines [list h [dict get $geometry $name] $x_first $x_last]
  }
  foreach x $vertical {
    lappend lines [list v $x [dict get $geometry y_south] [dict get $geometry y_north]]
  }
  return $lines
}

proc trunk_project {lines x y} {
  set best ""
  foreach line $lines {
    lassign $line kind at low high
    if {$kind eq "h"} {
      set px [expr {min(max($x, $low), $high)}]
      set py $at
    } else {
      set px $at
      set py [expr {min(max($y, $low), $high)}]
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Shortest ways from the root point along the centre lines
# The nodes are the crossings of the lines, the root's point and the taps'
# points; an edge joins two neighbouring nodes on one line.
proc trunk_paths {lines root points} {
  set nodes [list $root]
  foreach line $lines {
    lassign $line kind at low high
    if {$kind eq "h"} {
      lappend nodes [list $low $at] [list $high $at]
    } else {
      lappend nodes [list $at $low] [list $at $high]
    }
  }
  foreach a $lines {
    foreach b $lines {
      if {[lindex $a 0] eq "h" && [lindex $b 0] eq "v"} {
        lappend nodes [list [lindex $b 1] [lindex $a 1]]
      }
    }
  }
  set nodes [lsort -unique [concat $nodes $points]]
  # Edges between neighbours on each line
  set edges [dict create]
  foreach line $lines {
    lassign $line kind at low high
    set on {}
    foreach node $nodes {
      lassign $node x y
      if {$kind eq "h" && $y == $at && $x >= $low && $x <= $high} {
        lappend on [list $x $node]
      } elseif {$kind eq "v" && $x == $at && $y >= $low && $y <= $high} {
        lappend on [list $y $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      set a [lindex $on [expr {$index - 1}] 1]
      set b [lindex $on $index 1]
      set length [expr {[lindex $on $index 0] - [lindex $on [expr {$index - 1}] 0]}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  # Dijkstra from the root
  set distance [dict create $root 0]
  set parent [dict create]
  set open [list $root]
  set done [dict create]
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      set through [expr {[dict get $distance $best] + $length}]
      if {[dict exists $done $next]} {
        continue
      }
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $best
        if {[lsearch -exact $open $next] < 0} {
          lappend open $next
        }
      }
    }
  }
  foreach point $points {
    if {![dict exists $distance $point]} {
      error "trunk: no way from the clock pin to ($point)"
    }
  }
  return $parent
}

# Build the trunk and the taps
# Returns the taps' output nets, for clock_tree_synthesis -clk_nets.
proc build_trunk {clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {int($::env(TRUNK_STEP) * $dbu)}]
  set geometry [trunk_geometry]
  set regions [dict get $geometry regions]

  # The sinks of each region
  set sinks_of [dict create]
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    # The registers of one tight loop share a tap of their own, wherever the
    # border between two regions runs through them
    if {[info exists ::env(TRUNK_GROUP)] && [string match $::env(TRUNK_GROUP) [[$iterm getInst] getName]]} {
      dict lappend sinks_of group $iterm
      continue
    }
    dict lappend sinks_of [trunk_region_of $regions $x $y] $iterm
  }

  # Each region's tap sits at the centre of its sinks
  set lines [trunk_lines $geometry]
  set taps {}
  set points {}
  dict for {name sinks} $sinks_of {
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {int($sx / [llength $sinks])}]
    set y [expr {int($sy / [llength $sinks])}]
    set point [trunk_project $lines $x $y]
    lappend taps [list $name $x $y $point $sinks]
    lappend points $point
  }

  # The root point on the north line, below the clock pin
  set pin [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set root [trunk_project $lines $pin_x [dict get $geometry y_north]]
  set parent [trunk_paths $lines $root $points]

  # The trunk's tree: the nodes on the taps' ways, each with its children
  set children [dict create]
  set used [dict create $root 1]
  foreach point $points {
    set node $point
    while {$node ne $root && ![dict exists $used $node]} {
      dict set used $node 1
      set up [dict get $parent $node]
      dict lappend children $up $node
      set node $up
    }
  }

  # A buffer at the root point, fed by the clock pin
  set root_buffer [odb::dbInst_create $block [$db findMaster $::env(TRUNK_BUFFER)] clktrunk_root]
  set root_net [odb::dbNet_create $block clktrunk_root_net]
  $root_net setSigType CLOCK
  [$root_buffer findITerm A] connect $clock_net
  [$root_buffer findITerm Y] connect $root_net
  $root_buffer setLocation [lindex $root 0] [lindex $root 1]
  $root_buffer setPlacementStatus PLACED
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root_buffer} {
      $iterm disconnect
    }
  }

  # Walk down the trunk: a buffer at the root, at every branch and at every
  # tap's point, and repeaters on the way, at most one step apart
  set key [dict create $root 1]
  foreach point $points {
    dict set key $point 1
  }
  dict for {node below} $children {
    if {[llength $below] > 1} {
      dict set key $node 1
    }
  }
  set ::trunk_buffers 0
  set net_at [dict create $root $root_net]
  set queue [list $root]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $children $node]} {
      continue
    }
    foreach child [dict get $children $node] {
      set way [list $node $child]
      while {![dict exists $key $child]} {
        set child [lindex [dict get $children $child] 0]
        lappend way $child
      }
      dict set net_at $child [trunk_wire [dict get $net_at $node] $way $step 1]
      lappend queue $child
    }
  }

  # Each tap is fed from its point on the trunk
  set tap_nets {}
  foreach tap $taps {
    lassign $tap name x y point sinks
    set source [trunk_wire [dict get $net_at $point] [list $point [list $x $y]] $step 0]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(TRUNK_BUFFER)] clktap_$name]
    set net [odb::dbNet_create $block clktap_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets $net
    puts [format "trunk: tap %s at (%.1f, %.1f) um, %d sinks, trunk point (%.1f, %.1f) um" $name \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
      [llength $sinks] [expr {double([lindex $point 0]) / [$block getDbUnitsPerMicron]}] \
      [expr {double([lindex $point 1]) / [$block getDbUnitsPerMicron]}]]
  }
  puts "trunk: [llength $tap_nets] taps, $::trunk_buffers trunk buffers"
  return $tap_nets
}

# One wire of the trunk from a driven net along a way of points joined by
# straight legs (the second leg of a tap's wire runs x first, then y), with
# repeaters at most one step apart and, if last is 1, a buffer at its end;
# returns the net driven at the end
proc trunk_wire {net way step last} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Corners of the way, x first on a leg that is not straight
  set corners [list [lindex $way 0]]
  foreach point [lrange $way 1 end] {
    lassign [lindex $corners end] px py
    lassign $point x y
    if {$px != $x && $py != $y} {
      lappend corners [list $x $py]
    }
    lappend corners $point
  }
  set length 0
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set pieces [expr {max(1, int(ceil(double($length) / $step)))}]
  set count [expr {$last ? $pieces : $pieces - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    # The point at this share of the way
    set along [expr {double($length) * $index / $pieces}]
    for {set leg 1} {$leg < [llength $corners]} {incr leg} {
      lassign [lindex $corners [expr {$leg - 1}]] x0 y0
      lassign [lindex $corners $leg] x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $span || $leg == [llength $corners] - 1} {
        set share [expr {$span ? min(1.0, $along / $span) : 0.0}]
        set x [expr {int($x0 + ($x1 - $x0) * $share)}]
        set y [expr {int($y0 + ($y1 - $y0) * $share)}]
        break
      }
      set along [expr {$along - $span}]
    }
    set name clktrunk_$::trunk_buffers
    set buffer [odb::dbInst_create $block [$db findMaster $::env(TRUNK_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::trunk_buffers
    set net $output
  }
  return $net
}
