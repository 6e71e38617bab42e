# Routed partition abstract

read_db $::env(INPUT_ODB)

# Read the constraints without a driver on the clock port, because the
# timing model would count that driver into every arc
set ::timing_view 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# Extract and read back the parasitics, since extraction alone leaves the
# timer without wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ABSTRACT)/$::env(DESIGN)_$::env(CORNER).spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

# Record the tree at this corner
set clock_report $::env(ABSTRACT)/clock_$::env(CORNER).txt
sta::redirect_file_begin $clock_report
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
sta::redirect_file_end
puts [read [open $clock_report]]

set lib $::env(ABSTRACT)/$::env(DESIGN)_$::env(CORNER).lib
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $lib

# Give every input pin the kit's slew limit
# The model's setup and hold checks are single values that do not follow
# the slew at the pin, while the first gate inside the partition does. The
# writer leaves out the max_transition of 320 ps that the kit puts on every
# cell pin at every corner, and the timer takes no library default for an
# input, so the top had no limit at these pins: a 14 kOhm header net into
# four partitions reached them at 1.7 ns, which cost 250 ps inside that only
# flat timing saw. With the limit, the top's repair and the slew check cover
# the partition's inputs as they cover any cell's.
set file [open $lib]
set text [read $file]
close $file
set pattern {(\n *pin\("[^"]+"\) \{\n( *)direction : input;)}
set count [regsub -all $pattern $text "\\1\n\\2max_transition : 320;" text]
if {$count == 0 || [string first max_transition $text] < 0} {
  puts "routed_abstract: no input pin found to limit in $lib"
  exit 1
}
puts "routed_abstract: max_transition 320 ps on $count input pins"
set file [open $lib w]
puts -nonewline $file $text
close $file

# Obstruct every layer that the partition uses, leaving its pins open
if {$::env(CORNER) eq "SS"} {
  set lef $::env(ABSTRACT)/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Allow the mirrored copies of the south row, which the writer leaves out
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts -nonewline $file [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $text]
  close $file
}
