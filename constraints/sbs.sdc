# Switching element constraints

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable and the clock-gate test enable for this mode
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% each way when the partitions are timed flat with
# the top, because their Liberty is typical only. The top alone has none.
set sram [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram]} {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
}

# Port drive and load
# Every input, the clocks included, is taken as driven by a BUFx4. Every
# output sees about 50 um of wire to the neighbouring element's pin buffer
# and that buffer's input, about 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Leave the clock ports undriven when the flow sets ::timing_view, because
# write_timing_model would count their driver into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk apb_clk}]
}

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# Ingress links, west edge
set ingress [get_ports {ingress_valid* ingress_data*}]
set_input_delay {*}$core_edge -max 400 $ingress
set_input_delay {*}$core_edge -min 0 $ingress
set_output_delay {*}$core_edge -max 500 [get_ports ingress_fill*]
set_output_delay {*}$core_edge -min 0 [get_ports ingress_fill*]

# Egress links, east edge
set egress [get_ports {egress_valid* egress_data*}]
set_output_delay {*}$core_edge -max 450 $egress
set_output_delay {*}$core_edge -min 0 $egress
set_input_delay {*}$core_edge -max 500 [get_ports egress_fill*]
set_input_delay {*}$core_edge -min 0 [get_ports egress_fill*]

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan chains, north edge
# Chains 0 to 2 shift on clk and chain 3 on apb_clk. The tester side gets
# half of each clock's cycle.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_edge -max [expr {$core_period / 2}] $core_chains
set_input_delay {*}$core_edge -min 0 $core_chains
set_output_delay {*}$core_edge -max [expr {$core_period / 2}] $core_chain_outputs
set_output_delay {*}$core_edge -min 0 $core_chain_outputs
set_input_delay {*}$apb_edge -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[3]}]

# Resets
# rst_n and apb_rst_n are asynchronous and go straight to their reset
# synchronizers at the north edge. Each is bounded to one core period, and
# has no hold check because the synchronizer samples it on its own clock.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB to core handshake
# The request, the acknowledge and the words they qualify cross between the
# unrelated clocks. Every such path is bounded to one core period, so the
# held words settle before the two-flop synchronizer passes their qualifier
# on, and has no hold check because the capture waits for that qualifier.
set_max_delay -ignore_clock_latency 941 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
