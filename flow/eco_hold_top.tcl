# Hold ECO on the routed top

# Raise the repair's buffer budget
# The top's hold repair needs more buffers than the default 20% of its
# instances (RSZ-0060 at the clock tree stage), so every repair_timing call
# of the shared ECO script gets the top's own budget.
# The repair may also use the kit's hold cells (HOLD_CELLS), as at the clock
# tree stage.
rename repair_timing repair_timing_default
proc repair_timing {args} {
  if {"-setup" in $args && !$::port_clocks_trimmed} {
    trim_port_clocks
  }
  if {"-setup" in $args && !$::load_slews_repaired} {
    repair_load_slews
  }
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  repair_timing_default {*}$args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  if {$::env(HOLD_CELLS) ne ""} {
    set_dont_use $::env(HOLD_CELLS)
  }
  if {"-hold" in $args} {
    delay_hold_endpoints
    delay_input_holds
  }
}

# Make a cell and its output net, placed at x y (database units)
# The stage also repairs databases that it has changed before: the
# service-class ECO repairs a copy of the frozen top's final database, which
# holds this stage's clktrim_*, input_delay_*, hold_delay_* and load_buffer_*
# cells. Each new cell is named PREFIX_N and its net PREFIX_N_net, with N
# the first number from FIRST up, past those given before in this session,
# that names neither a cell nor a net.
set ::next_name [dict create]
proc new_cell {block master prefix first x y} {
  set index [expr {[dict exists $::next_name $prefix] ? [dict get $::next_name $prefix] : $first}]
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_${index}_net"] ne "NULL"} {
    incr index
  }
  dict set ::next_name $prefix [expr {$index + 1}]
  set inst [odb::dbInst_create $block $master "${prefix}_$index"]
  set net [odb::dbNet_create $block "${prefix}_${index}_net"]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: ${prefix}_$index or its net could not be made"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

# Put a delay cell ahead of a register's data pin, beside the register
proc insert_delay_cell {block master iterm prefix} {
  lassign [[$iterm getInst] getLocation] x y
  lassign [new_cell $block $master $prefix 1 $x $y] delay net
  [$delay findITerm A] connect [$iterm getNet]
  [$delay findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  return [$delay getName]
}

# Trim the port registers' leaves on the extracted route, ahead of the repairs
# The specification (Clock trees) holds the top's port registers on the core
# clock within 30 ps of their mean arrival at each corner. The clock tree
# step balances their leaves at SS on placement estimates, and the routed
# trunk departs from those by whole regions: on the layout of commit
# 622897d, the extracted arrival at the west region's south tap came 31.7 ps
# earlier than estimated and at the north strip's first tap 13.8 ps later,
# which took the port registers from within 20.7 ps of their mean on the
# estimate to within 39.8 ps on the final route. Here each leaf that clocks
# a port register (found as the clock tree step finds them) is timed on the
# extracted route, and a leaf whose port registers' mean slow arrival lies
# more than half of PORT_TRIM_STEP below the PORT_PERCENTILE of the port
# registers' slow arrival gets the whole number of PORT_TRIM_BUFFER cells,
# of PORT_TRIM_STEP ps each at SS, nearest to the difference, ahead of the
# cell that drives it. The source net's wire is dropped, and both nets are
# routed with the stage's other changes.
set ::port_clocks_trimmed 0
set ::trimmed_nets [dict create]
proc port_clock_spread {pins label} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "eco: port registers %s: slow arrival %.1f to %.1f ps, mean %.1f ps, within %.1f ps of it" \
    $label $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
}
proc trim_port_clocks {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]] && ![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set ends [lmap path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {get_property $path endpoint}]
  set starts [lmap path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {get_property $path startpoint}]
  set clock_pins [dict create]
  foreach pin [concat $ends $starts] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {$::env(CLOCK_PORT) in $clocks} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set pins [dict values $clock_pins]
  if {![llength $pins]} {
    error "eco: no port register on $::env(CLOCK_PORT)"
  }
  port_clock_spread $pins "before the trim ([llength $pins] registers)"
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set target [lindex $arrivals [expr {int([llength $arrivals] * $::env(PORT_PERCENTILE) / 100)}]]
  set by_leaf [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_leaf [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
  }
  set master [[ord::get_db] findMaster $::env(PORT_TRIM_BUFFER)]
  if {$master eq "NULL"} {
    error "eco: no master $::env(PORT_TRIM_BUFFER)"
  }
  set step $::env(PORT_TRIM_STEP)
  set added 0
  set leaves 0
  dict for {name values} $by_leaf {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {$mean < $target - $step / 2.0 ? int(round(($target - $mean) / $step)) : 0}]
    if {!$count} {
      continue
    }
    set leaf [$block findNet $name]
    if {$leaf eq "NULL"} {
      error "eco: no leaf net $name"
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: leaf $name of port registers has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell] && ![string match ICG* $cell]} {
      error "eco: leaf $name of port registers is driven by $cell"
    }
    set input [$inst findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set source [$input getNet]
      lassign [new_cell $block $master clktrim 0 $x $y] buffer net
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      $input disconnect
      [$buffer findITerm Y] connect $net
      $input connect $net
      if {[$source getWire] ne "NULL"} {
        odb::dbWire_destroy [$source getWire]
      }
      dict set ::trimmed_nets [$source getName] 1
      dict set ::trimmed_nets [$net getName] 1
      incr added
    }
    incr leaves
    puts [format "eco: leaf %s at %.1f ps against %.1f ps gets %d %s" $name $mean $target $count $::env(PORT_TRIM_BUFFER)]
  }
  puts "eco: $added trim buffers on $leaves leaves, against a common slow arrival of [format %.1f $target] ps"
  port_clock_spread $pins "after the trim, new nets unextracted"
  set ::port_clocks_trimmed 1
}

