# Switching element, top level
include = "signoff/sbs.limits.toml"
design = "designs/sbs.json"

# Timing views of the bank partition. Another set can be named with
# -D bank_views=FOLDER to judge the top against it.
[vars]
bank_views = "build/pnr/sbs_bank/abstract_routed"

[files]
synth = "build/synth/sbs/synth.v"
odb = "build/pnr/sbs/final.odb"
gds = "build/pnr/sbs/sbs.gds"

# The kit's deck misses metal gaps at short edges (the decks' headers say
# which) and reads a sample of windows on a large die, so every metal gap
# is also held to the layer's smallest spacing and M1 to M3 corners to
# their corner-to-corner spacing (metal_spacing), and gaps at short edges
# and line ends on M1 to M9 to the design rule manual's spacings for them
# (short_edge_spacing), on the whole layout
[decks]
own = ["signoff/metal_spacing.drc", "signoff/short_edge_spacing.drc"]

# The SRAM sits inside every bank partition. Its own model stands in for
# the kit's, whose ports differ from the LEF, and its Liberty is typical only.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

# The hardened bank partition, placed eight times
[[macro]]
name = "sbs_bank"
lef = "$bank_views/sbs_bank.lef"
gds = "build/pnr/sbs_bank/sbs_bank.gds"
lib = { slow = "$bank_views/sbs_bank_SS.lib", typical = "$bank_views/sbs_bank_TT.lib", fast = "$bank_views/sbs_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbs_shift.sdc"]

# Each input, the clocks included, is driven by a BUFx4, and each output
# sees the wire to the neighbouring element's pin buffer
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The tester side of a scan port gets half the cycle of the chain's clock
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.47]

# In scan shift every port keeps its functional budget, far inside the
# 10 ns cycle, so each is held to at least the tightest of them.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# The only writable registers are the 8-bit route entries at word
# addresses, so the byte offset and the upper write-data bits are unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word-aligned (bits [1:0] ignored) and the only writable registers, ROUTE[d], hold bits [7:0]"

# Scan flops and their enable are added at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched into the chains at placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers stay out of the chains, and their structure is the one that the functional entries prove"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "four-phase request into the core domain, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.acknowledge"]
reason = "four-phase acknowledge back into the APB domain, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_delayed"]
reason = "core reset level, so that the APB side answers core registers with an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_data"]
reason = "held from the request's rise until the acknowledge returns, and used by the core only while the synchronized request is high and the acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.read_data"]
reason = "held from the acknowledge's rise until the request falls, and taken by the APB side only with the synchronized acknowledge"
