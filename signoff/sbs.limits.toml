# Switching element, top level: targets of the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the top level's own estimate of 19,000 cells
cells = 38000

# Static drop within 3% per rail, shared out as 2.0% at the top and 1.0% in a partition
[limits]
ir_drop_pct = 2.0

# Top signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Fill levels, 500 ps each way
[[timing.port]]
name = "ingress_fill*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egress_fill*"
modes = ["func"]
input_ns = [0.0, 0.5]

# Ingress links, west edge
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# Egress links, east edge
[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# APB, north edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# One cell per cycle in and out, from the workload run's FIGURE cells_per_kcycle
[[goal]]
figure = "bench_cells_per_kcycle"
min = 1000

# First beat in to first beat out with the egress link idle, from FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 28

# Outline fixed at RTL freeze: 440.64 x 220.32 um, twice as wide as high
[[goal]]
figure = "die_area_um2"
max = 97082
