# Port buffers
# Sign-off asks for a buffer or pad at each port that switches. The caller
# sets the globals block, db and port_buffers and places the buffers at
# their ports; detailed placement legalizes them afterwards.

# Put a buffer of master NAME between INPUT and OUTPUT at the port BTERM
proc add_port_buffer {bterm input output master} {
  global block db port_buffers
  set buffer [odb::dbInst_create $block [$db findMaster $master] port_buffer_$port_buffers]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}

# Give every input port whose net meets logic other than a buffer a buffer
# of its own; clock ports, and those named in CLOCK_PORTS, keep their roots.
# A net with more than WIDE_LOADS loads gets WIDE_MASTER instead, where one
# is given: a test enable held by case analysis in the flow has no slew
# there, so repair_design never sizes its driver.
proc buffer_input_ports {master clock_ports {wide_master ""} {wide_loads 0}} {
  global block port_buffers
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] eq "CLOCK"
        || [$net getSigType] eq "CLOCK" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set logic 1
        }
      }
    }
    if {!$logic} {
      continue
    }
    set output [odb::dbNet_create $block port_buffer_${port_buffers}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    if {$wide_master ne "" && [llength $loads] > $wide_loads} {
      add_port_buffer $bterm $net $output $wide_master
    } else {
      add_port_buffer $bterm $net $output $master
    }
    incr count
  }
  return $count
}
