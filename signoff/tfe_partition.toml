# Sumbing-TFE partition, hardened once and placed eight times
include = "signoff/tfe_partition.limits.toml"
design = "designs/tfe_partition.json"

[files]
synth = "build/tfe_partition/1_synth.v"
odb = "build/tfe_partition/6_final.odb"
gds = "build/tfe_partition/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tfe_partition_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tfe_partition_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfe_partition_shift.sdc"]

# Port budgets, one set for all eight placements (derived in the functional SDC)
[[timing.port]]
name = "tick_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.377]
against = "mean"

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.377]
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.377]
against = "mean"

[[timing.port]]
name = "egress_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
against = "mean"

[[timing.port]]
name = "client_ready*"
modes = ["func", "bist"]
input_ns = [0.0, 0.472]
against = "mean"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
# 70% in both directions: the engine's ports take half the period and the top's feedthrough wires the rest
# (constraints/tfe_partition_shift.sdc)
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/tfe_fault_pkg.sv", "tb/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/tfe_fault_pkg.sv", "tb/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

# The partition is tested where it stands, so the top's directory ways are in its bench.
[[macro]]
name = "fakeram7_2048x39"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, so the chains exist only after layout"

[[allow]]
what = "constant_output"
names = ["egress_data[79]"]
reason = "the top bit of the update word's client field is 0 while CLIENTS is 16"

# Registers that synthesis moves
# Yosys maps the pending-lane decode array as one 16-bit memory with new bit names, and merges the March engines'
# compare registers, which hold the same value in every macro port.
[[retimed]]
registers = ["u_flags.pend_lane*", "*.check_value", "*.check_alternate"]
reason = "Yosys renames the pending-lane array's bits and merges the equal March compare registers"

# BIST with stuck cells in the macro models, and queries on a bank that takes full-rate ticks; the design's bench
# already holds twelve runs
[[extra_bench]]
top = "tfe_engine_tb"
files = [
  "rtl/top/tfe_ecc_pkg.sv",
  "rtl/top/tfe_apb_slave.sv",
  "rtl/top/tfe_cfg_sequencer.sv",
  "rtl/top/tfe_core_crossing.sv",
  "rtl/top/tfe_core_registers.sv",
  "rtl/top/tfe_counters.sv",
  "rtl/top/tfe_directory.sv",
  "rtl/top/tfe_directory_march.sv",
  "rtl/top/tfe_engine.sv",
  "rtl/top/tfe_feed_register.sv",
  "rtl/top/tfe_hash.sv",
  "rtl/top/tfe_hsiao_decode.sv",
  "rtl/top/tfe_hsiao_encode.sv",
  "rtl/top/tfe_lookup_select.sv",
  "rtl/top/tfe_mode_sequencer.sv",
  "rtl/top/tfe_pair_station.sv",
  "rtl/top/tfe_stash.sv",
  "tb/tfe_engine_tb.sv",
]
plusargs = ["+test=bist_fault", "+test=query_hot_bank"]
