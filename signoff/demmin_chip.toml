# DEMMIN-LZS chip: implementation settings
include = "signoff/demmin_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/demmin_chip/results/ihp-sg13g2/demmin_chip/base/1_2_yosys.v"
odb = "build/demmin_chip/results/ihp-sg13g2/demmin_chip/base/6_final.odb"
gds = "build/demmin_chip/results/ihp-sg13g2/demmin_chip/base/6_final.gds"

# kit corners, with the I/O cells' Liberty for the pad ring
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/demmin_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demmin_chip.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/demmin_chip.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "lzs_engine"
lef = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/lzs_engine.lef"
gds = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.gds"
lib = { slow = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/lzs_engine_slow.lib", typical = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/lzs_engine_typ.lib", fast = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/lzs_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the top's scan segments are stitched by the flow after global placement, one in front of each engine chain"

# The board's 10 pF lies beyond the output pads' Liberty capacitance limit (about 2.2 pF), but inside the
# range of their delay tables, which is what the pad is held to.
[[timing.macro_pin]]
name = ["u_pad_mem_addr_*/pad", "u_pad_mem_dq_*/pad", "u_pad_mem_ce_n/pad", "u_pad_mem_we_n/pad", "u_pad_mem_oe_n/pad", "u_pad_mem_clk/pad", "u_pad_fout_*/pad", "u_pad_fin_ready/pad", "u_pad_ring_out/pad"]
reason = "board load of 10 pF on the 16 mA output pads, within their delay tables"

# Scan lockup latches
# The flow puts a latch (sg13g2_dllrq_1, reset tied off) where a scan chain passes from one clock domain's
# tree to another's, so that the shifted bit holds past the next domain's edge.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock domains, transparent while the launching clock is low"
