# settings that release 1.1 and its ECOs share

# axi_clk is made from the core clock's source and rises with every other clk edge, so the paths
# between the two are timed
related_clocks = [["clk", "axi_clk"]]

# own behavioural models: the kit's 256x64 model ORs writes, the other two have the wrong ports or none

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# power and IR drop
# Macro power is the specification's full-rate figure, since the workload reads every macro each cycle.
# The bump feed points are in the included power_sources.toml.

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28 = 0.8

# one thread alone on straight-line code must also reach one lookup per cycle

[[goal]]
figure = "bench_lookups_1t_per_kcycle"
min = 1000

[[fault]]
patch = "tests/faults/macro_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/prefetch_page_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/macro_last_read_coupling.patch"
fails = "bench"

# timing modes, the main one first

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start*"]
to = ["u_mbist.u_start_sync.*"]
reason = "the MBIST_CTRL start bit leaves a tck register and enters a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_*", "u_uncond*.bist_fail*", "u_cond*.bist_fail*", "u_return*.bist_fail*"]
to = ["u_tap.u_status_sync.*", "u_tap.u_flag_sync.*"]
reason = "MBIST busy, done and the sticky fail bits leave clk registers and enter two-flop synchronizers in tck. done rises one clk cycle after the last fail bit is set, and busy and done pass one more tck register than the fail bits, so a status that shows done took its fail bits a full tck period after they were final"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "each raw reset is the data input of a two-flop synchronizer in its own clock, whose output is used synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that the tester controls the resets, and the tester changes them only while the clocks are stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP controller, its instruction register and MBIST_CTRL asynchronously as IEEE 1149.1 requires, and it is released with tms high, which keeps the controller in Test-Logic-Reset whatever the release timing"

# scan added by the flow

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops with their enables on scan_en and stitches the chains from scan_in to scan_out after the floorplan, so the netlists are compared in functional use"

# ports that the interface leaves unused

[[allow]]
what = "unread_input"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "res_data[0]", "res_data[1]", "res_data[48]", "res_data[49]", "res_data[113]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]"]
reason = "instructions are four bytes long, so address and target bits 1:0 are ignored, and res_data bits 119:113 are reserved"

[[allow]]
what = "unread_input"
names = ["axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register bit lies above bit 6, and a write to a drop counter clears it whatever the data"

[[allow]]
what = "constant_output"
names = ["pred_meta[21]", "pred_meta[23]", "pred_meta[25]", "pred_meta[27]", "pred_meta[29]", "pred_meta[31]", "pred_meta[33]", "pred_meta[35]", "pred_target[0]", "pred_target[1]", "axi_bresp", "axi_rresp", "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[22]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "a conditional passed over predicts not taken, so bit 1 of its counter in pred_meta is 0; targets are instruction aligned, every response is OKAY, and no register has a bit above bit 15"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and axi_clk, open while the launching clock is low"
