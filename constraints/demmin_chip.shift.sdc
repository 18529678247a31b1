# demmin_chip, scan shift mode
# Every port is timed at the pin against the tester's clock on core_clk, so no delay takes a reference pin.

# Clocks
# The clock muxes put every domain on core_clk's pad, so one clock reaches every flop.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

# mem_clk still follows core_clk out of the chip, inverted, and the memory pads are timed against it.
create_generated_clock -name mem_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports mem_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift selects the test clocks, the rst_n pad as every reset, and the scan path of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester edges and loads, as the board's in functional mode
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

# Scan chains, in on fin_data and out on fout_data
set_input_delay -clock scan_clk -max 10.0 [get_ports {fin_data[*]}]
set_input_delay -clock scan_clk -min 2.0 [get_ports {fin_data[*]}]
set_output_delay -clock scan_clk -max 10.0 [get_ports {fout_data[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {fout_data[*]}]

# Other pins, held to the same tester timing
set other_inputs [get_ports {fin_valid fin_sof fin_eof fout_ready ring_in ring_load mem_dq[*]}]
set_input_delay -clock scan_clk -max 10.0 $other_inputs
set_input_delay -clock scan_clk -min 2.0 $other_inputs
set other_outputs [get_ports {fin_ready fout_valid fout_sof fout_eof ring_out}]
set_output_delay -clock scan_clk -max 10.0 $other_outputs
set_output_delay -clock scan_clk -min 0.0 $other_outputs

# Memory pins, against mem_clk as in functional mode
set memory_outputs [get_ports {mem_addr[*] mem_dq[*] mem_ce_n mem_we_n mem_oe_n}]
set_output_delay -clock mem_clk -max 10.0 $memory_outputs
set_output_delay -clock mem_clk -min 0.0 $memory_outputs

# Chip reset
# In test mode rst_n reaches every flop's reset directly and the tester holds it off through a shift,
# so only a bound on its spread is kept.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
