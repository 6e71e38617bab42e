# Service-class patch on the routed top

# Take the fill out as the database is read
# Fill taken out by odb::dbInst_destroy while the timer and the incremental
# global router were open preceded a design repair that removed a frozen
# flop (g_ingress[0].u_ingress.in_data[62]) and a fill cell beside its own
# buffers, after which the database could not be read back. All fill is
# therefore taken out by the placer's own command before anything is
# timed; the route stage fills the rows again, as the frozen flow did.
rename read_db read_db_default
proc read_db {args} {
  read_db_default {*}$args
  remove_fillers
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  puts "eco: fill taken out before timing, $left fill or decap cells left"
}

# Stop if a repair removed a cell of the frozen design
proc eco_check_kept {step} {
  global master_before
  set block [ord::get_db_block]
  set lost {}
  foreach name [array names master_before] {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $master_before($name)]
        && ![string match DECAP* $master_before($name)]} {
      lappend lost $name
    }
  }
  if {[llength $lost] > 0} {
    error "eco: $step removed [llength $lost] cells of the frozen design, such as [lrange $lost 0 4]"
  }
  puts "eco: $step kept every cell of the frozen design"
}

# Let the incremental global route end with overflow
# The top's west region overflowed in the incremental global route of its
# hold ECO (GRT-0116), and the detailed router then cleared it.
rename global_route global_route_default
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_default {*}$args
}

# Repair only the patch's nets
# The frozen top met its limits with little to spare (hold +3.2 ps at FF on
# its parasitics), so a repair of the whole top under the ECO's margins
# buffers nets that the patch never touched: with the top's slew margin,
# repair_design on placement estimates buffered 57 nets where 7 were over
# the limit, all of them D inputs of the new flops. During each repair every
# other signal net is set dont_touch, so that only the nets of new cells and
# of the spares taken change.
proc eco_patch_nets {} {
  global master_before
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[info exists master_before([$inst getName])] && ![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  # A partition's output net is left out: its repeaters are the copied
  # chain, and a buffer that repair_design put right after a partition pin
  # (on eco_net_128, from u_bank_0/candidate_priority) left a database that
  # could not be read back (an assertion on the master's terminals in
  # dbDatabase::read) and crashed the timer (signal 11 in
  # Search::arrivalsChanged) at the next repair.
  foreach name [dict keys $nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        dict unset nets $name
        break
      }
    }
  }
  return $nets
}

proc eco_hold_other_nets {} {
  set block [ord::get_db_block]
  set patch [eco_patch_nets]
  set ::eco_held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $patch [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::eco_held $net
    }
  }
  puts "eco: [dict size $patch] nets of the patch open to repair, [llength $::eco_held] others held"
}

proc eco_release_other_nets {} {
  foreach net $::eco_held {
    $net setDoNotTouch 0
  }
  set ::eco_held {}
}

# Give the repairs the top's buffer budget and hold cells
# As in the top's hold ECO, every repair_timing call may use the kit's hold
# cells and HOLD_BUFFER_PERCENT of the instances, because the default 20%
# stops the hold repair with RSZ-0060.
rename repair_timing repair_timing_default
proc repair_timing {args} {
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  eco_hold_other_nets
  repair_timing_default {*}$args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  eco_release_other_nets
  eco_check_kept "repair_timing [lindex $args 0]"
  if {$::env(HOLD_CELLS) ne ""} {
    set_dont_use $::env(HOLD_CELLS)
  }
}

# Repair the patch's slews
# The routed top's global routes, read back from its guides, do not reach
# every pin of some nets that the frozen ECO stage changed after its global
# route: repair_design stopped with RSZ-0074 on net _19768_ (route found to
# 1 of its 3 pins), which the patch does not touch. That net is held with
# the others. (Repairing on placement estimates instead avoided the stop,
# but the timer then crashed, signal 11 in Search::arrivalsChanged, once
# the legalizer had moved the new buffers.) The slew margin is the top's
# route stage's.
rename repair_design repair_design_default
proc repair_design {args} {
  eco_hold_other_nets
  repair_design_default -slew_margin $::env(SLEW_MARGIN) {*}$args
  eco_release_other_nets
  eco_check_kept repair_design
}

