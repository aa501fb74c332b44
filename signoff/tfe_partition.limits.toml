# Sumbing-TFE partition: the specification's limits for one hardened partition.
# Port budgets of the partition follow the implementation and are not part of this file.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells

[limits]
ir_drop_pct = 0.75             # the partition's share of the 3% drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0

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

# Outline at RTL freeze: 52% utilization, 204.768 x 144.180 um, about 1.4:1 long from spine to outer edge
[[goal]]
figure = "die_area_um2"
max = 29530
