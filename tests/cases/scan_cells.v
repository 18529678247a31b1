// Two short chains for the scan shift cell models: a lockup latch inside chain 0, a clock gate held off in chain 1
module scan_cells (core_clk, rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire branch_clk;
 wire gated_clk;
 wire first_q;
 wire lockup_q;
 wire second_q;
 wire third_q;
 wire fourth_q;

 sg13g2_buf_1 clock_branch (.A(core_clk), .X(branch_clk));
 sg13g2_slgcp_1 clock_gate (.GATE(1'b0), .SCE(scan_en), .CLK(core_clk), .GCLK(gated_clk));

 sg13g2_sdfrbpq_1 first (.CLK(branch_clk), .D(1'b0), .Q(first_q), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_dllrq_1 lockup (.D(first_q), .GATE_N(branch_clk), .Q(lockup_q), .RESET_B(rst_n));
 sg13g2_sdfrbpq_1 second (.CLK(core_clk), .D(1'b0), .Q(second_q), .RESET_B(rst_n), .SCD(lockup_q), .SCE(scan_en));
 sg13g2_buf_1 out_0 (.A(second_q), .X(scan_out[0]));

 sg13g2_sdfrbpq_1 third (.CLK(gated_clk), .D(1'b0), .Q(third_q), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 fourth (.CLK(core_clk), .D(1'b1), .Q(fourth_q), .RESET_B(rst_n), .SCD(third_q), .SCE(scan_en));
 sg13g2_buf_1 out_1 (.A(fourth_q), .X(scan_out[1]));
endmodule
