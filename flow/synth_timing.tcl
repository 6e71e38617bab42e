# Timing of a synthesized netlist

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# Read the libraries and the netlist
suppress_msg 1212
foreach lib [glob $::env(SYNTH_LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_verilog $out/synth.v
link_design $top

# Time the functional mode with ideal clocks and no wires
read_sdc constraints/${top}_func.sdc
puts "synth_timing: $top at SS, ideal clocks, no wire load"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 > $out/timing_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $out/timing_ends.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_electrical.txt
