+incdir+tb
rtl/mbp_sync.v
rtl/mbp_clock_gate.v
rtl/mbp_sram_256x64.v
rtl/mbp_sram_256x128.v
rtl/mbp_sram_256x32.v
rtl/mbp_ingress.v
rtl/mbp_level_pipe.v
rtl/mbp_mirror.v
rtl/mbp_walker.v
rtl/mbp_implied_lane.v
rtl/mbp_publisher.v
rtl/mbp_regs.v
rtl/mbp_ahb.v
rtl/yardang_mbp.v
sim/fakeram_256x64.v
sim/fakeram_256x128.v
sim/fakeram7_256x32.v
sim/ICGx1_ASAP7_75t_L.v
tb/yardang_mbp_tb.sv
