# LZS engine partition: implementation settings
include = "signoff/lzs_engine.limits.toml"
design = "designs/lzs_engine.json"

[files]
synth = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/1_synth.v"
odb = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.odb"
gds = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.gds"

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
