# Router markers on the nets that the patch stage left unrouted
#
# The patch stage drops the wires of every net that the patch touches, and
# the detailed route draws them. The route also reports markers on the
# routed top's untouched nets, which sign-off's routing check does not find
# (see the top's routing record), so only the markers on a net without
# wires in the patched database (PATCH_ODB) are kept, for the repair stage
# to route again. Every block of the route's report (ROUTE_DRC) must parse;
# the kept blocks go to MARKERS unchanged.

read_db $::env(PATCH_ODB)
set block [ord::get_db_block]
set unrouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
    dict set unrouted [$net getName] 1
  }
}
if {[dict size $unrouted] == 0} {
  error "patch_markers: no unrouted net in $::env(PATCH_ODB)"
}

if {![file exists $::env(ROUTE_DRC)]} {
  error "patch_markers: no route report $::env(ROUTE_DRC)"
}
set file [open $::env(ROUTE_DRC)]
set lines [split [read $file] "\n"]
close $file

# A block is a "violation type" line, its srcs line and its bbox line
set blocks {}
set block_lines {}
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match "violation type:*" $line]} {
    if {[llength $block_lines] > 0} {
      lappend blocks $block_lines
    }
    set block_lines [list $line]
  } elseif {[regexp {^\s+(srcs:|bbox =)} $line] && [llength $block_lines] > 0} {
    lappend block_lines $line
  } else {
    error "patch_markers: unparsed line in $::env(ROUTE_DRC): $line"
  }
}
if {[llength $block_lines] > 0} {
  lappend blocks $block_lines
}

set kept 0
set nets [dict create]
set out [open $::env(MARKERS).tmp w]
foreach block_lines $blocks {
  if {[llength $block_lines] != 3 || ![regexp {^\s+srcs:} [lindex $block_lines 1]]} {
    error "patch_markers: marker without srcs and bbox: [lindex $block_lines 0]"
  }
  set names [lmap {- name} [regexp -all -inline {net:(\S+)} [lindex $block_lines 1]] {set name}]
  set on_patch 0
  foreach name $names {
    if {[dict exists $unrouted $name]} {
      set on_patch 1
      dict set nets $name 1
    }
  }
  if {$on_patch} {
    puts $out [join $block_lines "\n"]
    incr kept
  }
}
close $out
file rename -force $::env(MARKERS).tmp $::env(MARKERS)
puts "patch_markers: [llength $blocks] markers, $kept on [dict size $nets] of the\
  [dict size $unrouted] nets that the patch stage left unrouted"
