// Board model: 2M x 16 flow-through synchronous SRAM, clock forwarding and the feedback trace
`timescale 1ns/1ps
module ext_sram #(
  parameter real PAD_OUT_NS = 3.0,
  parameter real CLOCK_DELAY_NS = 1.0
) (
  input             core_clk,
  input      [20:0] mem_addr_q,
  input             mem_ce_n_q,
  input             mem_we_n_q,
  input             mem_oe_n_q,
  input      [15:0] mem_dq_q,
  input      [15:0] mem_dq_oe_q,
  output            mem_fb_clk,
  output     [15:0] mem_dq_in
);

  // board_ns is the whole trip from the mem_clk pin back to the mem_fb_clk pin
  real board_ns;
  real access_ns;
  real half_ns;
  integer errors;
  integer reads;
  integer writes;
  integer unwritten_reads;
  bit strict_reads;

  bit [15:0] array [bit [20:0]];

  logic       mem_clk_pin;
  logic       sram_clk;
  logic       fb_clk;
  logic [20:0] addr_at_sram;
  logic       ce_n_at_sram;
  logic       we_n_at_sram;
  logic       oe_n_at_sram;
  logic [15:0] dq_at_sram;
  logic       drive_at_sram;
  logic [15:0] dq_local;
  logic       drive_local;
  logic       read_window;
  logic [15:0] sram_out;
  logic [15:0] keeper;
  logic [15:0] bus_at_sram;
  logic [15:0] bus_back;
  wire        sram_drives;

  initial begin
    if (!$value$plusargs("board_ns=%f", board_ns)) begin
      board_ns = 3.0;
    end
    if (!$value$plusargs("access_ns=%f", access_ns)) begin
      access_ns = 5.5;
    end
    strict_reads = !$test$plusargs("loose_reads");
    half_ns = board_ns / 2.0;
    errors = 0;
    reads = 0;
    writes = 0;
    unwritten_reads = 0;
    mem_clk_pin = 1'b0;
    sram_clk = 1'b0;
    fb_clk = 1'b0;
    read_window = 1'b0;
    sram_out = 16'h0000;
    keeper = 16'h0000;
  end

  // Clocks: mem_clk is the inverted core clock with a fixed delay
  always @(core_clk) begin
    mem_clk_pin <= #(CLOCK_DELAY_NS) ~core_clk;
  end

  always @(mem_clk_pin) begin
    sram_clk <= #(half_ns) mem_clk_pin;
  end

  always @(sram_clk) begin
    fb_clk <= #(half_ns) sram_clk;
  end

  assign mem_fb_clk = fb_clk;

  // Chip outputs as seen at the SRAM and at the chip's own input pads
  always @(mem_addr_q) addr_at_sram <= #(PAD_OUT_NS + half_ns) mem_addr_q;
  always @(mem_ce_n_q) ce_n_at_sram <= #(PAD_OUT_NS + half_ns) mem_ce_n_q;
  always @(mem_we_n_q) we_n_at_sram <= #(PAD_OUT_NS + half_ns) mem_we_n_q;
  always @(mem_oe_n_q) oe_n_at_sram <= #(PAD_OUT_NS + half_ns) mem_oe_n_q;
  always @(mem_dq_q) dq_at_sram <= #(PAD_OUT_NS + half_ns) mem_dq_q;
  always @(mem_dq_oe_q) drive_at_sram <= #(PAD_OUT_NS + half_ns) (mem_dq_oe_q != 16'h0000);
  always @(mem_dq_q) dq_local <= #(PAD_OUT_NS) mem_dq_q;
  always @(mem_dq_oe_q) drive_local <= #(PAD_OUT_NS) (mem_dq_oe_q != 16'h0000);

  // SRAM
  always @(posedge sram_clk) begin
    if (ce_n_at_sram === 1'b0) begin
      if (we_n_at_sram === 1'b0) begin
        writes = writes + 1;
        if (!drive_at_sram || oe_n_at_sram !== 1'b1) begin
          errors = errors + 1;
          $display("ext_sram ERROR write without data drive or with oe_n low at %0t", $time);
        end
        array[addr_at_sram] = dq_at_sram;
        read_window <= #(1.5) 1'b0;
      end else begin
        reads = reads + 1;
        if (!array.exists(addr_at_sram)) begin
          unwritten_reads = unwritten_reads + 1;
          if (strict_reads) begin
            errors = errors + 1;
            $display("ext_sram ERROR read of unwritten address %06h at %0t", addr_at_sram, $time);
          end
        end
        read_window <= #(1.5) 1'b1;
        sram_out <= #(1.5) 16'h0bad ^ $urandom;
        sram_out <= #(access_ns) array.exists(addr_at_sram) ? array[addr_at_sram] : 16'h0000;
      end
    end else begin
      read_window <= #(1.5) 1'b0;
    end
  end

  assign sram_drives = read_window & (oe_n_at_sram === 1'b0);

  // Bus contention and keeper
  always @(sram_drives or drive_at_sram) begin
    if (sram_drives && drive_at_sram) begin
      errors = errors + 1;
      $display("ext_sram ERROR bus contention at %0t", $time);
    end
  end

  always @* begin
    if (drive_at_sram) begin
      bus_at_sram = dq_at_sram;
    end else if (sram_drives) begin
      bus_at_sram = sram_out;
    end else begin
      bus_at_sram = keeper;
    end
  end

  always @(bus_at_sram) begin
    keeper <= bus_at_sram;
  end

  always @(bus_at_sram) begin
    bus_back <= #(half_ns) bus_at_sram;
  end

  assign mem_dq_in = drive_local ? dq_local : bus_back;

  function automatic bit [15:0] peek(input bit [20:0] address);
    return array.exists(address) ? array[address] : 16'h0000;
  endfunction

endmodule
