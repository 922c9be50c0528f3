# Final revision of YARDANG-MBP, with publish conflation
include = "signoff/yardang_mbp_final.limits.toml"
design = "designs/yardang_mbp_final.json"

[files]
synth = "build/final/synth/yardang_mbp.v"
def = "build/final/eco/final.def"
gds = "build/final/eco/final.gds"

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

# Pin order of the routed layout, which must equal the base revision's
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/final/handoff/pin_order.csv"

# Outline and pins of the base revision's signed layout, which make builds first. Macro places and
# orientations are compared by the project's own layout compare, since this table does not hold them.
[frozen]
start = "build/eco/final.def"
keep = ["outline", "pins", "pin_order"]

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

# Conflation adds no cycle while pub_ready is high, so the latencies stay those of the base revision
[[goal]]
figure = "bench_outright_latency_cycles"
max = 5

[[goal]]
figure = "bench_implied_latency_cycles"
max = 11

[[goal]]
figure = "bench_implied_latency_step_cycles"
max = 2

# Workload power at TT with the macro clock gates of release 1.3 (specification, Power)
[[goal]]
figure = "power_mw"
max = 90

# The stalls run of seed 2 sets CONTROL bits 0 and 1 but meets no implied replacement on its
# random course; seed 30 meets one in both simulators (runs/implied_only_random.rst). The design
# description's bench already has its twelve runs, so this one stands beside it.
[[extra_bench]]
top = "yardang_mbp_tb"
files = ["tb/yardang_mbp_tb.sv"]
inc = ["tb"]
plusargs = ["+test=stalls +seed=30 +implied_only"]
