# demmin_chip, functional mode
# Every port is timed at the pin against its board clock, so no delay here takes a reference pin.

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name frame_clk -period 20.0 [get_ports frame_clk]
create_clock -name mem_fb_clk -period 10.0 [get_ports mem_fb_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# mem_clk is core_clk inverted on the memory clock branch of its tree, driving its pad directly, so the
# SRAM's edge falls half a cycle after the pad flops launch. Its latency to the port is propagated like
# any other clock's.
create_generated_clock -name mem_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports mem_clk]

set_clock_uncertainty -setup 0.30 [get_clocks {core_clk mem_fb_clk ring_clk mem_clk}]
set_clock_uncertainty -setup 0.60 [get_clocks frame_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds the scan clocking and the shift path off. The flow sets
# demmin_chip_scan_en_free so that its repair also covers the scan paths.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::demmin_chip_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board edges and loads
# Every input is a pad, so it is given the board's edge at the pin rather than a core-library driving cell,
# whose 10 pF charge would add some 10 ns in front of data already timed at the pin. The edge figures are
# derived in the specification's board timing.
set_input_transition -min 0.5 [all_inputs]
set_input_transition -max 2.0 [all_inputs]
# Clock pads get the sharper edge of a board clock driver: the input pad's falling delay grows with the
# edge, and mem_clk's edge, which follows core_clk's falling edge, moves with it.
set_input_transition -min 0.2 [get_ports {core_clk frame_clk mem_fb_clk ring_clk}]
set_input_transition -max 1.0 [get_ports {core_clk frame_clk mem_fb_clk ring_clk}]
# Board loads. The frame bus and the ring carry the specification's 10 pF. The forwarded clock drives the
# SRAM's clock pin and the return branch to the board's clock buffer (13 pF), and every other memory line one
# SRAM pin and its trace (9 pF). Hold at the SRAM is also timed with the data lines at their lightest (an SRAM
# pin of 3 pF and 1 pF of trace), since a light line arrives early against the heavier forwarded clock.
# The figures are derived in the specification's board timing.
set_load 10.0 [all_outputs]
set_load 13.0 [get_ports mem_clk]
set_load -max 9.0 [get_ports {mem_addr[*] mem_dq[*] mem_ce_n mem_we_n mem_oe_n}]
set_load -min 4.0 [get_ports {mem_addr[*] mem_dq[*] mem_ce_n mem_we_n mem_oe_n}]

# Frame bus, system-synchronous on frame_clk
set frame_inputs [get_ports {fin_data[*] fin_valid fin_sof fin_eof fout_ready}]
set frame_outputs [get_ports {fin_ready fout_data[*] fout_valid fout_sof fout_eof}]
set_input_delay -clock frame_clk -max 11.0 $frame_inputs
set_input_delay -clock frame_clk -min 2.0 $frame_inputs
set_output_delay -clock frame_clk -max 8.0 $frame_outputs
set_output_delay -clock frame_clk -min 0.0 $frame_outputs

# External SRAM writes and commands, against mem_clk at its pin
set memory_outputs [get_ports {mem_addr[*] mem_dq[*] mem_ce_n mem_we_n mem_oe_n}]
set_output_delay -clock mem_clk -max 3.5 $memory_outputs
set_output_delay -clock mem_clk -min -1.0 $memory_outputs

# External SRAM read data, against the returned clock
set_input_delay -clock mem_fb_clk -max 5.5 [get_ports {mem_dq[*]}]
set_input_delay -clock mem_fb_clk -min 1.5 [get_ports {mem_dq[*]}]

# Register ring
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_in ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Chip reset
# rst_n asserts asynchronously and each domain releases it through its own synchronizer, so only a
# bound on its spread to the synchronizers and flops is kept.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings
# The four pad clocks are asynchronous. Every path between two of them ends at a synchronizer or at a
# register that loads a word held still by a handshake (buffer pointers, descriptors, ring command and
# status words, read FIFO entries), so each keeps a 10 ns bound on its skew and no hold check.

# frame_clk to core_clk: input buffer pointers and descriptors, frame-side events
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks frame_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks frame_clk] -to [get_clocks core_clk] ;# same crossing, bounded above

# core_clk to frame_clk: output buffer pointers and descriptors, frame-side reset request
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks frame_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks frame_clk] ;# same crossing, bounded above

# mem_fb_clk to core_clk: read FIFO entries and write pointer, soft reset acknowledge
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks mem_fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mem_fb_clk] -to [get_clocks core_clk] ;# same crossing, bounded above

# core_clk to mem_fb_clk: soft reset request
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_fb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_fb_clk] ;# same crossing, bounded above

# ring_clk to core_clk: held command word and its toggle
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# same crossing, bounded above

# core_clk to ring_clk: held status word and its toggle
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# same crossing, bounded above

