# Sumbing-TFE engine, the spine with eight placed partitions
include = "signoff/tfe_engine.limits.toml"
design = "design.json"
patience = 4

# In shift mode both clocks come from one tester edge and are timed together
related_clocks = [["apb_clk", "clk"]]

[files]
synth = "build/tfe_engine/1_synth.v"
odb = "build/tfe_engine/6_final.odb"
gds = "build/tfe_engine/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tfe_engine_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tfe_engine_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfe_engine_shift.sdc"]

# Scan ports outside shift mode, held to half a period and cut in the SDC
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.472]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.472]

# Memories
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

# Hardened partition
[[macro]]
name = "tfe_partition"
lef = "build/tfe_partition/tfe_partition.lef"
gds = "build/tfe_partition/6_final.gds"
lib = { slow = "build/tfe_partition/tfe_partition_slow.lib", typical = "build/tfe_partition/tfe_partition_typical.lib", fast = "build/tfe_partition/tfe_partition_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "raw core reset from the south-end port, taken by a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func", "bist"]
reason = "raw APB reset from the south-end port, taken by a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode selects the raw port resets for the registers, and the tester drives them in step with the shift clocks"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb_request", "apb_ready_seen"]
reason = "four-phase request, and the APB side's echo of core ready"

[[crossing]]
scheme = "synchroniser"
from = ["core_busy", "core_ack", "core_ready"]
reason = "busy, acknowledge and core-ready levels back to the APB side"

[[crossing]]
scheme = "qualified"
from = ["apb_request_address", "apb_request_wdata", "apb_request_write"]
to = ["access_address", "access_wdata", "access_write"]
modes = ["func", "bist"]
reason = "the APB side holds its copy of the access through the handshake, and the core copies it under the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan data, which moves only in shift mode with both clocks from one tester edge"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_error"]
reason = "held under the acknowledge and taken by the APB side once the synchronized acknowledge is seen"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, so the chains exist only after layout"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a top chain passes from apb_clk flops to clk flops"

# Inputs that the specification leaves unread
# Registers are word-aligned, no register holds a bit above 28, and the feed message's unread fields (bits 15:8,
# 63:32 and 255:128) are not decoded.
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "feed_data[8]",
  "feed_data[9]", "feed_data[10]", "feed_data[11]", "feed_data[12]", "feed_data[13]", "feed_data[14]",
  "feed_data[15]", "feed_data[32]", "feed_data[33]", "feed_data[34]", "feed_data[35]", "feed_data[36]",
  "feed_data[37]", "feed_data[38]", "feed_data[39]", "feed_data[40]", "feed_data[41]", "feed_data[42]",
  "feed_data[43]", "feed_data[44]", "feed_data[45]", "feed_data[46]", "feed_data[47]", "feed_data[48]",
  "feed_data[49]", "feed_data[50]", "feed_data[51]", "feed_data[52]", "feed_data[53]", "feed_data[54]",
  "feed_data[55]", "feed_data[56]", "feed_data[57]", "feed_data[58]", "feed_data[59]", "feed_data[60]",
  "feed_data[61]", "feed_data[62]", "feed_data[63]", "feed_data[128]", "feed_data[129]", "feed_data[130]",
  "feed_data[131]", "feed_data[132]", "feed_data[133]", "feed_data[134]", "feed_data[135]", "feed_data[136]",
  "feed_data[137]", "feed_data[138]", "feed_data[139]", "feed_data[140]", "feed_data[141]", "feed_data[142]",
  "feed_data[143]", "feed_data[144]", "feed_data[145]", "feed_data[146]", "feed_data[147]", "feed_data[148]",
  "feed_data[149]", "feed_data[150]", "feed_data[151]", "feed_data[152]", "feed_data[153]", "feed_data[154]",
  "feed_data[155]", "feed_data[156]", "feed_data[157]", "feed_data[158]", "feed_data[159]", "feed_data[160]",
  "feed_data[161]", "feed_data[162]", "feed_data[163]", "feed_data[164]", "feed_data[165]", "feed_data[166]",
  "feed_data[167]", "feed_data[168]", "feed_data[169]", "feed_data[170]", "feed_data[171]", "feed_data[172]",
  "feed_data[173]", "feed_data[174]", "feed_data[175]", "feed_data[176]", "feed_data[177]", "feed_data[178]",
  "feed_data[179]", "feed_data[180]", "feed_data[181]", "feed_data[182]", "feed_data[183]", "feed_data[184]",
  "feed_data[185]", "feed_data[186]", "feed_data[187]", "feed_data[188]", "feed_data[189]", "feed_data[190]",
  "feed_data[191]", "feed_data[192]", "feed_data[193]", "feed_data[194]", "feed_data[195]", "feed_data[196]",
  "feed_data[197]", "feed_data[198]", "feed_data[199]", "feed_data[200]", "feed_data[201]", "feed_data[202]",
  "feed_data[203]", "feed_data[204]", "feed_data[205]", "feed_data[206]", "feed_data[207]", "feed_data[208]",
  "feed_data[209]", "feed_data[210]", "feed_data[211]", "feed_data[212]", "feed_data[213]", "feed_data[214]",
  "feed_data[215]", "feed_data[216]", "feed_data[217]", "feed_data[218]", "feed_data[219]", "feed_data[220]",
  "feed_data[221]", "feed_data[222]", "feed_data[223]", "feed_data[224]", "feed_data[225]", "feed_data[226]",
  "feed_data[227]", "feed_data[228]", "feed_data[229]", "feed_data[230]", "feed_data[231]", "feed_data[232]",
  "feed_data[233]", "feed_data[234]", "feed_data[235]", "feed_data[236]", "feed_data[237]", "feed_data[238]",
  "feed_data[239]", "feed_data[240]", "feed_data[241]", "feed_data[242]", "feed_data[243]", "feed_data[244]",
  "feed_data[245]", "feed_data[246]", "feed_data[247]", "feed_data[248]", "feed_data[249]", "feed_data[250]",
  "feed_data[251]", "feed_data[252]", "feed_data[253]", "feed_data[254]", "feed_data[255]"
]
reason = "APB byte-address bits, register bits 31:29 that no register holds, and the feed message's unread fields"

