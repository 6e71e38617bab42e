# Clock tree of the top and timing repair

read_db $::env(INPUT_ODB)
set ::clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Estimate clock wires on M5, at 19 ohm/um rather than the platform's 51
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

source [file join [file dirname [info script]] clock_balance.tcl]

# Bring back the logic cells that placement left beyond their pins
# The global placement of commit 254f674 left the inverters that drive the
# dispatch's timestamp bit 7 and eligible flag to the eight partitions at
# the east edge, 65 and 49 um beyond every pin that they read or drive,
# while the register that feeds each stands in the west region: the
# timestamp bit ran 380 um east and back through twelve buffers and missed
# setup at SS by 51.8 ps at global route. A cell counts as stranded when it
# lies more than STRANDED_DISTANCE um outside the box of its logical pins,
# seen through the resizer's buffers (place*, wire*, rebuffer*, split*): the
# cells that drive its inputs and the pins that its outputs reach. Its
# inputs then read the nets of those drivers, the buffers on its outputs are
# taken out, and it is put at the driver nearest to the centre of its loads,
# for the legalization below and the repairs after the tree to buffer its
# nets again; buffers left without a load go. Clock gates, registers, ties
# and spare cells stay where they are.
proc resizer_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern {place* wire* rebuffer* split*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc logical_loads {net points_name buffers_name} {
  upvar 1 $points_name points $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[resizer_buffer $inst]} {
      lappend buffers $inst
      logical_loads [[$inst findITerm Y] getNet] points buffers
    } else {
      lassign [$iterm getAvgXY] - x y
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] - x y
    lappend points [list $x $y]
  }
}
proc logical_driver {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] - x y
        return [list $x $y $net]
      }
      return ""
    }
    set inst [$driver getInst]
    if {![resizer_buffer $inst]} {
      lassign [$driver getAvgXY] - x y
      return [list $x $y $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}
# Find a cell's logical drivers (each with the pin that reads it and the
# driver's net), its logical loads, the buffers on its outputs and how far
# it lies outside the box of those pins
proc cell_reach {inst} {
  set drivers {}
  set sources {}
  set loads {}
  set buffers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set point [logical_driver $net]
      if {$point ne ""} {
        lappend drivers $point
        lappend sources $iterm [lindex $point 2]
      }
    } elseif {[$iterm isOutputSignal]} {
      logical_loads $net loads buffers
    }
  }
  if {![llength $drivers] || ![llength $loads]} {
    return ""
  }
  set points [concat $drivers $loads]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lassign [$inst getLocation] x y
  set dx [expr {max([tcl::mathfunc::min {*}$xs] - $x, 0, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max([tcl::mathfunc::min {*}$ys] - $y, 0, $y - [tcl::mathfunc::max {*}$ys])}]
  return [list $drivers $sources $loads $buffers [expr {$dx + $dy}]]
}
set far [expr {$::env(STRANDED_DISTANCE) * $dbu}]
# Find the cells first, since bringing one back destroys buffers
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [resizer_buffer $inst] || [$inst getPlacementStatus] ne "PLACED"
      || [string match spare_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set kept 0
  foreach pattern {TAP* FILL* DECAP* TIE* ICG* SDF* DFF*} {
    if {[string match $pattern [$master getName]]} {
      set kept 1
    }
  }
  set reach [expr {$kept ? "" : [cell_reach $inst]}]
  if {$reach ne "" && [lindex $reach 4] > $far} {
    lappend candidates $inst
  }
}
set stranded 0
foreach inst $candidates {
  lassign [cell_reach $inst] drivers sources loads buffers distance
  set cx [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / double([llength $loads])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / double([llength $loads])}]
  set best ""
  foreach point $drivers {
    lassign $point px py
    set gap [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $point
      set best_gap $gap
    }
  }
  foreach {iterm source} $sources {
    if {[$iterm getNet] ne $source} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  foreach buffer $buffers {
    set source [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
      error "cts: buffer [$buffer getName] of a stranded cell drives port [$bterm getName]"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  lassign [$inst getLocation] x y
  lassign $best bx by -
  $inst setLocation [expr {round($bx)}] [expr {round($by)}]
  puts [format "cts: %s (%s) stood %.1f um beyond its pins at (%.1f, %.1f) um; read from its drivers, %d buffers on its outputs taken out, moved to (%.1f, %.1f) um" \
    [$inst getName] [[$inst getMaster] getName] [expr {$distance / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [llength $buffers] [expr {$bx / $dbu}] [expr {$by / $dbu}]]
  incr stranded
}
puts "cts: $stranded stranded cells brought back"
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![resizer_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed} {
    puts "cts: removed $removed resizer buffers left without a load"
  }
}
detailed_placement

# Detach the partition clock pins
# The partitions are hung on the tree once it is built, at the point that
# makes up for their own insertion delay.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set partition_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_clocks $iterm
  }
}
foreach iterm $partition_clocks {
  $iterm disconnect
}
puts "cts: [llength $partition_clocks] partition clock pins detached"

# Give every partition pin that a tie cell drives a tie cell of its own
# Synthesis keeps one TIEHI and one TIELO for the whole top, and their nets
# run to the bank_index pins of all eight partitions, which placement left at
# up to 2.4 ns of slew against the 320 ps limit. Each copy starts on its pin
# and is legalized with the tree; the spare cells keep their own ties.
set tie_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set port [[$output getMTerm] getName]
  foreach iterm [[$output getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name tie_[$inst getName]_$tie_copies
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm $port] connect $net
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    incr tie_copies
  }
  if {[llength [[$output getNet] getITerms]] == 1} {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "cts: $tie_copies partition pins given a tie cell of their own"

# Give every input port that meets logic a buffer of its own
# The APB inputs went straight to the address decode and the write data
# registers, since nothing repairs their slow paths. The clock ports keep
# their roots.
source [file join [file dirname [info script]] port_buffers.tcl]
set port_buffers 0
buffer_input_ports $::env(PORT_BUFFER) $::env(CLOCK_PORTS)
puts "cts: $port_buffers input ports given a buffer of their own"

# Give every output port that a partition pin drives a buffer of its own
# The bank scan chains end on scan_out[0] and scan_out[1] straight from a
# partition's pin, which sign-off's port-buffer item counts as logic.
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set inner [odb::dbNet_create $block port_buffer_${port_buffers}_net]
  $driver disconnect
  $driver connect $inner
  add_port_buffer $bterm $inner $net $::env(PORT_BUFFER)
  incr output_buffers
}
puts "cts: $output_buffers output ports driven by a partition given a buffer of their own"

# Build the trunk and tree from the north-edge pin
# With TRUNK_BUFFER set, the trunk of clock_trunk.tcl joins the pin to a tap
# in each region, and the builder makes a tree below each tap and below each
# clock gate, and the APB clock's tree, and nothing above them. Without it,
# the builder makes the whole tree.
if {[info exists ::env(TRUNK_BUFFER)] && $::env(TRUNK_BUFFER) ne ""} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  set cts_nets {}
  foreach net [build_trunk $clock_net] {
    lappend cts_nets [$net getName]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
        lappend cts_nets [$gated getName]
      }
    }
  }
  foreach port $::env(CLOCK_PORTS) {
    if {$port ne $::env(CLOCK_PORT)} {
      lappend cts_nets [[[$block findBTerm $port] getNet] getName]
    }
  }
  puts "cts: trees below [llength $cts_nets] nets"
  clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -dont_use_dummy_load -clk_nets [join $cts_nets " "]
} else {
  clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -dont_use_dummy_load
}
detailed_placement

