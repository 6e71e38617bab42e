# Partition abstract

set tree $::env(ABSTRACT)/$::env(DESIGN)_trial_tree.odb
if {$::env(CORNER) eq "SS"} {
  read_db $::env(INPUT_ODB)
} else {
  read_db $tree
}
source [file join [file dirname [info script]] timing.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Build a trial clock tree for the views alone. Without it the unbuffered
# clock net gives the views over 800 ps of insertion delay, where a tree
# gives about 250, and the top would be placed against the wrong arrivals.
if {$::env(CORNER) eq "SS"} {
  clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable
  write_db $tree
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# One timing view a session, since a second corner in the same session
# would lend its clock-to-output to the first
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
  $::env(ABSTRACT)/$::env(DESIGN)_$::env(CORNER).lib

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
