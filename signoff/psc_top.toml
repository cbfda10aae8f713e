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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the top's chain segments are stitched ahead of the partitions' after the first placement"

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

[[crossing]]
scheme = "static"
from = ["u_port*.plo_data"]
reason = "the partition drives the message type, the unused argument bits of Sleep_Allow and the port field of its PLOAM messages as constants, which its timing view gives no arcs; the other bits are timed"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned and address bits 1 and 0 are ignored (Interface, Top ports); the slave's registered pready rises no earlier than the access phase, so penable needs no decode"