# Place the patch's cells by their connections
# The patch puts each new cell at the mean of the cells on its nets, and a
# partition counts there by its centre. The new flops of the merge
# (u_merge.merge_priority) read a partition's output pin straight, so each
# was put inside the partition that drives it, 300 um from its clock tap
# and its readers at the merge, and the compare cells followed: on the
# global routes after the patch, pins slewed at up to 1,992 ps and setup
# was -1,643 ps at SS into u_merge.winner_slot. Before the first
# legalization, each new flop is set at the mean of the other flops on its
# clock net, and each other new cell at the mean of the pins on its signal
# nets, a partition's pin at its own place, over ECO_PLACE_ROUNDS rounds
# in which the new cells settle among each other. Nets with more than
# ECO_PLACE_FANOUT pins (scan enables) are left out of the mean.
proc eco_pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_place_patch {} {
  global master_before
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![info exists master_before([$inst getName])]} {
      lappend new_cells $inst
    }
  }
  set repeaters [eco_clone_repeaters $new_cells]
  puts "eco: [llength $repeaters] repeaters added ahead of new flops"
  # Flops: on the place of the flop whose repeaters they copy, on its clock
  # net, or else beside the flops of their clock tap
  set flops 0
  foreach inst $new_cells {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    if {[info exists ::eco_flop_anchor([$inst getName])]} {
      set sibling $::eco_flop_anchor([$inst getName])
      lassign [$sibling getLocation] x y
      $inst setLocation $x $y
      set net [[$sibling findITerm CLK] getNet]
      dict set ::touched [[$clock getNet] getName] 1
      dict set ::touched [$net getName] 1
      $clock disconnect
      $clock connect $net
      set fixed([$inst getName]) 1
      incr flops
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [[$clock getNet] getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![info exists master_before([$other getName])] || ![$iterm isInputSignal]} {
        continue
      }
      lassign [eco_pin_point $iterm] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
    if {$count == 0} {
      error "eco: no placed flop on the clock net of [$inst getName]"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($xs / $count - $width / 2)}] [expr {round($ys / $count - $height / 2)}]
    set fixed([$inst getName]) 1
    incr flops
  }
  # The other cells: at the mean of their nets' pins, in rounds
  for {set round 0} {$round < $::env(ECO_PLACE_ROUNDS)} {incr round} {
    foreach inst $new_cells {
      if {[info exists fixed([$inst getName])]} {
        continue
      }
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $::env(ECO_PLACE_FANOUT)} {
          continue
        }
        foreach pin $pins {
          if {[$pin getInst] eq $inst} {
            continue
          }
          lassign [eco_pin_point $pin] x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr count
        }
      }
      if {$count > 0} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {round($xs / $count - $width / 2)}] [expr {round($ys / $count - $height / 2)}]
      }
    }
  }
  # Keep them in the core
  set core [$block getCoreArea]
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
  puts "eco: [llength $new_cells] new cells placed by their connections, $flops flops beside their clock taps"
  return [concat $new_cells $repeaters]
}

