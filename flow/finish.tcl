# Final database and reports

read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set reports $::env(REPORTS)

# Connect the supplies of every added cell
global_connect
check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt

# Write the views before extraction, which drops the router's patches
write_db $::env(OUTPUT_ODB)
write_def $::env(DEF)
# The netlist keeps every cell, fill, decap and tap cells included.
write_verilog $::env(NETLIST)

# Extract and read the parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/final.spef
read_spef -corner slow $reports/final.spef
read_spef -corner fast $reports/final.spef

set_propagated_clock [all_clocks]
sta::redirect_file_begin $reports/final_clock.txt
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
report_stage final
