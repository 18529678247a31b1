# LZS engine partition: implementation settings
include = "signoff/lzs_engine.limits.toml"
design = "designs/lzs_engine.json"

[files]
synth = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/1_2_yosys.v"
odb = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.odb"
gds = "build/lzs_engine/results/ihp-sg13g2/lzs_engine/base/6_final.gds"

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

# Engine port budgets. Every port is registered inside the engine and at the other end, so the outside of each
# port gets about 6 ns of the 10 ns cycle (the slot path's wire legs keep over 6 ns, see the specification, section
# Budgets), and a quarter of the 40 ns period more in shift mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10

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

# Power over the workload run's steady window, after every context has a history
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Head table words
# A head table entry is a valid bit (bit 15) and an 11-bit position. The SRAM word is 16 bits wide, so bits 14 to 11
# are written as zero and never read, and the valid bit is always written as one (a clear writes zero from the top).
[[allow]]
what = "constant_output"
names = ["head_wr_data[11]", "head_wr_data[12]", "head_wr_data[13]", "head_wr_data[14]", "head_wr_data[15]"]
reason = "unused bits of the 16-bit head table word are written as zero, and the valid bit as one"

[[allow]]
what = "unread_input"
names = ["head_rd_data[11]", "head_rd_data[12]", "head_rd_data[13]", "head_rd_data[14]"]
reason = "unused bits of the 16-bit head table word"