# Put a delay cell ahead of each endpoint that the hold repair left
# The repair inserted 6 hold buffers and left the input egress_fill[3] into
# fill[3] at -1.6 ps at SS (RSZ-0064; -6.2 ps in sign-off's timing of the
# detailed route): that register's leaf is clocked 81 ps after the
# register that the input budgets refer to, and the path has 217 ps of
# setup slack at SS. Each data pin still under HOLD_MARGIN ps of hold slack
# at either corner, with more than HOLD_DELAY_SETUP ps of setup slack at
# SS, gets a HOLD_DELAY_CELL ahead of it, beside its register.
proc delay_hold_endpoints {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(HOLD_DELAY_CELL)]
  if {$master eq "NULL"} {
    error "eco: no master $::env(HOLD_DELAY_CELL)"
  }
  set pins [dict create]
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  set count 0
  dict for {name pin} $pins {
    set setup [get_property [find_timing_paths -path_delay max -scenes slow -to $pin] slack]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $setup <= $::env(HOLD_DELAY_SETUP)} {
      puts "eco: $name left under the hold margin (setup slack $setup ps)"
      continue
    }
    set cell [insert_delay_cell $block $master $iterm hold_delay]
    incr count
    puts "eco: $name gets $cell ($::env(HOLD_DELAY_CELL)), setup slack $setup ps before it"
  }
}

# Give the core clock's input paths the hold that flat timing asks for
# Flat timing counts the inputs' budgets from the mean clock arrival over
# every register of the assembled element, the partitions' included, and
# the top alone from the mean over its own registers. On the layout of
# commit 622897d the first lay 11.8 ps earlier at FF: the path from
# ingress_data[155] to ingress 2's in_data[27] held by +6.0 ps at the top
# and missed by 5.8 ps in flat timing. Each register that captures from a
# data input on the core clock (the scan ports left out) and holds by less
# than INPUT_HOLD_MARGIN ps at either corner gets a HOLD_DELAY_CELL ahead of
# its data pin, beside it, if it has more than INPUT_DELAY_SETUP ps of setup
# slack at SS.
proc delay_input_holds {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(HOLD_DELAY_CELL)]
  if {$master eq "NULL"} {
    error "eco: no master $::env(HOLD_DELAY_CELL)"
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]] && ![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set enables [get_ports {scan_en test_mode}]
  set pins [dict create]
  foreach scene {slow fast} {
    # Take the pins off the path ends first: a later query can free them
    set ends [lmap path [find_timing_paths -from $inputs -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(INPUT_HOLD_MARGIN)] {get_property $path endpoint}]
    foreach pin $ends {
      if {[$pin is_top_level_port]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      set clocks [expr {$clock_pin eq "" ? {} : [lmap clock [get_property $clock_pin clocks] {get_name $clock}]}]
      if {$::env(CLOCK_PORT) in $clocks} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set count 0
  set kept 0
  dict for {name pin} $pins {
    set setup [get_property [find_timing_paths -path_delay max -scenes slow -to $pin] slack]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $setup <= $::env(INPUT_DELAY_SETUP)} {
      puts "eco: input path to $name left under $::env(INPUT_HOLD_MARGIN) ps of hold (setup slack $setup ps)"
      incr kept
      continue
    }
    insert_delay_cell $block $master $iterm input_delay
    incr count
  }
  puts "eco: $count input paths given a $::env(HOLD_DELAY_CELL) for flat hold, $kept left"
}

# Buffer the loads whose slew is over the limit, ahead of the setup repair
# The scan enables are held by case analysis in the functional mode, and
# repair_design leaves a constant net alone, so the global route stage's
# design repairs never saw them: on the routed top the ingress slots'
# clock-gate test enables on test_mode stood at up to 325.9 ps at FF against
# the kit's 320 ps (report eco_before_electrical), at the far end of 75 um of
# wire from a BUFx16f, whose own output slew was within the limit. With the
# enables free, repair_design on the routed parasitics left that net alone
# as well (it buffered three other nets and no slew changed). So each group
# of a net's loads over the limit gets a LOAD_BUFFER at the group's
# centroid, driving every load of the net within LOAD_RADIUS um of it; the
# nets are routed again afterwards.
set ::load_slews_repaired 0
proc repair_load_slews {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enables [get_ports {scan_en test_mode}]
  unset_case_analysis $enables
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set by_net [dict create]
  foreach line [split $text "\n"] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] - name]} {
      error "eco: unparsed slew line: $line"
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      error "eco: slew violation on $name, which is not one instance pin"
    }
    set net [get_full_name [get_nets -of_objects $pins]]
    dict lappend by_net $net [sta::sta_to_db_pin $pins]
  }
  dict for {net iterms} $by_net {
    # One buffer for each group of loads over the limit that lie within
    # LOAD_RADIUS um of the group's first one, since the centre of loads far
    # apart can lie beyond the radius of each
    set radius [expr {$::env(LOAD_RADIUS) * $dbu}]
    set moved [dict create]
    foreach first $iterms {
      if {[dict exists $moved $first] || [$first getIoType] ne "INPUT"} {
        continue
      }
      lassign [$first getAvgXY] - fx fy
      set group {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        if {![dict exists $moved $iterm] && [$iterm getIoType] eq "INPUT"
            && abs($x - $fx) + abs($y - $fy) <= $radius} {
          lappend group $iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] - px py
        if {![dict exists $moved $iterm] && abs($px - $x) + abs($py - $y) <= $radius} {
          lappend loads $iterm
        }
      }
      foreach iterm $group {
        if {[lsearch -exact $loads $iterm] < 0} {
          error "eco: [$iterm getName] of $net lies beyond LOAD_RADIUS of its group's centre"
        }
      }
      # The buffer is made in the database (insert_buffer stopped on a
      # segmentation fault in this build); detailed placement legalizes it.
      set master [[ord::get_db] findMaster $::env(LOAD_BUFFER)]
      if {$master eq "NULL"} {
        error "eco: no master $::env(LOAD_BUFFER)"
      }
      lassign [new_cell $block $master load_buffer 1 [expr {round($x)}] [expr {round($y)}]] buffer load_net
      set name [$buffer getName]
      [$buffer findITerm A] connect [$block findNet $net]
      [$buffer findITerm Y] connect $load_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
        dict set moved $iterm 1
      }
      puts [format "eco: %s: %d of %d loads over the slew limit in this group, %d loads on %s at (%.1f, %.1f) um" \
        $net [llength $group] [llength $iterms] [llength $loads] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set_case_analysis 0 $enables
  set ::load_slews_repaired 1
}

# Let the incremental global route end with overflow
# The hold buffers land in the dense west region, where the incremental
# global route of the first ECO run stopped on GRT-0116 after 1,807 new or
# resized cells. The detailed router then works on what overflows, and its
# violations are what the stage is judged by.
rename global_route global_route_default
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_default {*}$args
}

