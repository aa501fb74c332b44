# Sumbing-TFE engine: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 5.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]
optional = true                # absent where the APB registers shift on the core clock

# Feed interface
[[timing.port]]
name = "feed_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Egress interface, one slice per partition
[[timing.port]]
name = "egress_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "client_ready*"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# APB interface
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Every other port in the functional modes, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Throughput: one feed beat every two cycles, 530 M messages/s at 943 ps
[[goal]]
figure = "bench_feed_cycles_per_msg"
max = 2.0

[[goal]]
figure = "feed_msgs_per_us"
value = "1000 / (bench_feed_cycles_per_msg * period_clk_ns)"
min = 530.0

# One at-speed BIST run over all 106 macros
[[goal]]
figure = "bench_bist_cycles"
max = 24000

# Outline at RTL freeze: partitions at 52% utilization (204.768 x 144.180 um each), four mirrored pairs
# about a 60 um spine, 487.944 x 595.080 um on the site grid
[[goal]]
figure = "die_area_um2"
max = 290400
