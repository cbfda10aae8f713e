include = "signoff/psc_top.limits.toml"
design = "designs/psc_top.json"

# the layout judged, the routed one or an earlier stage's while the flow is built up, and the
# partition's views: those of its routed layout, or of its placement for an early run; both levels
# from the committed flow's build tree or another one (-D tree=...)
[vars]
stage = "final"
view = "views_final"
tree = "build"

[files]
synth = "$tree/psc_top/synth.v"
def = "$tree/psc_top/$stage.def"
gds = "$tree/psc_top/final.gds"

# supply feed points, written by flow/bumps_top.py from the routed DEF: the bumps above the block,
# 16 um squares on a 50 um grid of each rail with VSS offset by 25 um in x and y, each feeding its
# rail's M9 strap under it at points at most 4 um apart (Specification, Power)
[power]
sources.VDD = [
    ["M9", 12.41, 21.18], ["M9", 12.41, 24.85], ["M9", 12.41, 28.51], ["M9", 12.41, 32.18],
    ["M9", 62.41, 21.18], ["M9", 62.41, 24.85], ["M9", 62.41, 28.51], ["M9", 62.41, 32.18],
    ["M9", 112.41, 21.18], ["M9", 112.41, 24.85], ["M9", 112.41, 28.51], ["M9", 112.41, 32.18],
    ["M9", 162.41, 21.18], ["M9", 162.41, 24.85], ["M9", 162.41, 28.51], ["M9", 162.41, 32.18],
    ["M9", 212.41, 21.18], ["M9", 212.41, 24.85], ["M9", 212.41, 28.51], ["M9", 212.41, 32.18],
    ["M9", 262.41, 21.18], ["M9", 262.41, 24.85], ["M9", 262.41, 28.51], ["M9", 262.41, 32.18],
    ["M9", 312.41, 21.18], ["M9", 312.41, 24.85], ["M9", 312.41, 28.51], ["M9", 312.41, 32.18],
    ["M9", 362.41, 21.18], ["M9", 362.41, 24.85], ["M9", 362.41, 28.51], ["M9", 362.41, 32.18],
    ["M9", 412.41, 21.18], ["M9", 412.41, 24.85], ["M9", 412.41, 28.51], ["M9", 412.41, 32.18],
    ["M9", 462.41, 21.18], ["M9", 462.41, 24.85], ["M9", 462.41, 28.51], ["M9", 462.41, 32.18],
    ["M9", 512.41, 21.18], ["M9", 512.41, 24.85], ["M9", 512.41, 28.51], ["M9", 512.41, 32.18],
    ["M9", 562.41, 21.18], ["M9", 562.41, 24.85], ["M9", 562.41, 28.51], ["M9", 562.41, 32.18],
    ["M9", 612.41, 21.18], ["M9", 612.41, 24.85], ["M9", 612.41, 28.51], ["M9", 612.41, 32.18],
    ["M9", 662.41, 21.18], ["M9", 662.41, 24.85], ["M9", 662.41, 28.51], ["M9", 662.41, 32.18],
    ["M9", 712.41, 21.18], ["M9", 712.41, 24.85], ["M9", 712.41, 28.51], ["M9", 712.41, 32.18],
    ["M9", 762.41, 21.18], ["M9", 762.41, 24.85], ["M9", 762.41, 28.51], ["M9", 762.41, 32.18],
    ["M9", 12.41, 71.18], ["M9", 12.41, 74.85], ["M9", 12.41, 78.51], ["M9", 12.41, 82.18],
    ["M9", 62.41, 71.18], ["M9", 62.41, 74.85], ["M9", 62.41, 78.51], ["M9", 62.41, 82.18],
    ["M9", 112.41, 71.18], ["M9", 112.41, 74.85], ["M9", 112.41, 78.51], ["M9", 112.41, 82.18],
    ["M9", 162.41, 71.18], ["M9", 162.41, 74.85], ["M9", 162.41, 78.51], ["M9", 162.41, 82.18],
    ["M9", 212.41, 71.18], ["M9", 212.41, 74.85], ["M9", 212.41, 78.51], ["M9", 212.41, 82.18],
    ["M9", 262.41, 71.18], ["M9", 262.41, 74.85], ["M9", 262.41, 78.51], ["M9", 262.41, 82.18],
    ["M9", 312.41, 71.18], ["M9", 312.41, 74.85], ["M9", 312.41, 78.51], ["M9", 312.41, 82.18],
    ["M9", 362.41, 71.18], ["M9", 362.41, 74.85], ["M9", 362.41, 78.51], ["M9", 362.41, 82.18],
    ["M9", 412.41, 71.18], ["M9", 412.41, 74.85], ["M9", 412.41, 78.51], ["M9", 412.41, 82.18],
    ["M9", 462.41, 71.18], ["M9", 462.41, 74.85], ["M9", 462.41, 78.51], ["M9", 462.41, 82.18],
    ["M9", 512.41, 71.18], ["M9", 512.41, 74.85], ["M9", 512.41, 78.51], ["M9", 512.41, 82.18],
    ["M9", 562.41, 71.18], ["M9", 562.41, 74.85], ["M9", 562.41, 78.51], ["M9", 562.41, 82.18],
    ["M9", 612.41, 71.18], ["M9", 612.41, 74.85], ["M9", 612.41, 78.51], ["M9", 612.41, 82.18],
    ["M9", 662.41, 71.18], ["M9", 662.41, 74.85], ["M9", 662.41, 78.51], ["M9", 662.41, 82.18],
    ["M9", 712.41, 71.18], ["M9", 712.41, 74.85], ["M9", 712.41, 78.51], ["M9", 712.41, 82.18],
    ["M9", 762.41, 71.18], ["M9", 762.41, 74.85], ["M9", 762.41, 78.51], ["M9", 762.41, 82.18],
    ["M9", 12.41, 121.18], ["M9", 12.41, 124.85], ["M9", 12.41, 128.51], ["M9", 12.41, 132.18],
    ["M9", 62.41, 121.18], ["M9", 62.41, 124.85], ["M9", 62.41, 128.51], ["M9", 62.41, 132.18],
    ["M9", 112.41, 121.18], ["M9", 112.41, 124.85], ["M9", 112.41, 128.51], ["M9", 112.41, 132.18],
    ["M9", 162.41, 121.18], ["M9", 162.41, 124.85], ["M9", 162.41, 128.51], ["M9", 162.41, 132.18],
    ["M9", 212.41, 121.18], ["M9", 212.41, 124.85], ["M9", 212.41, 128.51], ["M9", 212.41, 132.18],
    ["M9", 262.41, 121.18], ["M9", 262.41, 124.85], ["M9", 262.41, 128.51], ["M9", 262.41, 132.18],
    ["M9", 312.41, 121.18], ["M9", 312.41, 124.85], ["M9", 312.41, 128.51], ["M9", 312.41, 132.18],
    ["M9", 362.41, 121.18], ["M9", 362.41, 124.85], ["M9", 362.41, 128.51], ["M9", 362.41, 132.18],
    ["M9", 412.41, 121.18], ["M9", 412.41, 124.85], ["M9", 412.41, 128.51], ["M9", 412.41, 132.18],
    ["M9", 462.41, 121.18], ["M9", 462.41, 124.85], ["M9", 462.41, 128.51], ["M9", 462.41, 132.18],
    ["M9", 512.41, 121.18], ["M9", 512.41, 124.85], ["M9", 512.41, 128.51], ["M9", 512.41, 132.18],
    ["M9", 562.41, 121.18], ["M9", 562.41, 124.85], ["M9", 562.41, 128.51], ["M9", 562.41, 132.18],
    ["M9", 612.41, 121.18], ["M9", 612.41, 124.85], ["M9", 612.41, 128.51], ["M9", 612.41, 132.18],
    ["M9", 662.41, 121.18], ["M9", 662.41, 124.85], ["M9", 662.41, 128.51], ["M9", 662.41, 132.18],
    ["M9", 712.41, 121.18], ["M9", 712.41, 124.85], ["M9", 712.41, 128.51], ["M9", 712.41, 132.18],
    ["M9", 762.41, 121.18], ["M9", 762.41, 124.85], ["M9", 762.41, 128.51], ["M9", 762.41, 132.18],
]
sources.VSS = [
    ["M9", 43.66, 7.18],
    ["M9", 93.66, 7.18],
    ["M9", 143.66, 7.18],
    ["M9", 193.66, 7.18],
    ["M9", 243.66, 7.18],
    ["M9", 293.66, 7.18],
    ["M9", 343.66, 7.18],
    ["M9", 393.66, 7.18],
    ["M9", 443.66, 7.18],
    ["M9", 493.66, 7.18],
    ["M9", 543.66, 7.18],
    ["M9", 593.66, 7.18],
    ["M9", 643.66, 7.18],
    ["M9", 693.66, 7.18],
    ["M9", 743.66, 7.18],
    ["M9", 793.66, 7.18],
    ["M9", 43.66, 46.18], ["M9", 43.66, 49.85], ["M9", 43.66, 53.51], ["M9", 43.66, 57.18],
    ["M9", 93.66, 46.18], ["M9", 93.66, 49.85], ["M9", 93.66, 53.51], ["M9", 93.66, 57.18],
    ["M9", 143.66, 46.18], ["M9", 143.66, 49.85], ["M9", 143.66, 53.51], ["M9", 143.66, 57.18],
    ["M9", 193.66, 46.18], ["M9", 193.66, 49.85], ["M9", 193.66, 53.51], ["M9", 193.66, 57.18],
    ["M9", 243.66, 46.18], ["M9", 243.66, 49.85], ["M9", 243.66, 53.51], ["M9", 243.66, 57.18],
    ["M9", 293.66, 46.18], ["M9", 293.66, 49.85], ["M9", 293.66, 53.51], ["M9", 293.66, 57.18],
    ["M9", 343.66, 46.18], ["M9", 343.66, 49.85], ["M9", 343.66, 53.51], ["M9", 343.66, 57.18],
    ["M9", 393.66, 46.18], ["M9", 393.66, 49.85], ["M9", 393.66, 53.51], ["M9", 393.66, 57.18],
    ["M9", 443.66, 46.18], ["M9", 443.66, 49.85], ["M9", 443.66, 53.51], ["M9", 443.66, 57.18],
    ["M9", 493.66, 46.18], ["M9", 493.66, 49.85], ["M9", 493.66, 53.51], ["M9", 493.66, 57.18],
    ["M9", 543.66, 46.18], ["M9", 543.66, 49.85], ["M9", 543.66, 53.51], ["M9", 543.66, 57.18],
    ["M9", 593.66, 46.18], ["M9", 593.66, 49.85], ["M9", 593.66, 53.51], ["M9", 593.66, 57.18],
    ["M9", 643.66, 46.18], ["M9", 643.66, 49.85], ["M9", 643.66, 53.51], ["M9", 643.66, 57.18],
    ["M9", 693.66, 46.18], ["M9", 693.66, 49.85], ["M9", 693.66, 53.51], ["M9", 693.66, 57.18],
    ["M9", 743.66, 46.18], ["M9", 743.66, 49.85], ["M9", 743.66, 53.51], ["M9", 743.66, 57.18],
    ["M9", 793.66, 46.18], ["M9", 793.66, 49.85], ["M9", 793.66, 53.51], ["M9", 793.66, 57.18],
    ["M9", 43.66, 96.18], ["M9", 43.66, 99.85], ["M9", 43.66, 103.51], ["M9", 43.66, 107.18],
    ["M9", 93.66, 96.18], ["M9", 93.66, 99.85], ["M9", 93.66, 103.51], ["M9", 93.66, 107.18],
    ["M9", 143.66, 96.18], ["M9", 143.66, 99.85], ["M9", 143.66, 103.51], ["M9", 143.66, 107.18],
    ["M9", 193.66, 96.18], ["M9", 193.66, 99.85], ["M9", 193.66, 103.51], ["M9", 193.66, 107.18],
    ["M9", 243.66, 96.18], ["M9", 243.66, 99.85], ["M9", 243.66, 103.51], ["M9", 243.66, 107.18],
    ["M9", 293.66, 96.18], ["M9", 293.66, 99.85], ["M9", 293.66, 103.51], ["M9", 293.66, 107.18],
    ["M9", 343.66, 96.18], ["M9", 343.66, 99.85], ["M9", 343.66, 103.51], ["M9", 343.66, 107.18],
    ["M9", 393.66, 96.18], ["M9", 393.66, 99.85], ["M9", 393.66, 103.51], ["M9", 393.66, 107.18],
    ["M9", 443.66, 96.18], ["M9", 443.66, 99.85], ["M9", 443.66, 103.51], ["M9", 443.66, 107.18],
    ["M9", 493.66, 96.18], ["M9", 493.66, 99.85], ["M9", 493.66, 103.51], ["M9", 493.66, 107.18],
    ["M9", 543.66, 96.18], ["M9", 543.66, 99.85], ["M9", 543.66, 103.51], ["M9", 543.66, 107.18],
    ["M9", 593.66, 96.18], ["M9", 593.66, 99.85], ["M9", 593.66, 103.51], ["M9", 593.66, 107.18],
    ["M9", 643.66, 96.18], ["M9", 643.66, 99.85], ["M9", 643.66, 103.51], ["M9", 643.66, 107.18],
    ["M9", 693.66, 96.18], ["M9", 693.66, 99.85], ["M9", 693.66, 103.51], ["M9", 693.66, 107.18],
    ["M9", 743.66, 96.18], ["M9", 743.66, 99.85], ["M9", 743.66, 103.51], ["M9", 743.66, 107.18],
    ["M9", 793.66, 96.18], ["M9", 793.66, 99.85], ["M9", 793.66, 103.51], ["M9", 793.66, 107.18],
    ["M9", 43.66, 146.18],
    ["M9", 93.66, 146.18],
    ["M9", 143.66, 146.18],
    ["M9", 193.66, 146.18],
    ["M9", 243.66, 146.18],
    ["M9", 293.66, 146.18],
    ["M9", 343.66, 146.18],
    ["M9", 393.66, 146.18],
    ["M9", 443.66, 146.18],
    ["M9", 493.66, 146.18],
    ["M9", 543.66, 146.18],
    ["M9", 593.66, 146.18],
    ["M9", 643.66, 146.18],
    ["M9", 693.66, 146.18],
    ["M9", 743.66, 146.18],
    ["M9", 793.66, 146.18],
]
# each partition at the workload, from its own power run on the same layout (signoff run
# signoff/psc_port.toml --only power), since its timing view carries no power
macro_mw.psc_port = 27.22

[[mode]]
name = "func"
sdc = ["flow/psc_top.sdc"]
vars = { CORE_PERIOD = "1298.7" }

[[mode]]
name = "shift"
sdc = ["flow/psc_top.sdc"]

[[macro]]
name = "psc_port"
lef = "$tree/psc_port/$view/psc_port.lef"
gds = "$tree/psc_port/final.gds"
lib = { slow = "$tree/psc_port/$view/psc_port_slow.lib", fast = "$tree/psc_port/$view/psc_port_fast.lib", typical = "$tree/psc_port/$view/psc_port_typical.lib" }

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
