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
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the top's chain segments are stitched ahead of the partitions' after the first placement, so each partition's scan inputs are rewired from the top's scan inputs to the end of its top segment, which with scan_en low selects nothing and is held in the comparison"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while shifting, the reset synchronizers are not in the chains and the resets are held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.request_flag", "u_apb_cdc.ack_flag", "u_apb_cdc.busy_flag"]
reason = "the APB request and the core's acknowledge and busy flags are levels that cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.held_addr", "u_apb_cdc.held_write", "u_apb_cdc.held_wdata", "u_apb_cdc.done_rdata", "u_apb_cdc.done_performed"]
reason = "address, write data and read data are held stable from before the flag that qualifies them is raised until it is acknowledged"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned and address bits 1 and 0 are ignored (Interface, Top ports); the slave's registered pready rises no earlier than the access phase, so penable needs no decode"

[[coverage.exclude]]
module = "timer_scan"
text = ["if (eng_issue) begin", "if (eng_data) begin"]
reason = "the timer engine leaves idle only once the initialization sweep has ended, and only a reset, which also resets the engine, starts a sweep; so its read is issued in the first cycle of the read state, and the data state, one cycle later, always has the read data"

[[allow]]
what = "constant_output"
names = [
    "ploam_out_data[1]", "ploam_out_data[2]", "ploam_out_data[3]", "ploam_out_data[4]", "ploam_out_data[5]",
    "ploam_out_data[6]", "ploam_out_data[7]", "ploam_out_data[8]", "ploam_out_data[9]", "ploam_out_data[10]",
    "ploam_out_data[11]", "ploam_out_data[12]", "ploam_out_data[13]", "ploam_out_data[14]", "ploam_out_data[15]",
    "ploam_out_data[16]", "ploam_out_data[17]", "ploam_out_data[18]", "ploam_out_data[19]", "ploam_out_data[20]",
    "ploam_out_data[21]",
]
reason = "the block sends only Sleep_Allow messages, of type 2 with argument bits 17 to 1 at zero (Interface, PLOAM event word)"
