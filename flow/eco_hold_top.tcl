# Hold ECO on the routed top

# Raise the repair's buffer budget
# The top's hold repair needs more buffers than the default 20% of its
# instances (RSZ-0060 at the clock tree stage), so every repair_timing call
# of the shared ECO script gets the top's own budget.
# The repair may also use the kit's hold cells (HOLD_CELLS), as at the clock
# tree stage.
rename repair_timing repair_timing_default
proc repair_timing {args} {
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
  }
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
    set inst [$iterm getInst]
    set cell "hold_delay_[incr count]"
    set delay [odb::dbInst_create $block $master $cell]
    set net [odb::dbNet_create $block "${cell}_net"]
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$iterm getNet]
    [$delay findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts "eco: $name gets $cell ($::env(HOLD_DELAY_CELL)), setup slack $setup ps before it"
  }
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
set ::load_buffers 0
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
      set name "load_buffer_[incr ::load_buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set load_net [odb::dbNet_create $block "${name}_net"]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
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
# database is written with the violations, for sign-off to report.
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
      if {[dict exists $::touched $name]} {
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
  write_db_default {*}$args
}

source [file join [file dirname [info script]] eco_hold.tcl]
