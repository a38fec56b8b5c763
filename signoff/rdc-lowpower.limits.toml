# Villach-RDC, the specification's limits for the derivative rdc-lowpower:
# the 1.2 block with its power recovered, in the 1.2 outline
kind = "block"
kit = "asap7"
cells = 100000                         # twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # power on M8 and M9

[power]
macro_mw.fakeram7_256x32 = 2.0         # bank macro at full access rate
macro_mw.fakeregfile_128x64 = 1.0      # erasure map at full access rate
macro_mw.fakeregfile_64x64 = 1.0       # loop snapshot memory at full access rate

[timing]
max_delay_ns = 1.0                     # longest bound on a crossing or an asynchronous input

# Core clock from the sample synthesizer, 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Equalizer, west edge
[[timing.port]]
name = ["eq_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.376]

# Drain to the soft detector, east edge
[[timing.port]]
name = ["dr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# Loop state to and from timing recovery, south edge
[[timing.port]]
name = ["ls_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Formatter controls, north edge
[[timing.port]]
name = ["fmt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

# APB, north edge, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports, timed in shift only
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Replay throughput: a 4,096-sample gap in 4,096 / REPLAY_WIDTH beats, first to last replay beat
[[goal]]
figure = "replay_excess_cycles"
value = "bench_max_replay_cycles - 4096.0 / bench_replay_width"
max = 0.999

# Slip decision within 64 cycles after the last replay beat
[[goal]]
figure = "bench_max_decision_cycles"
max = 64

# Read latency at most 7 cycles, from grant to data registered at the lane
[[goal]]
figure = "bench_max_read_latency_max"
max = 7

# The same read latency on all 16 banks and all three read lanes
[[goal]]
figure = "read_latency_spread"
value = "bench_max_read_latency_max - bench_min_read_latency_min"
max = 0

# Outline of the 1.2 block, whose slot the derivative takes
# (die 203.472 x 137.160 um)
[[goal]]
figure = "die_area_um2"
max = 27908.3

# Power at TT on the workload, at most 85 mW (the 1.2 block: 131.4 mW)
[[goal]]
figure = "power_mw"
max = 85.0
