# port budgets of the partition, derived from the top's in the budgets document
[[timing.port]]
name = ["rst_n", "in_*", "xoff_*", "pli_*", "plo_*", "cfg_*", "st_*", "frame_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["fr_*", "bwm_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["dba_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/sram/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after the first placement; the RTL leaves scan_out tied low"

[[allow]]
what = "unread_input"
names = [
    "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
    "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
    "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "pli_data[30]", "pli_data[31]",
]
reason = "no register of the partition is wider than 16 bits, and the port field of a PLOAM event is the top's to route by (Interface, Partition ports)"

[[allow]]
what = "constant_output"
names = [
    "plo_data[1]", "plo_data[2]", "plo_data[3]", "plo_data[4]", "plo_data[5]", "plo_data[6]",
    "plo_data[7]", "plo_data[8]", "plo_data[9]", "plo_data[10]", "plo_data[11]", "plo_data[12]",
    "plo_data[13]", "plo_data[14]", "plo_data[15]", "plo_data[16]", "plo_data[17]", "plo_data[18]",
    "plo_data[19]", "plo_data[20]", "plo_data[21]", "plo_data[30]", "plo_data[31]",
]
reason = "the only message that the partition sends is Sleep_Allow (type 2), whose argument bits 17 to 1 are zero, and its port field is 0 (Interface, PLOAM event word)"

[[coverage.exclude]]
module = "timer_scan"
text = ["if (eng_issue) begin", "if (eng_data) begin"]
reason = "the timer engine leaves idle only once the initialization sweep has ended, and only a reset, which also resets the engine, starts a sweep; so its read is issued in the first cycle of the read state, and the data state, one cycle later, always has the read data"
