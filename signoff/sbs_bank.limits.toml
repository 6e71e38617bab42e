# Bank partition: targets of the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the partition's estimate of 23,000 cells
cells = 46000

# Static drop within 3% per rail, shared out as 1.0% in a partition and 2.0% at the top
[limits]
ir_drop_pct = 1.0

# Partition signals and supplies on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, an estimate
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Core clock, 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Partition outline fixed at RTL freeze: 80.352 x 81.000 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6509
