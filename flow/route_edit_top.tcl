# Route edits on the routed top
# A few spots keep a violation through every route attempt, since the
# router takes the same access to a pin each time and its single iteration
# after an ECO (END_ITERATION in route.mk) does not move it. EDITS lists,
# for each such spot, the wire pieces to take out of a net and those to put
# in, as the router's own paths and vias in database units:
#   NET remove|add LAYER X1 Y1 X2 Y2    a straight path, centre line
#   NET remove|add VIA X Y              a via of the technology
# A piece to remove must match one path of the net's wire exactly; any
# other difference stops the stage. Once every net is edited, the router's
# checker (drt::check_drc) reads a window around each edited net's pieces,
# and the stage stops if a violation there names an edited net. The checker
# reads the database once in a session, at its first call, so it runs only
# after the edits. Sign-off's routing check, DRC and LVS then judge the
# whole layout.

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports [file join $::env(REPORTS) route_edit]
file mkdir $reports
set margin 1000

# Read the edits, grouped by net
set file [open $::env(EDITS)]
set edits [dict create]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields name action what
  set coords [lrange $fields 3 end]
  if {$action ni {remove add}} {
    error "route edit: $::env(EDITS) line $number: action '$action' is neither remove nor add"
  }
  if {[$tech findVia $what] ne "NULL"} {
    if {[llength $coords] != 2} {
      error "route edit: $::env(EDITS) line $number: a via takes X Y"
    }
    set piece [list via $what {*}$coords]
  } elseif {[$tech findLayer $what] ne "NULL"} {
    if {[llength $coords] != 4} {
      error "route edit: $::env(EDITS) line $number: a path takes X1 Y1 X2 Y2"
    }
    lassign $coords x1 y1 x2 y2
    if {$x1 != $x2 && $y1 != $y2} {
      error "route edit: $::env(EDITS) line $number: a path runs along x or along y"
    }
    set piece [list path $what {*}$coords]
  } else {
    error "route edit: $::env(EDITS) line $number: '$what' is no layer or via of the technology"
  }
  foreach c $coords {
    if {![string is integer -strict $c]} {
      error "route edit: $::env(EDITS) line $number: '$c' is not a coordinate in database units"
    }
  }
  dict lappend edits $name [list $action $piece]
}
close $file
if {[dict size $edits] == 0} {
  error "route edit: $::env(EDITS) lists no edit"
}

# A net's wire as a list of paths, each a list of steps:
#   {start LAYER TYPE} {point X Y} {point X Y EXT} {via NAME} {rect DX1 DY1 DX2 DY2}
# The router writes each path on its own, with no junctions, as DEF does.
proc wire_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route edit: [$net getName] has no wire"
  }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set paths {}
  set path {}
  while 1 {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list start [[$dec getLayer] getName] [$dec getWireType]]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend path [list point {*}[$dec getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend path [list point {*}[$dec getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend path [list via [[$dec getTechVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        set at [$dec getJunctionId]
        lappend path [list rect [$wire getData $at] [$wire getData [expr {$at + 1}]] \
          [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
      } \
      default {
        error "route edit: [$net getName]: the wire holds a step (code $op) that this stage does not copy"
      }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

# The piece that a path draws: {path LAYER X1 Y1 X2 Y2}, {via NAME X Y},
# or {} for a path of another form
proc path_piece {path} {
  set kinds [lmap step $path {lindex $step 0}]
  set layer [lindex $path 0 1]
  if {$kinds eq {start point point} && [llength [lindex $path 1]] == 3 && [llength [lindex $path 2]] == 3} {
    return [list path $layer {*}[lrange [lindex $path 1] 1 2] {*}[lrange [lindex $path 2] 1 2]]
  }
  if {$kinds eq {start point via}} {
    return [list via [lindex $path 2 1] {*}[lrange [lindex $path 1] 1 2]]
  }
  return {}
}

proc write_paths {net paths} {
  set wire [$net getWire]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set tech [ord::get_db_tech]
  foreach path $paths {
    foreach step $path {
      switch -- [lindex $step 0] {
        start { $enc newPath [$tech findLayer [lindex $step 1]] [lindex $step 2] }
        point { $enc addPoint {*}[lrange $step 1 end] }
        via { $enc addTechVia [$tech findVia [lindex $step 1]] }
        rect { $enc addRect {*}[lrange $step 1 end] }
      }
    }
  }
  $enc end
}

# The window of a net's edits, grown by the margin, in database units
proc edit_window {pieces margin} {
  set xs {}
  set ys {}
  foreach item $pieces {
    set piece [lindex $item 1]
    if {[lindex $piece 0] eq "via"} {
      lappend xs [lindex $piece 2]
      lappend ys [lindex $piece 3]
    } else {
      lappend xs [lindex $piece 2] [lindex $piece 4]
      lappend ys [lindex $piece 3] [lindex $piece 5]
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# The violations in a window: a list of {type sources layer bbox}
proc window_markers {window report} {
  drt::check_drc -box $window -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  foreach {- type sources bbox layer} [regexp -all -inline -line \
      {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)} $text] {
    lappend markers [list $type $sources $layer $bbox]
  }
  if {[regexp -all {violation type:} $text] != [llength $markers]} {
    error "route edit: $report holds a violation that this stage cannot read"
  }
  return $markers
}

proc names_net {marker name} {
  return [expr {[lsearch -exact [regexp -all -inline {\S+} [lindex $marker 1]] "net:$name"] >= 0}]
}

set failed 0
dict for {name pieces} $edits {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route edit: no net $name"
  }
  set paths [wire_paths $net]
  foreach item $pieces {
    lassign $item action piece
    if {$action eq "remove"} {
      set found [lsearch -all -exact [lmap path $paths {path_piece $path}] $piece]
      if {[llength $found] != 1} {
        error "route edit: $name: [llength $found] paths match the piece to remove '$piece'; the wire differs from the one this edit was written for"
      }
      set paths [lreplace $paths [lindex $found 0] [lindex $found 0]]
      puts "route edit: $name: removed $piece"
    } else {
      if {[lindex $piece 0] eq "via"} {
        lassign $piece - via x y
        set bottom [[[$tech findVia $via] getBottomLayer] getName]
        lappend paths [list [list start $bottom ROUTED] [list point $x $y] [list via $via]]
      } else {
        lassign $piece - layer x1 y1 x2 y2
        lappend paths [list [list start $layer ROUTED] [list point $x1 $y1] [list point $x2 $y2]]
      }
      puts "route edit: $name: added $piece"
    }
  }
  write_paths $net $paths
}
dict for {name pieces} $edits {
  set window [edit_window $pieces $margin]
  set markers [window_markers $window $reports/$name.rpt]
  set left [lmap marker $markers {expr {[names_net $marker $name] ? $marker : [continue]}}]
  puts "route edit: $name: [llength $left] violations on the net in the window $window, [llength $markers] in all"
  foreach marker $left {
    puts "route edit: $name: violation left: [join $marker {, }]"
    set failed 1
  }
}
if {$failed} {
  error "route edit: an edited net is still in violation"
}
write_db $::env(OUTPUT_ODB)
