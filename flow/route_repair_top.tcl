# Route repair on the routed top
# The ECO stage ends its route after the router's first iteration
# (END_ITERATION in route.mk says why) and may leave a violation on a net
# that it routed; it lists such nets in LEFT_NETS. Here each listed signal
# or clock net has its wires destroyed and is routed again on the
# database of the output swap, with every other wire kept, and the route's
# report is read as the ECO stage reads its own: a violation that names a
# net routed here is printed and its nets listed in
# REPORTS/route_repair/left_nets.txt, for sign-off's routing check to judge.
# A stop on a pin without an access point (DRT-1231) lists that pin's net in
# RESTART_NETS and runs the stage again from its input database with that
# net's wires destroyed too (scripts/eco_attempts.sh).

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set reports [file join $::env(REPORTS) route_repair]
file mkdir $reports
source [file join [file dirname [info script]] eco_restart.tcl]

# The nets that the ECO stage left in violation, the supplies left out
if {![file exists $::env(LEFT_NETS)]} {
  error "route repair: no list $::env(LEFT_NETS)"
}
set file [open $::env(LEFT_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set nets [dict create]
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route repair: no net $name from $::env(LEFT_NETS)"
  }
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets $name $net
  } else {
    puts "route repair: $name is a [$net getSigType] net and keeps its wires"
  }
}
dict for {name net} [restart_nets $block] {
  dict set nets $name $net
}

set left [open [file join $reports left_nets.txt] w]
if {[dict size $nets] == 0} {
  puts "route repair: no net left in violation by the ECO stage"
  close $left
  write_db $::env(OUTPUT_ODB)
  exit
}

# Route the listed nets again, every other wire kept
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
dict for {name net} $nets {
  puts "route repair: reroute $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
route_or_restart $block $reports

# Read the route's report for violations on the nets routed here
set file [open $reports/eco_drc.rpt]
set report [read $file]
close $file
set count 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
  set found [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  if {[llength [lmap name $found {expr {[dict exists $nets $name] ? $name : [continue]}}]] == 0} {
    continue
  }
  incr count
  puts "route repair: violation left between [join $found { and }]"
  foreach name $found {
    puts $left $name
  }
}
close $left
puts "route repair: [dict size $nets] nets routed again, $count violations left on them"
write_db $::env(OUTPUT_ODB)
