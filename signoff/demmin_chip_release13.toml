# DEMMIN-LZS chip, release 1.3: release 1.2's RTL (the frozen RTL with the patches of ECO 1 and ECO 2) laid out again
# with the layout corrections of release 1.3
include = "signoff/demmin_chip.limits.toml"
name = "demmin_chip-release13"
design = "designs/demmin_chip_release12.json"
patience = 8

# The delivered GDS has the seal ring and fill; -D gds=6_final.gds judges the flow's own GDS
[vars]
gds = "6_final_sealed.gds"

[files]
synth = "build/release13/results/ihp-sg13g2/demmin_chip/base/1_2_yosys.v"
odb = "build/release13/results/ihp-sg13g2/demmin_chip/base/6_final.odb"
gds = "build/release13/results/ihp-sg13g2/demmin_chip/base/$gds"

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
reason = "the top's scan segments are stitched by the flow after global placement, one behind each engine chain, between its scan output and the fout_data multiplexer"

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

# Clock-domain crossings
# The four pad clocks are asynchronous. Single bits cross into a two-flop synchronizer (sync_bit); words cross
# held still by the sender while a toggle handshake moves their request and acknowledge (the interface
# document, section on clock domains, and the specification's crossing table).
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.fb_acknowledge", "u_core.u_clock_reset.fb_request", "u_core.u_clock_reset.frame_acknowledge", "u_core.u_clock_reset.frame_request", "u_core.u_context_manager.cm_ready", "u_core.u_in_buffer.u_read_xfer.acknowledge", "u_core.u_in_buffer.u_read_xfer.request", "u_core.u_in_buffer.u_write_xfer.acknowledge", "u_core.u_in_buffer.u_write_xfer.request", "u_core.u_mem_rd_fifo.write_gray", "u_core.u_mem_rd_fifo.write_ptr[2]", "u_core.u_out_buffer.u_read_xfer.acknowledge", "u_core.u_out_buffer.u_read_xfer.request", "u_core.u_out_buffer.u_write_xfer.acknowledge", "u_core.u_out_buffer.u_write_xfer.request", "u_core.u_ring_if.command_toggle", "u_core.u_ring_if.oversize_toggle", "u_core.u_ring_if.runt_toggle", "u_core.u_ring_if.rx_frame_toggle", "u_core.u_ring_if.status_acknowledge", "u_core.u_ring_if.status_request", "u_core.u_ring_if.tx_frame_toggle"]
reason = "handshake toggles, soft-reset requests and acknowledges, and the read FIFO's Gray write pointer (its top bit is the binary pointer's), each into a sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts every domain at once and each domain releases it through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset muxes take every flop's reset straight from the rst_n pad, so no patterns reset a flop; the tester holds rst_n still through shift and capture and changes it only between patterns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.status_held", "u_core.u_ring_if.command_overrun", "u_core.u_ring_if.command_opcode", "u_core.u_ring_if.command_address"]
to = ["u_core.u_ring_if.status", "u_core.u_ring_if.overrun_snapshot", "u_core.u_ring_if.opcode", "u_core.u_ring_if.address"]
reason = "ring command and status words, held by the sender until the toggle handshake (command_toggle, status_request) has been seen through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_buffer.u_write_xfer.held", "u_core.u_out_buffer.u_read_xfer.held", "u_core.u_in_buffer.u_write_xfer.held", "u_core.u_in_buffer.u_read_xfer.held"]
to = ["u_core.u_out_buffer.u_write_xfer.dst_word", "u_core.u_out_buffer.u_read_xfer.dst_word", "u_core.u_in_buffer.u_write_xfer.dst_word", "u_core.u_in_buffer.u_read_xfer.dst_word"]
reason = "committed buffer pointers, held by the sender and loaded by the receiver only after its synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_buffer.g_desc[*].value", "u_core.u_out_buffer.g_desc[*].value", "u_core.u_mem_rd_fifo.g_entry[*].data_q"]
to = ["u_core.u_header_parser.req_length", "u_core.u_in_buffer.core_commit_word", "u_core.u_in_buffer.words_taken", "u_core.u_frame_tx.u_reader.bytes_left", "u_core.u_frame_tx.u_reader.words_left", "u_core.u_out_buffer.frame_read_word", "u_core.u_mem_rd_fifo.rd_data_q"]
reason = "descriptor and read FIFO entries, written before the pointer that covers them crosses, and read only at entries that the crossed pointer marks as full"

[[crossing]]
scheme = "other"
from = ["u_core.u_mem_ctrl.g_dq_oe[*].enable_q", "u_core.u_mem_ctrl.mem_dq_q"]
to = ["u_core.u_mem_rd_fifo.capture_q"]
reason = "the dq pads' own drive returns through their input buffers into capture_q, which every mem_fb_clk edge loads; a capture has a full mem_fb_clk cycle to settle before it is copied into a FIFO entry, and only the read slots that calibration found are used as read data"


[[crossing]]
scheme = "static"
from = ["u_core.u_engine.head_wr_data[11]", "u_core.u_engine.head_wr_data[12]", "u_core.u_engine.head_wr_data[13]", "u_core.u_engine.head_wr_data[14]", "u_core.u_engine.head_wr_data[15]"]
reason = "constant bits of the head table word, driven by tie cells inside the engine, so its Liberty view gives them no clock"

# The kit's extra rules take over an hour on this die and a release of over 10,000 cells leaves them out, so the
# working runs leave them out too.
[decks]
extra_rules = false
