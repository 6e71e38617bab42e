# Clock leaf balancing

# Place a buffer and give it a new output net
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Read the clock arrival at every register and gate
proc read_arrivals {} {
  global arrival_at
  array unset arrival_at
  foreach pin [get_pins -quiet */CLK] {
    set arrival_at([sta::sta_to_db_pin $pin]) [get_property $pin $::env(LEAF_ARRIVAL)]
  }
}

# Find the mean arrival at the registers behind a list of clock pins
proc group_arrival {members} {
  global arrival_at
  set total 0.0
  set count 0
  foreach iterm $members {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set nested [group_arrival [[[$inst findITerm $output] getNet] getITerms]]
      if {$nested ne ""} {
        set total [expr {$total + $nested}]
        incr count
      }
    } elseif {[info exists arrival_at($iterm)]} {
      set total [expr {$total + $arrival_at($iterm)}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

# Delay one branch by buffers ahead of the pin that feeds it
# Each item is a list: name, input pin of the branch, buffers added so far.
# A round adds or removes buffers by the measured delay of one buffer, which
# depends on the branch's load, and stops once every item is within half of it.
proc balance {items target_proc rounds} {
  set step_of [dict create]
  set last_of [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $::env(BALANCE_PARASITICS)
    read_arrivals
    set target [$target_proc]
    set changed 0
    set next {}
    foreach item $items {
      lassign $item name input buffers measure
      set arrival [{*}$measure]
      set step [expr {[dict exists $step_of $name] ? [dict get $step_of $name] : $::env(DELAY_STEP)}]
      if {[dict exists $last_of $name]} {
        lassign [dict get $last_of $name] last_arrival last_count
        if {$last_count != [llength $buffers] && abs($arrival - $last_arrival) > 1.0} {
          set step [expr {max(5.0, abs($arrival - $last_arrival) / abs([llength $buffers] - $last_count))}]
        }
      }
      dict set step_of $name $step
      dict set last_of $name [list $arrival [llength $buffers]]
      set count [expr {int(round(($target - $arrival) / $step))}]
      puts [format "cts: round %d, %s at %.1f ps against %.1f ps, %d buffers of %.1f ps, change %+d" \
        $round $name $arrival $target [llength $buffers] $step $count]
      lassign [[$input getInst] getLocation] x y
      while {$count > 0} {
        set source [$input getNet]
        set net [add_buffer clkdelay_${name}_[llength $buffers]_$round $::env(DELAY_BUFFER) $source $x $y]
        $input disconnect
        $input connect $net
        lappend buffers [$net getFirstOutput]
        incr count -1
        incr changed
      }
      while {$count < 0 && [llength $buffers]} {
        set buffer [[lindex $buffers end] getInst]
        set source [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $source
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set buffers [lrange $buffers 0 end-1]
        incr count
        incr changed
      }
      lappend next [list $name $input $buffers $measure]
    }
    set items $next
    puts "cts: round $round changed $changed delay buffers"
    detailed_placement
    if {!$changed} {
      break
    }
  }
}

# Find the common arrival of the leaves
# The builder balances gated branches against free ones only coarsely, and at
# this size its leaves spread over 200 ps. Each leaf is delayed up to a common
# arrival, the TARGET_PERCENTILE of the leaves, by buffers ahead of its driver.
# The leaves are balanced on their early arrival at FF, where the short scan
# and port paths need it, because buffer delay and wire delay scale apart
# between the corners.
proc leaf_target {} {
  global leaf_items
  set arrivals {}
  foreach item $leaf_items {
    set arrival [{*}[lindex $item 3]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int([llength $arrivals] * $::env(TARGET_PERCENTILE) / 100)}]]
}

# Collect the nets of the core clock's tree, leaving out the APB clock
proc core_clock_nets {clock_net} {
  set core_nets [dict create]
  set frontier [list $clock_net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    dict set core_nets $net 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
        set output [[[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL" && ![dict exists $core_nets $output]} {
          lappend frontier $output
        }
      }
    }
  }
  return $core_nets
}

# List the leaf nets that clock registers, each with the pin that feeds its driver
proc find_leaves {core_nets prefix} {
  global leaf_items
  set leaf_items {}
  foreach net [dict keys $core_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set load [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match SDF* $load] || [string match DFF* $load])} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} {
      continue
    }
    set input [[$driver getInst] findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    lappend leaf_items [list ${prefix}_[llength $leaf_items] $input {} [list group_arrival $registers]]
  }
  return $leaf_items
}

# Move the delay that whole branches share up the tree
# Most leaves of the top need about the same delay to reach the common
# arrival, and delaying each leaf on its own took over 5,000 buffers, most
# in the crowded west region. Each net's need is the least need of the
# registers and branches below it. Walking down from the root, every branch
# gets the whole buffers of its need that its parent did not already give,
# ahead of the cell that drives it, so that a delay shared by many leaves is
# built once. The leaf balancing that follows settles the rest.
proc branch_need {net target} {
  global arrival_at branch_need_of
  if {[dict exists $branch_need_of $net]} {
    return [dict get $branch_need_of $net]
  }
  set need ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set below ""
    if {[string match ICG* $master] || [string match BUF* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        set below [branch_need $output $target]
      }
    } elseif {[info exists arrival_at($iterm)]} {
      set below [expr {$target - $arrival_at($iterm)}]
    }
    if {$below ne "" && ($need eq "" || $below < $need)} {
      set need $below
    }
  }
  dict set branch_need_of $net $need
  return $need
}

proc share_delay {net given step} {
  global branch_need_of shared_buffers
  set need [branch_need $net 0]
  if {$need eq ""} {
    return
  }
  set children {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match ICG* $master] || [string match BUF* $master])} {
      set output [[[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend children $output
      }
    }
  }
  set driver [$net getFirstOutput]
  set count [expr {int(floor(($need - $given) / $step))}]
  if {$driver ne "NULL" && $count > 0} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set source [$input getNet]
      set output [add_buffer clkshare_${shared_buffers} $::env(DELAY_BUFFER) $source $x $y]
      $input disconnect
      $input connect $output
      incr shared_buffers
    }
    set given [expr {$given + $count * $step}]
  }
  foreach child $children {
    share_delay $child $given $step
  }
}

# The common arrival is fixed here, before any delay is added. Measured again
# in each round of the leaf balancing, it crept up by 34 ps over four rounds,
# as leaves rounded up past it joined the top percentiles, and every other
# leaf was delayed after it.
proc common_arrival {} {
  return $::common_arrival
}

proc share_branch_delays {clock_net target_proc} {
  global branch_need_of shared_buffers
  estimate_parasitics $::env(BALANCE_PARASITICS)
  read_arrivals
  set target [$target_proc]
  set ::common_arrival $target
  set branch_need_of [dict create]
  set shared_buffers 0
  # Needs are measured against the common arrival, so the walk passes it as
  # the target once and reads the stored needs after
  branch_need $clock_net $target
  share_delay $clock_net 0.0 $::env(DELAY_STEP)
  puts "cts: $shared_buffers delay buffers shared by branches, against a common arrival of [format %.1f $target] ps"
  detailed_placement
}