# Route again the nets that the route left in violation
# The route of commit 3f5ba8f, ended after iteration 1, left 7 violations
# on M2, each between a net that the stage had dropped and a net beside it:
# 3 shorts (net20279 to net13684, load_buffer_1_net to a gated clock of
# ingress 3, read_data[39] to _06291_) and 4 end-of-line violations
# (read_data[134] to net17100). Sign-off's routing check found exactly
# these 7 and none of the router's other 1,107 markers, which lie on nets
# that the stage had not dropped; its LVS found the 3 shorts. If the
# route's report lists a violation on a net that the stage dropped, the
# nets of each such violation go to RESTART_NETS and the stage exits with
# status 3, so that scripts/eco_attempts.sh runs it again from its input
# database with their wires destroyed too. This happens at most
# SHORT_RESTARTS times a run (counted in SHORT_RESTART_LOG); after that the
# database is written with the violations, and their nets are listed in
# LEFT_NETS for the route repair stage (route_repair_top.tcl).
rename write_db write_db_default
proc write_db {args} {
  set file [open $::env(REPORTS)/eco_drc.rpt]
  set report [read $file]
  close $file
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    set names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    set dropped 0
    foreach name $names {
      if {[dict exists $::touched $name] || [dict exists $::trimmed_nets $name]} {
        set dropped 1
      }
    }
    if {!$dropped} {
      continue
    }
    foreach name $names {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  set restarts 0
  if {[file exists $::env(SHORT_RESTART_LOG)]} {
    set file [open $::env(SHORT_RESTART_LOG)]
    set restarts [llength [split [string trim [read $file]] "\n"]]
    close $file
  }
  if {[llength $nets] > 0 && $restarts < $::env(SHORT_RESTARTS)} {
    set file [open $::env(RESTART_NETS) a]
    foreach name $nets {
      puts "eco: the route left a violation on $name"
      puts $file $name
    }
    close $file
    set file [open $::env(SHORT_RESTART_LOG) a]
    puts $file [join $nets " "]
    close $file
    exit 3
  }
  if {[llength $nets] > 0} {
    puts "eco: [llength $nets] nets left in violations after $restarts restarts: [join $nets { }]"
  }
  # The nets left in violation go to LEFT_NETS, for the route repair stage
  set file [open $::env(LEFT_NETS) w]
  foreach name $nets {
    puts $file $name
  }
  close $file
  write_db_default {*}$args
}

source [file join [file dirname [info script]] eco_hold.tcl]
