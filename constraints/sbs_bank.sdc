# Bank partition constraints

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable and the clock-gate test enable for this mode
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drive and load
# Every input is driven by a top-level repeater, taken as a BUFx4, and every
# output sees the few microns of wire to the next repeater and its input
# pin, about 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Leave the clock port undriven when the flow sets ::timing_view, because
# write_timing_model would count its driver into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Partition ports
# The top launches and captures every partition port in its own registers,
# across up to 400 um of repeated wire. It gets 650 ps of the cycle, and the
# partition keeps the other 291 ps for its port buffer and register.
set top_share 650
set port_inputs [get_ports {rst_n bank_index* write_* read_valid read_slot* header_* clear_* candidate_link*}]
set port_outputs [get_ports {read_data* candidate_valid candidate_slot* candidate_timestamp* candidate_priority}]
set_input_delay {*}$core_edge -max $top_share $port_inputs
# An input changes no earlier than a top register's clock-to-output and the
# repeater that drives every partition input (taken as 25 ps at FF). With a
# budget of 0 the partition put three or four hold buffers behind 126 of its
# 131 inputs, about 100 ps at SS on every path from the top. A top path that
# is shorter still meets the hold check of the partition's timing view,
# which the top's hold repair fixes at the top, on that path alone.
set top_min_share 25
set_input_delay {*}$core_edge -min $top_min_share $port_inputs
set_output_delay {*}$core_edge -max $top_share $port_outputs
set_output_delay {*}$core_edge -min 0 $port_outputs

# Scan chains
# A chain leaves one partition and enters the next with no top-level
# register between them, so each side gets half the cycle.
set scan_share [expr {$core_period / 2}]
set_input_delay {*}$core_edge -max $scan_share [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