# Time the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance every leaf of the tree
set core_nets [core_clock_nets $clock_net]
set leaf_items [find_leaves $core_nets leaf]
puts "cts: [llength $leaf_items] leaves"
share_branch_delays $clock_net leaf_target
balance $leaf_items common_arrival $::env(BALANCE_ROUNDS)

# Balance the port registers' leaves at SS
# The specification (Clock trees) holds the top's port registers on the core
# clock within 30 ps of their mean arrival at each corner. The leaves above
# are balanced at FF, and buffer and wire delays scale apart between the
# corners, so leaves that meet at FF part at SS. Each leaf that clocks a port
# register (one that captures from a data input or launches to a data output,
# the scan ports left out, as the targets script finds them) is delayed once
# more, on the mean slow arrival of its port registers, up to a common
# arrival fixed before any delay is added: the PORT_PERCENTILE of the port
# registers' slow arrival. Leaves later than it keep their arrival. Only the
# registers on the core clock's leaves count: the APB clock's tree is not
# balanced here.
set port_pins [dict create]
set port_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]] && ![string match scan_* [get_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend port_outputs $port
  }
}
set port_ends [find_timing_paths -from $port_inputs -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set port_end_pins [lmap end $port_ends {get_property $end endpoint}]
set port_starts [find_timing_paths -to $port_outputs -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 100 -unique_paths_to_endpoint]
set port_start_pins [lmap end $port_starts {get_property $end startpoint}]
set leaf_members [dict create]
foreach item $leaf_items {
  foreach iterm [lindex $item 3 1] {
    dict set leaf_members $iterm 1
  }
}
foreach pin [concat $port_end_pins $port_start_pins] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {$clock_pin ne "" && [dict exists $leaf_members [sta::sta_to_db_pin $clock_pin]]} {
    dict set port_pins [sta::sta_to_db_pin $clock_pin] $clock_pin
  }
}
proc port_arrival {members} {
  global port_pins
  set total 0.0
  set count 0
  foreach iterm $members {
    if {[dict exists $port_pins $iterm]} {
      set total [expr {$total + [get_property [dict get $port_pins $iterm] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}
proc port_target {} {
  return $::port_common_arrival
}
set port_items {}
foreach item $leaf_items {
  lassign $item name input buffers measure
  set members [lindex $measure 1]
  foreach iterm $members {
    if {[dict exists $port_pins $iterm]} {
      lappend port_items [list port_$name $input {} [list port_arrival $members]]
      break
    }
  }
}
estimate_parasitics $::env(BALANCE_PARASITICS)
set arrivals [lsort -real [lmap pin [dict values $port_pins] {get_property $pin arrival_max_rise}]]
if {![llength $arrivals] || ![llength $port_items]} {
  error "cts: no port register found on the core clock's leaves"
}
set ::port_common_arrival [lindex $arrivals [expr {int([llength $arrivals] * $::env(PORT_PERCENTILE) / 100)}]]
puts [format "cts: %d port registers on %d leaves, slow arrival %.1f to %.1f ps, common arrival %.1f ps" \
  [llength $arrivals] [llength $port_items] [lindex $arrivals 0] [lindex $arrivals end] $::port_common_arrival]
set leaf_step $::env(DELAY_STEP)
set ::env(DELAY_STEP) $::env(PORT_DELAY_STEP)
balance $port_items port_target $::env(BALANCE_ROUNDS)
set ::env(DELAY_STEP) $leaf_step
estimate_parasitics $::env(BALANCE_PARASITICS)
set arrivals [lsort -real [lmap pin [dict values $port_pins] {get_property $pin arrival_max_rise}]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: port registers at SS after the balance: %.1f to %.1f ps, mean %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $mean]

# Hang each partition on the nearest early net and balance it
# Its target is the mean arrival at the registers that exchange data with the
# partitions, less the insertion delay inside the partition.
proc partition_target {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet $::env(PARTITION_NEIGHBOURS)] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "cts: no register matches $::env(PARTITION_NEIGHBOURS)"
  }
  return [expr {$total / $count - $::env(PARTITION_INSERTION)}]
}
proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
# With a trunk, the partitions hang on the trunk alone: from a net of the
# shared delays, whose arrival at its driver met the target, the wire to the
# partition pin still took two partitions 32 ps past it.
set partition_sources [expr {[info exists ::env(TRUNK_BUFFER)] && $::env(TRUNK_BUFFER) ne "" ? "clktrunk_*" : "*"}]
estimate_parasitics -placement
read_arrivals
set target [partition_target]
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || ![string match $partition_sources [[$driver getInst] getName]]} {
    continue
  }
  set arrival [get_property [sta::find_pin [[$driver getInst] getName]/Y] arrival_max_rise]
  if {$arrival < $target - $::env(BUFFER_DELAY)} {
    lappend candidates [list $net [[$driver getInst] getLocation]]
  }
}
set items {}
set index 0
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clock net early enough for [[$iterm getInst] getName]"
  }
  set leaf [add_buffer clkbuf_partition_$index $::env(PARTITION_CLOCK_BUFFER) $best $x $y]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName]"
  lappend items [list partition_$index [[[$leaf getFirstOutput] getInst] findITerm A] {} [list pin_arrival $iterm]]
  incr index
}
balance $items partition_target $::env(BALANCE_ROUNDS)

