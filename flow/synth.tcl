# Gate-level synthesis
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB_DIR)
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the cell libraries at SS
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach lib [concat $logic_libs $flop_lib] {
  read_liberty -lib $lib
}

# Read the SRAM as a box
read_liberty -lib $kit_lib_dir/fakeregfile_128x64.lib

# Read the RTL
# Arrays stay as registers, because every store that should be a RAM is
# already a macro instance.
set slang_args [list --top $top --ignore-assertions --no-implicit-memories]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $box
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Keep every register
# Equal registers in different units would otherwise be merged into one,
# which stretches wires across the die and loses names that the crossing
# list and the equivalence check go by.
yosys proc
setattr -set keep 1 t:$*dff*

# Elaborate and flatten
# Kogge-Stone carry logic replaces the ripple default, because the modulo
# timestamp compares and the load adders sit on single-cycle paths. State
# machines keep the RTL's encoding, so every register keeps its name, and
# only the delay-driven mapping pass below restructures the logic.
synth -top $top -flatten -nofsm -noabc -extra-map +/choices/kogge-stone.v

# Name flops after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map flops
# DFFHQx4 has no scan twin, so it is barred and every flop lands on a
# DFFHQN cell that the scan swap can replace with SDFH.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_ASAP7_75t_L
opt -purge

# Map logic
# The smallest (xp) sizes are barred as in the platform, to ease congestion.
# The load stands for about four BUFx2 inputs.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -D $::env(SYNTH_DELAY_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args

# Tie constants and clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Write the netlist and statistics
set stat_args {}
foreach lib [concat $logic_libs $flop_lib] {
  lappend stat_args -liberty $lib
}
lappend stat_args -liberty $kit_lib_dir/fakeregfile_128x64.lib
tee -o $out/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
