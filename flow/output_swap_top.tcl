# Output paths of the routed top: threshold swaps for flat timing
#
# Flat timing counts the output budgets from the mean clock arrival over
# every register of the assembled element, the partitions' included, and
# the top alone from the mean over its own registers. On the layout of
# commit 37ac27e the first lay about 12 ps earlier on the output
# ingress_fill[27], which met setup by +6.3 ps at the top and missed it by
# 5.8 ps in flat timing. On the extracted route, each cell on a path from a
# core-clock register to a data output with less than OUTPUT_SETUP_MARGIN ps
# of setup slack at SS takes its SLVT twin, whose footprint and pins are
# those of the LVT and RVT cells, so no wire changes. The stage stops if
# hold at either corner falls under HOLD_MARGIN ps where it was above it.

read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set db [ord::get_db]
set block [ord::get_db_block]

set hold_before [dict create]
foreach scene {slow fast} {
  dict set hold_before $scene [sta::worst_slack -min -scene $scene]
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend outputs $port
  }
}

# Take the pins of each path before any further query, which can free it
set paths [find_timing_paths -to $outputs -path_delay max -scenes slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $::env(OUTPUT_SETUP_MARGIN)]
set cells [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
    }
  }
}
puts "swap: [llength $paths] outputs under $::env(OUTPUT_SETUP_MARGIN) ps of setup at SS"

set swapped 0
dict for {name inst} $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master - base]} {
    continue
  }
  if {[string match SDF* $base] || [string match DFF* $base] || [string match ICG* $base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  puts "swap: $name $master to ${base}_ASAP7_75t_SL"
  incr swapped
}

foreach scene {slow fast} {
  set after [sta::worst_slack -min -scene $scene]
  puts [format "swap: hold at %s %.1f ps before, %.1f ps after" $scene [dict get $hold_before $scene] $after]
  if {$after < $::env(HOLD_MARGIN) && $after < [dict get $hold_before $scene]} {
    error "swap: hold at $scene fell to $after ps"
  }
}
set slacks [lmap path [find_timing_paths -to $outputs -path_delay max -scenes slow -group_path_count 1000 \
  -endpoint_path_count 1] {get_property $path slack}]
puts [format "swap: %d cells swapped; worst output setup at SS %.1f ps" $swapped [tcl::mathfunc::min {*}$slacks]]
report_stage output_swap

write_db $::env(OUTPUT_ODB)