# Repeat each new flop's input as its neighbour bits are repeated
# A new flop that reads a partition's output pin straight (the class bit
# of each bank's candidate) has that pin 100 to 400 um away. The bits
# beside it on the same partition (the candidate's timestamp and slot) run
# the same way through the repeaters that the frozen flow placed, and met
# timing there. Each such input gets a copy of the repeater chain of the
# nearest output pin of the same partition whose net leads through buffers
# alone to a flop: the same buffers, each at the place of the one it
# copies, which the legalizer then moves to a free site nearby. The new
# flop takes the place and the clock net of the flop at the chain's end.
proc eco_repeater_chain {iterm} {
  # The buffers from a partition pin to the flop it feeds, or {} if the
  # net branches or ends elsewhere
  set chain {}
  set net [$iterm getNet]
  for {set step 0} {$step < 20} {incr step} {
    if {$net eq "NULL"} {
      return {}
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
      return [list $chain $inst]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

proc eco_clone_repeaters {new_cells} {
  global master_before
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  foreach flop $new_cells {
    set d [$flop findITerm D]
    if {$d eq "NULL" || [$flop findITerm CLK] eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    set driver {}
    foreach iterm [[$d getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [eco_pin_point $driver] px py
    set best {}
    foreach other [[$driver getInst] getITerms] {
      if {$other eq $driver || ![$other isOutputSignal] || [$other getNet] eq "NULL"} {
        continue
      }
      set found [eco_repeater_chain $other]
      if {$found eq ""} {
        continue
      }
      lassign [eco_pin_point $other] ox oy
      set distance [expr {abs($ox - $px) + abs($oy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other {*}$found]
      }
    }
    if {$best eq ""} {
      error "eco: no repeated neighbour pin for [$flop getName]/D"
    }
    lassign $best distance other chain sibling
    set net [$d getNet]
    set count 0
    foreach buffer $chain {
      set name "eco_repeater_[llength $added]"
      set inst [odb::dbInst_create $block [$buffer getMaster] $name]
      lassign [$buffer getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm Y] connect $net
      lappend added $inst
      incr count
    }
    $d disconnect
    $d connect $net
    set ::eco_flop_anchor([$flop getName]) $sibling
    puts [format "eco: %s/D repeated as %s (%d buffers, to %s), %.1f um from it" [$flop getName] \
      [[$other getMTerm] getName] $count [$sibling getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  }
  return $added
}

# Take new cells out of the partitions before legalizing them
# The patch places each new cell at the centre of its pins, and a merge
# compare whose pins reach two partitions can land inside one: eco_cell_43
# at (280.8, 86.9) um lay in u_bank_6 and eco_cell_49 at (324.9, 90.4) um
# in u_bank_7, which the legalizer could not bring out (DPL-0036). Each
# cell that the legalizer may move and whose centre lies in a partition is
# first set just outside the partition's nearest edge, and the fill within
# FILL_WINDOW um of its new place is taken out, as the shared script does
# around the cells where the patch put them (moved without it, the two
# cells still found no free site).
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set placed {}
  if {![info exists ::eco_patch_placed]} {
    set placed [eco_place_patch]
    set ::eco_patch_placed 1
  }
  set gap [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set window [expr {round($::env(FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set cx [expr {($x + [$box xMax]) / 2}]
    set cy [expr {($y + [$box yMax]) / 2}]
    set width [$box getDX]
    set height [$box getDY]
    foreach partition $partitions {
      if {$cx <= [$partition xMin] || $cx >= [$partition xMax] || $cy <= [$partition yMin] || $cy >= [$partition yMax]} {
        continue
      }
      set best {}
      foreach {nx ny} [list \
          $x [expr {[$partition yMax] + $gap}] \
          $x [expr {[$partition yMin] - $gap - $height}] \
          [expr {[$partition xMax] + $gap}] $y \
          [expr {[$partition xMin] - $gap - $width}] $y] {
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      lassign $best - nx ny
      $inst setLocation $nx $ny
      lappend boxes [list [expr {$nx - $window}] [expr {$ny - $window}] \
        [expr {$nx + $width + $window}] [expr {$ny + $height + $window}]]
      puts [format "eco: %s moved out of a partition to (%.1f, %.1f) um" [$inst getName] \
        [expr {double($nx) / [$block getDbUnitsPerMicron]}] [expr {double($ny) / [$block getDbUnitsPerMicron]}]]
      break
    }
  }
  set moved [llength $boxes]
  foreach inst $placed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach window_box $boxes {
      lassign $window_box x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  if {[llength $boxes] > 0} {
    puts "eco: $removed fill cells taken out around [llength $placed] cells placed by their connections\
      and $moved cells moved out of the partitions"
  }

  # Keep free sites beside each cell that the legalizer may move
  # Placed at the mean of their pins, the patch's cells all went into the
  # merge's own cluster, which filled 58.5% of the 15 by 14 um about
  # (412, 111) um on the frozen database and 64.4% with them (34% over the
  # 32 by 22 um around it). Two attempts of the route then left 88 and 65
  # markers there on the nets that they routed, 22 of them shorts on M2 and
  # M3 between pins and wires of neighbouring cells. ECO_PLACE_PADDING sites
  # on each side of every such cell spread them into the free sites around
  # the cluster and leave room for their pins' access.
  set padded 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dpl::set_padding_inst $inst $::env(ECO_PLACE_PADDING) $::env(ECO_PLACE_PADDING)
      incr padded
    }
  }
  puts "eco: $padded cells legalized with $::env(ECO_PLACE_PADDING) free sites on each side"
  detailed_placement_default {*}$args
}

source [file join [file dirname [info script]] eco_place.tcl]