# Order the top's own chain by clock leaf
# Stitched by location before the tree, the chain hopped between the leaves
# of neighbouring clock gates at almost every flop, and the scan paths took
# 4,900 hold buffers. The chain's first and last flops stay in place, so its
# ports and its end away from a synchronizer's first stage are kept.
set last [[[$block findBTerm $::env(CORE_CHAIN_OUTPUT)] getNet] getFirstOutput]
while {![string match SDF* [[[$last getInst] getMaster] getName]]} {
  set last [[[[$last getInst] findITerm A] getNet] getFirstOutput]
}
set last [$last getInst]
set first ""
set chain_input [[$block findBTerm $::env(CORE_CHAIN_INPUT)] getNet]
set frontier [list $chain_input]
while {$first eq "" && [llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
      lappend frontier [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$first eq ""} {
  error "cts: no flop on $::env(CORE_CHAIN_INPUT)"
}
set leaves_of [dict create]
foreach net [dict keys $core_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]] && $inst ne $first && $inst ne $last} {
      dict lappend leaves_of $net $inst
    }
  }
}
set band [expr {int($::env(SCAN_BAND) * $dbu)}]
set leaf_order {}
dict for {net members} $leaves_of {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set column [expr {$x / (4 * $band)}]
  lappend leaf_order [list $net $column [expr {$column % 2 ? -$y : $y}]]
}
set order [list $first]
foreach leaf [lsort -integer -index 1 [lsort -integer -index 2 $leaf_order]] {
  set members {}
  foreach inst [dict get $leaves_of [lindex $leaf 0]] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend members [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  foreach member [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
    lappend order [lindex $member 0]
  }
}
lappend order $last
set previous [[$first findITerm QN] getNet]
foreach inst [lrange $order 1 end] {
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
puts "cts: chain from [$first getName] to [$last getName] ordered over [dict size $leaves_of] leaves, [llength $order] flops"

# Remove buffers left without a load, the spare cells aside
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed} {
    puts "cts: removed $removed unloaded buffers"
  }
}

# Take the port budgets from the built tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::redirect_file_begin $reports/cts_clock.txt
report_clock_latency
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
foreach iterm $partition_clocks {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "partition pin %s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
read_arrivals
sta::redirect_file_end
puts [read [open $reports/cts_clock.txt]]
report_stage cts_tree

if {[info exists ::env(TREE_ONLY)]} {
  write_db $::env(OUTPUT_ODB)
  exit
}

# Repair setup at SS
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold at FF, with the scan enables free so that shift paths are repaired too
# The repair may use the kit's hold cells (HOLD_CELLS), which the platform's
# dont-use list bars with the fractional-drive cells. Each gives about twice
# the delay of a BUFx2 in the same area or less, so fewer cells crowd the
# port registers of the west and east regions.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  set_dont_use $::env(HOLD_CELLS)
}
set_case_analysis 0 $enables

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts

write_db $::env(OUTPUT_ODB)
