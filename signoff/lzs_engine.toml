# LZS engine partition: implementation settings
include = "signoff/lzs_engine.limits.toml"
design = "designs/lzs_engine.json"

[files]
synth = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/1_2_yosys.v"
odb = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.odb"
gds = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.gds"

# The bench runs the engine where it stands in the chip, so the chip's SRAMs and pad cells are needed too.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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
sdc = ["constraints/lzs_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzs_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"
