// Behavioral slot banks: history 512x32 and head table 512x16 for each context
`timescale 1ns/1ps
module slot_model #(
  parameter int CONTEXTS = 4
) (
  input  logic        clk,
  input  int          context_index,
  input  logic        hist_rd_en,
  input  logic [8:0]  hist_rd_addr,
  output logic [31:0] hist_rd_data,
  input  logic        hist_wr_en,
  input  logic [8:0]  hist_wr_addr,
  input  logic [31:0] hist_wr_data,
  input  logic [3:0]  hist_wr_mask,
  input  logic        head_rd_en,
  input  logic [8:0]  head_rd_addr,
  output logic [15:0] head_rd_data,
  input  logic        head_wr_en,
  input  logic [8:0]  head_wr_addr,
  input  logic [15:0] head_wr_data,
  output int          collisions
);

  logic [31:0] hist [CONTEXTS][512];
  logic [15:0] head [CONTEXTS][512];
  logic [31:0] hist_sram;
  logic [15:0] head_sram;

  initial begin
    collisions = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int a = 0; a < 512; a++) begin
        hist[c][a] = $urandom;
        head[c][a] = 16'($urandom);
      end
    end
  end

  // The SRAM reads at the edge after the engine drives the address, and the bank
  // registers the word one edge later. A read of the address being written gives
  // garbage, as the macro does.
  always @(posedge clk) begin
    if (hist_rd_en) begin
      if (hist_wr_en && hist_wr_addr == hist_rd_addr) begin
        collisions <= collisions + 1;
        hist_sram <= $urandom;
      end else begin
        hist_sram <= hist[context_index][hist_rd_addr];
      end
    end
    if (hist_wr_en) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (hist_wr_mask[lane]) begin
          hist[context_index][hist_wr_addr][lane*8 +: 8] <= hist_wr_data[lane*8 +: 8];
        end
      end
    end
    hist_rd_data <= hist_sram;

    if (head_rd_en) begin
      if (head_wr_en && head_wr_addr == head_rd_addr) begin
        collisions <= collisions + 1;
        head_sram <= 16'($urandom);
      end else begin
        head_sram <= head[context_index][head_rd_addr];
      end
    end
    if (head_wr_en) begin
      head[context_index][head_wr_addr] <= head_wr_data;
    end
    head_rd_data <= head_sram;
  end

  // empty head table, as the context's clear leaves it
  function automatic void clear_head(int c);
    for (int a = 0; a < 512; a++) begin
      head[c][a] = 16'd0;
    end
  endfunction

  function automatic void set_history_byte(int c, int position, logic [7:0] value);
    hist[c][(position % 2048) / 4][(position % 4) * 8 +: 8] = value;
  endfunction

  function automatic logic [7:0] history_byte(int c, int position);
    logic [31:0] word;
    word = hist[c][(position % 2048) / 4];
    return word[(position % 4) * 8 +: 8];
  endfunction

endmodule