# Supply
# Modelled bumps, generated by flow/power_bumps.py from the M9 straps of build/tfe_engine/2_floorplan.odb.
# 7 VDD and 7 VSS bump columns on the 478.1 x 591.8 um die
[power]
workload = "test=workload +host_at_spec"
sources.VDD = [
  ["M9", 29.880, 14.000], ["M9", 29.880, 20.000], ["M9", 29.880, 26.000], ["M9", 29.880, 64.000],
  ["M9", 29.880, 70.000], ["M9", 29.880, 76.000], ["M9", 29.880, 114.000], ["M9", 29.880, 120.000],
  ["M9", 29.880, 126.000], ["M9", 29.880, 164.000], ["M9", 29.880, 170.000], ["M9", 29.880, 176.000],
  ["M9", 29.880, 214.000], ["M9", 29.880, 220.000], ["M9", 29.880, 226.000], ["M9", 29.880, 264.000],
  ["M9", 29.880, 270.000], ["M9", 29.880, 276.000], ["M9", 29.880, 314.000], ["M9", 29.880, 320.000],
  ["M9", 29.880, 326.000], ["M9", 29.880, 364.000], ["M9", 29.880, 370.000], ["M9", 29.880, 376.000],
  ["M9", 29.880, 414.000], ["M9", 29.880, 420.000], ["M9", 29.880, 426.000], ["M9", 29.880, 464.000],
  ["M9", 29.880, 470.000], ["M9", 29.880, 476.000], ["M9", 29.880, 514.000], ["M9", 29.880, 520.000],
  ["M9", 29.880, 526.000], ["M9", 29.880, 564.000], ["M9", 29.880, 570.000], ["M9", 29.880, 576.000],
  ["M9", 94.680, 14.000], ["M9", 94.680, 20.000], ["M9", 94.680, 26.000], ["M9", 94.680, 64.000],
  ["M9", 94.680, 70.000], ["M9", 94.680, 76.000], ["M9", 94.680, 114.000], ["M9", 94.680, 120.000],
  ["M9", 94.680, 126.000], ["M9", 94.680, 164.000], ["M9", 94.680, 170.000], ["M9", 94.680, 176.000],
  ["M9", 94.680, 214.000], ["M9", 94.680, 220.000], ["M9", 94.680, 226.000], ["M9", 94.680, 264.000],
  ["M9", 94.680, 270.000], ["M9", 94.680, 276.000], ["M9", 94.680, 314.000], ["M9", 94.680, 320.000],
  ["M9", 94.680, 326.000], ["M9", 94.680, 364.000], ["M9", 94.680, 370.000], ["M9", 94.680, 376.000],
  ["M9", 94.680, 414.000], ["M9", 94.680, 420.000], ["M9", 94.680, 426.000], ["M9", 94.680, 464.000],
  ["M9", 94.680, 470.000], ["M9", 94.680, 476.000], ["M9", 94.680, 514.000], ["M9", 94.680, 520.000],
  ["M9", 94.680, 526.000], ["M9", 94.680, 564.000], ["M9", 94.680, 570.000], ["M9", 94.680, 576.000],
  ["M9", 159.480, 14.000], ["M9", 159.480, 20.000], ["M9", 159.480, 26.000], ["M9", 159.480, 64.000],
  ["M9", 159.480, 70.000], ["M9", 159.480, 76.000], ["M9", 159.480, 114.000], ["M9", 159.480, 120.000],
  ["M9", 159.480, 126.000], ["M9", 159.480, 164.000], ["M9", 159.480, 170.000], ["M9", 159.480, 176.000],
  ["M9", 159.480, 214.000], ["M9", 159.480, 220.000], ["M9", 159.480, 226.000], ["M9", 159.480, 264.000],
  ["M9", 159.480, 270.000], ["M9", 159.480, 276.000], ["M9", 159.480, 314.000], ["M9", 159.480, 320.000],
  ["M9", 159.480, 326.000], ["M9", 159.480, 364.000], ["M9", 159.480, 370.000], ["M9", 159.480, 376.000],
  ["M9", 159.480, 414.000], ["M9", 159.480, 420.000], ["M9", 159.480, 426.000], ["M9", 159.480, 464.000],
  ["M9", 159.480, 470.000], ["M9", 159.480, 476.000], ["M9", 159.480, 514.000], ["M9", 159.480, 520.000],
  ["M9", 159.480, 526.000], ["M9", 159.480, 564.000], ["M9", 159.480, 570.000], ["M9", 159.480, 576.000],
  ["M9", 224.280, 14.000], ["M9", 224.280, 20.000], ["M9", 224.280, 26.000], ["M9", 224.280, 64.000],
  ["M9", 224.280, 70.000], ["M9", 224.280, 76.000], ["M9", 224.280, 114.000], ["M9", 224.280, 120.000],
  ["M9", 224.280, 126.000], ["M9", 224.280, 164.000], ["M9", 224.280, 170.000], ["M9", 224.280, 176.000],
  ["M9", 224.280, 214.000], ["M9", 224.280, 220.000], ["M9", 224.280, 226.000], ["M9", 224.280, 264.000],
  ["M9", 224.280, 270.000], ["M9", 224.280, 276.000], ["M9", 224.280, 314.000], ["M9", 224.280, 320.000],
  ["M9", 224.280, 326.000], ["M9", 224.280, 364.000], ["M9", 224.280, 370.000], ["M9", 224.280, 376.000],
  ["M9", 224.280, 414.000], ["M9", 224.280, 420.000], ["M9", 224.280, 426.000], ["M9", 224.280, 464.000],
  ["M9", 224.280, 470.000], ["M9", 224.280, 476.000], ["M9", 224.280, 514.000], ["M9", 224.280, 520.000],
  ["M9", 224.280, 526.000], ["M9", 224.280, 564.000], ["M9", 224.280, 570.000], ["M9", 224.280, 576.000],
  ["M9", 289.080, 14.000], ["M9", 289.080, 20.000], ["M9", 289.080, 26.000], ["M9", 289.080, 64.000],
  ["M9", 289.080, 70.000], ["M9", 289.080, 76.000], ["M9", 289.080, 114.000], ["M9", 289.080, 120.000],
  ["M9", 289.080, 126.000], ["M9", 289.080, 164.000], ["M9", 289.080, 170.000], ["M9", 289.080, 176.000],
  ["M9", 289.080, 214.000], ["M9", 289.080, 220.000], ["M9", 289.080, 226.000], ["M9", 289.080, 264.000],
  ["M9", 289.080, 270.000], ["M9", 289.080, 276.000], ["M9", 289.080, 314.000], ["M9", 289.080, 320.000],
  ["M9", 289.080, 326.000], ["M9", 289.080, 364.000], ["M9", 289.080, 370.000], ["M9", 289.080, 376.000],
  ["M9", 289.080, 414.000], ["M9", 289.080, 420.000], ["M9", 289.080, 426.000], ["M9", 289.080, 464.000],
  ["M9", 289.080, 470.000], ["M9", 289.080, 476.000], ["M9", 289.080, 514.000], ["M9", 289.080, 520.000],
  ["M9", 289.080, 526.000], ["M9", 289.080, 564.000], ["M9", 289.080, 570.000], ["M9", 289.080, 576.000],
  ["M9", 353.880, 14.000], ["M9", 353.880, 20.000], ["M9", 353.880, 26.000], ["M9", 353.880, 64.000],
  ["M9", 353.880, 70.000], ["M9", 353.880, 76.000], ["M9", 353.880, 114.000], ["M9", 353.880, 120.000],
  ["M9", 353.880, 126.000], ["M9", 353.880, 164.000], ["M9", 353.880, 170.000], ["M9", 353.880, 176.000],
  ["M9", 353.880, 214.000], ["M9", 353.880, 220.000], ["M9", 353.880, 226.000], ["M9", 353.880, 264.000],
  ["M9", 353.880, 270.000], ["M9", 353.880, 276.000], ["M9", 353.880, 314.000], ["M9", 353.880, 320.000],
  ["M9", 353.880, 326.000], ["M9", 353.880, 364.000], ["M9", 353.880, 370.000], ["M9", 353.880, 376.000],
  ["M9", 353.880, 414.000], ["M9", 353.880, 420.000], ["M9", 353.880, 426.000], ["M9", 353.880, 464.000],
  ["M9", 353.880, 470.000], ["M9", 353.880, 476.000], ["M9", 353.880, 514.000], ["M9", 353.880, 520.000],
  ["M9", 353.880, 526.000], ["M9", 353.880, 564.000], ["M9", 353.880, 570.000], ["M9", 353.880, 576.000],
  ["M9", 418.680, 14.000], ["M9", 418.680, 20.000], ["M9", 418.680, 26.000], ["M9", 418.680, 64.000],
  ["M9", 418.680, 70.000], ["M9", 418.680, 76.000], ["M9", 418.680, 114.000], ["M9", 418.680, 120.000],
  ["M9", 418.680, 126.000], ["M9", 418.680, 164.000], ["M9", 418.680, 170.000], ["M9", 418.680, 176.000],
  ["M9", 418.680, 214.000], ["M9", 418.680, 220.000], ["M9", 418.680, 226.000], ["M9", 418.680, 264.000],
  ["M9", 418.680, 270.000], ["M9", 418.680, 276.000], ["M9", 418.680, 314.000], ["M9", 418.680, 320.000],
  ["M9", 418.680, 326.000], ["M9", 418.680, 364.000], ["M9", 418.680, 370.000], ["M9", 418.680, 376.000],
  ["M9", 418.680, 414.000], ["M9", 418.680, 420.000], ["M9", 418.680, 426.000], ["M9", 418.680, 464.000],
  ["M9", 418.680, 470.000], ["M9", 418.680, 476.000], ["M9", 418.680, 514.000], ["M9", 418.680, 520.000],
  ["M9", 418.680, 526.000], ["M9", 418.680, 564.000], ["M9", 418.680, 570.000], ["M9", 418.680, 576.000],
]
sources.VSS = [
  ["M9", 48.280, 39.000], ["M9", 48.280, 45.000], ["M9", 48.280, 51.000], ["M9", 48.280, 89.000],
  ["M9", 48.280, 95.000], ["M9", 48.280, 101.000], ["M9", 48.280, 139.000], ["M9", 48.280, 145.000],
  ["M9", 48.280, 151.000], ["M9", 48.280, 189.000], ["M9", 48.280, 195.000], ["M9", 48.280, 201.000],
  ["M9", 48.280, 239.000], ["M9", 48.280, 245.000], ["M9", 48.280, 251.000], ["M9", 48.280, 289.000],
  ["M9", 48.280, 295.000], ["M9", 48.280, 301.000], ["M9", 48.280, 339.000], ["M9", 48.280, 345.000],
  ["M9", 48.280, 351.000], ["M9", 48.280, 389.000], ["M9", 48.280, 395.000], ["M9", 48.280, 401.000],
  ["M9", 48.280, 439.000], ["M9", 48.280, 445.000], ["M9", 48.280, 451.000], ["M9", 48.280, 489.000],
  ["M9", 48.280, 495.000], ["M9", 48.280, 501.000], ["M9", 48.280, 539.000], ["M9", 48.280, 545.000],
  ["M9", 48.280, 551.000], ["M9", 113.080, 39.000], ["M9", 113.080, 45.000], ["M9", 113.080, 51.000],
  ["M9", 113.080, 89.000], ["M9", 113.080, 95.000], ["M9", 113.080, 101.000], ["M9", 113.080, 139.000],
  ["M9", 113.080, 145.000], ["M9", 113.080, 151.000], ["M9", 113.080, 189.000], ["M9", 113.080, 195.000],
  ["M9", 113.080, 201.000], ["M9", 113.080, 239.000], ["M9", 113.080, 245.000], ["M9", 113.080, 251.000],
  ["M9", 113.080, 289.000], ["M9", 113.080, 295.000], ["M9", 113.080, 301.000], ["M9", 113.080, 339.000],
  ["M9", 113.080, 345.000], ["M9", 113.080, 351.000], ["M9", 113.080, 389.000], ["M9", 113.080, 395.000],
  ["M9", 113.080, 401.000], ["M9", 113.080, 439.000], ["M9", 113.080, 445.000], ["M9", 113.080, 451.000],
  ["M9", 113.080, 489.000], ["M9", 113.080, 495.000], ["M9", 113.080, 501.000], ["M9", 113.080, 539.000],
  ["M9", 113.080, 545.000], ["M9", 113.080, 551.000], ["M9", 177.880, 39.000], ["M9", 177.880, 45.000],
  ["M9", 177.880, 51.000], ["M9", 177.880, 89.000], ["M9", 177.880, 95.000], ["M9", 177.880, 101.000],
  ["M9", 177.880, 139.000], ["M9", 177.880, 145.000], ["M9", 177.880, 151.000], ["M9", 177.880, 189.000],
  ["M9", 177.880, 195.000], ["M9", 177.880, 201.000], ["M9", 177.880, 239.000], ["M9", 177.880, 245.000],
  ["M9", 177.880, 251.000], ["M9", 177.880, 289.000], ["M9", 177.880, 295.000], ["M9", 177.880, 301.000],
  ["M9", 177.880, 339.000], ["M9", 177.880, 345.000], ["M9", 177.880, 351.000], ["M9", 177.880, 389.000],
  ["M9", 177.880, 395.000], ["M9", 177.880, 401.000], ["M9", 177.880, 439.000], ["M9", 177.880, 445.000],
  ["M9", 177.880, 451.000], ["M9", 177.880, 489.000], ["M9", 177.880, 495.000], ["M9", 177.880, 501.000],
  ["M9", 177.880, 539.000], ["M9", 177.880, 545.000], ["M9", 177.880, 551.000], ["M9", 242.680, 39.000],
  ["M9", 242.680, 45.000], ["M9", 242.680, 51.000], ["M9", 242.680, 89.000], ["M9", 242.680, 95.000],
  ["M9", 242.680, 101.000], ["M9", 242.680, 139.000], ["M9", 242.680, 145.000], ["M9", 242.680, 151.000],
  ["M9", 242.680, 189.000], ["M9", 242.680, 195.000], ["M9", 242.680, 201.000], ["M9", 242.680, 239.000],
  ["M9", 242.680, 245.000], ["M9", 242.680, 251.000], ["M9", 242.680, 289.000], ["M9", 242.680, 295.000],
  ["M9", 242.680, 301.000], ["M9", 242.680, 339.000], ["M9", 242.680, 345.000], ["M9", 242.680, 351.000],
  ["M9", 242.680, 389.000], ["M9", 242.680, 395.000], ["M9", 242.680, 401.000], ["M9", 242.680, 439.000],
  ["M9", 242.680, 445.000], ["M9", 242.680, 451.000], ["M9", 242.680, 489.000], ["M9", 242.680, 495.000],
  ["M9", 242.680, 501.000], ["M9", 242.680, 539.000], ["M9", 242.680, 545.000], ["M9", 242.680, 551.000],
  ["M9", 307.480, 39.000], ["M9", 307.480, 45.000], ["M9", 307.480, 51.000], ["M9", 307.480, 89.000],
  ["M9", 307.480, 95.000], ["M9", 307.480, 101.000], ["M9", 307.480, 139.000], ["M9", 307.480, 145.000],
  ["M9", 307.480, 151.000], ["M9", 307.480, 189.000], ["M9", 307.480, 195.000], ["M9", 307.480, 201.000],
  ["M9", 307.480, 239.000], ["M9", 307.480, 245.000], ["M9", 307.480, 251.000], ["M9", 307.480, 289.000],
  ["M9", 307.480, 295.000], ["M9", 307.480, 301.000], ["M9", 307.480, 339.000], ["M9", 307.480, 345.000],
  ["M9", 307.480, 351.000], ["M9", 307.480, 389.000], ["M9", 307.480, 395.000], ["M9", 307.480, 401.000],
  ["M9", 307.480, 439.000], ["M9", 307.480, 445.000], ["M9", 307.480, 451.000], ["M9", 307.480, 489.000],
  ["M9", 307.480, 495.000], ["M9", 307.480, 501.000], ["M9", 307.480, 539.000], ["M9", 307.480, 545.000],
  ["M9", 307.480, 551.000], ["M9", 372.280, 39.000], ["M9", 372.280, 45.000], ["M9", 372.280, 51.000],
  ["M9", 372.280, 89.000], ["M9", 372.280, 95.000], ["M9", 372.280, 101.000], ["M9", 372.280, 139.000],
  ["M9", 372.280, 145.000], ["M9", 372.280, 151.000], ["M9", 372.280, 189.000], ["M9", 372.280, 195.000],
  ["M9", 372.280, 201.000], ["M9", 372.280, 239.000], ["M9", 372.280, 245.000], ["M9", 372.280, 251.000],
  ["M9", 372.280, 289.000], ["M9", 372.280, 295.000], ["M9", 372.280, 301.000], ["M9", 372.280, 339.000],
  ["M9", 372.280, 345.000], ["M9", 372.280, 351.000], ["M9", 372.280, 389.000], ["M9", 372.280, 395.000],
  ["M9", 372.280, 401.000], ["M9", 372.280, 439.000], ["M9", 372.280, 445.000], ["M9", 372.280, 451.000],
  ["M9", 372.280, 489.000], ["M9", 372.280, 495.000], ["M9", 372.280, 501.000], ["M9", 372.280, 539.000],
  ["M9", 372.280, 545.000], ["M9", 372.280, 551.000], ["M9", 437.080, 39.000], ["M9", 437.080, 45.000],
  ["M9", 437.080, 51.000], ["M9", 437.080, 89.000], ["M9", 437.080, 95.000], ["M9", 437.080, 101.000],
  ["M9", 437.080, 139.000], ["M9", 437.080, 145.000], ["M9", 437.080, 151.000], ["M9", 437.080, 189.000],
  ["M9", 437.080, 195.000], ["M9", 437.080, 201.000], ["M9", 437.080, 239.000], ["M9", 437.080, 245.000],
  ["M9", 437.080, 251.000], ["M9", 437.080, 289.000], ["M9", 437.080, 295.000], ["M9", 437.080, 301.000],
  ["M9", 437.080, 339.000], ["M9", 437.080, 345.000], ["M9", 437.080, 351.000], ["M9", 437.080, 389.000],
  ["M9", 437.080, 395.000], ["M9", 437.080, 401.000], ["M9", 437.080, 439.000], ["M9", 437.080, 445.000],
  ["M9", 437.080, 451.000], ["M9", 437.080, 489.000], ["M9", 437.080, 495.000], ["M9", 437.080, 501.000],
  ["M9", 437.080, 539.000], ["M9", 437.080, 545.000], ["M9", 437.080, 551.000],
]
