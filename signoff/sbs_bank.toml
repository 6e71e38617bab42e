# Bank partition
include = "signoff/sbs_bank.limits.toml"
design = "designs/sbs_bank.json"

[files]
synth = "build/synth/sbs_bank/synth.v"
odb = "build/pnr/sbs_bank/final.odb"
gds = "build/pnr/sbs_bank/sbs_bank.gds"

# The kit's deck misses metal gaps at short edges (the decks' headers say
# which) and reads a sample of windows on a large die, so every metal gap
# is also held to the layer's smallest spacing and M1 to M3 corners to
# their corner-to-corner spacing (metal_spacing), and gaps at short edges
# and line ends on M1 to M9 to the design rule manual's spacings for them
# (short_edge_spacing), on the whole layout
[decks]
own = ["signoff/metal_spacing.drc", "signoff/short_edge_spacing.drc"]

# The kit ships this SRAM with a model whose ports differ from its LEF, so
# the project's own model stands in. Its Liberty is typical only.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sbs_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbs_bank_shift.sdc"]

# Partition port budgets, the same in both modes. The top registers every
# port at its far end and gets 650 ps for clock-to-output and up to 400 um
# of repeated wire.
[[timing.port]]
name = "rst_n"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "bank_index*"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "write_*"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "read_valid"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "read_slot*"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "read_data*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "header_*"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "clear_*"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "candidate_link*"
input_ns = [0.025, 0.65]

[[timing.port]]
name = "candidate_*"
output_ns = [0.0, 0.65]

# Scan chains run from partition to partition with half the cycle each side
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.47]

# Each input, the clock included, is driven by a top-level repeater, and
# each output sees the wire stub to the next repeater
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan flops and their enable are added at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched into the chains at placement"
