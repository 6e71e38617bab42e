# Clock tree and timing repair

read_db $::env(INPUT_ODB)
set ::clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Estimate clock wires on M5, at 19 ohm/um rather than the platform's 51
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Detach the SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops, so they are hung on the register tree afterwards.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins detached"

# Build the tree
# Dummy loads are left out because the builder looks for an RVT inverter
# master that it can't find in this database (CTS-0118).
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load

# Find the leaf nets of the ungated tree
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    continue
  }
  set upstream $net
  set gated 0
  while {$upstream ne $clock_net} {
    set source [$upstream getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    if {[string match ICG* [[[$source getInst] getMaster] getName]]} {
      set gated 1
      break
    }
    set upstream [[[$source getInst] findITerm A] getNet]
  }
  if {!$gated && $upstream eq $clock_net} {
    lappend leaves [list $net [[$driver getInst] getLocation]]
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf net found for the SRAM clocks"
}

# Give each SRAM a clock buffer of its own
# Its two clock pins add 50 fF, which on a shared leaf slowed the clock edge
# at the port registers beside it past 60 ps at TT. The new buffer hangs on the
# parent of the nearest ungated leaf, so the SRAM sits at the depth of the flops.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach iterm $sram_clocks {
  dict lappend srams [$iterm getInst] $iterm
}
set index 0
dict for {sram pins} $srams {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" [$sram getName] [$buffer getName] [$parent getName]]
  incr index
}

# Give every input port that meets logic a buffer of its own
# With the inputs' hold budget of 25 ps the hold repair no longer puts a
# buffer behind every input, and sign-off found 8 inputs that met a
# register straight from the pin. The test enable reaches 32 clock-gate
# SE pins across the partition, and one BUFx2 gave them 373 ps of slew at
# SS against the limit of 320: nets with more than PORT_BUFFER_WIDE_LOADS
# loads get PORT_BUFFER_WIDE.
source [file join [file dirname [info script]] port_buffers.tcl]
set db [ord::get_db]
set port_buffers 0
puts "cts: [buffer_input_ports $::env(PORT_BUFFER) $::env(CLOCK_PORT) \
  $::env(PORT_BUFFER_WIDE) $::env(PORT_BUFFER_WIDE_LOADS)] input ports given a buffer of their own"

# Legalize the tree and port buffers
detailed_placement

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::redirect_file_begin $reports/cts_clock.txt
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
report_stage cts_tree

# Repair setup at SS
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold at FF, with the scan enables free so that shift paths are repaired too
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 $enables

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts

write_db $::env(OUTPUT_ODB)
