# Base revision of YARDANG-MBP
include = "signoff/yardang_mbp.limits.toml"
design = "designs/yardang_mbp.json"

[files]
synth = "build/synth/yardang_mbp.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Both functional grades read one SDC, which takes the core period from MBP_CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { MBP_CORE_PERIOD = "847" }

[[mode]]
name = "func_1250"
sdc = ["constraints/func.sdc"]
vars = { MBP_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan capture: scan_en low, the tester's clock on both clock pins, one clock pulsed a pattern
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Pin order of the routed layout, which the final revision must give too
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff/pin_order.csv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_meta"]
reason = "the core reset is asynchronous at the pin and enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_out"]
reason = "the synchronized core reset reaches the fabric domain only through the reset synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_regs.u_hresetn_sync.sync_meta"]
gated_by = ["u_core_reset_sync.sync_out", "u_regs.down"]
reason = "the fabric reset tells the core side of the crossing that the slave is down, through a two-flop synchronizer that the core reset and the core-down flag clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
gated_by = ["u_core_reset_sync.sync_out", "u_regs.down"]
reason = "request of the four-phase handshake, two-flop synchronizer in the core domain that the core reset and the core-down flag clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.down"]
reason = "acknowledge of the four-phase handshake and the core-down flag, two-flop synchronizers in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write", "u_ahb.held_addr", "u_ahb.held_wdata"]
reason = "access held by the slave from the request until the acknowledge falls, taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
reason = "read data held by the core from the acknowledge until the request falls, taken by the slave only after the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ahb_hclk flops to core_clk flops, transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave treats NONSEQ and SEQ alike and IDLE and BUSY alike, and ignores the burst and protection signals, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["upd_data[96]", "upd_data[97]", "upd_data[98]", "upd_data[99]", "upd_data[100]", "upd_data[101]", "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]", "upd_data[106]", "upd_data[107]", "upd_data[108]", "upd_data[109]", "upd_data[110]", "upd_data[111]", "upd_data[112]", "upd_data[113]", "upd_data[114]", "upd_data[115]", "upd_data[116]"]
reason = "reserved bits of the update message, which the interface specification says are ignored"

[[coverage.exclude]]
module = "mbp_ahb"
text = ["default: begin"]
reason = "the slave's state register is written only with its five named codes, from reset and from its own case items, so no input brings it to the codes 5 to 7 of the default arm"

[[coverage.exclude]]
module = "mbp_regs"
text = ["default: begin"]
reason = "the crossing state register is written only with its five named codes, from reset and from its own case items, so no input brings it to the codes 5 to 7 of the default arm"

# Workload power at TT with the macro clock gates of release 1.3 (specification, Power)
[[goal]]
figure = "power_mw"
max = 90
