// External 2M x 16 flow-through synchronous SRAM with its board clock return
`timescale 1ns/1ps

module context_sram
  import demmin_tb_pkg::*;
(
  input  logic        mem_clk,
  output logic        mem_fb_clk,
  input  logic [20:0] mem_addr,
  inout  wire  [15:0] mem_dq,
  input  logic        mem_ce_n,
  input  logic        mem_we_n,
  input  logic        mem_oe_n,
  input  logic        rst_n
);

  realtime board_delay = 3.0;
  realtime setup_time = 3.5;
  realtime hold_time = 1.0;

  // Checks start once rst_n has been asserted long enough to act.
  bit checking = 0;

  logic [15:0] memory [int];
  bit written [int];

  // Access counts per DLCI, read by the tests to time commands against loads and drains
  int reads_of [1024];
  int writes_of [1024];
  realtime last_read_of [1024];
  realtime last_write_of [1024];
  int calibration_writes;
  int calibration_reads;
  realtime last_calibration_write;
  realtime last_calibration_read;
  int total_reads;
  int total_writes;

  // Board clock return

  initial mem_fb_clk = 1'b0;

  // One transport-delay assignment, so that no waiting process can miss an edge when the board
  // delay puts mem_fb_clk in the same time step as mem_clk's other edge.
  always @(mem_clk)
    mem_fb_clk <= #(board_delay) mem_clk;

  // Read data
  // The word read at a mem_clk edge turns to noise 1.5 ns after the matching mem_fb_clk edge
  // and settles 5.5 ns after it, so a capture outside that window sees wrong data.

  logic        read_pending;
  logic [15:0] read_word;
  logic        fb_pending;
  logic [15:0] fb_word;
  logic        driving;
  logic [15:0] drive_word;
  realtime     last_drive_change;

  assign mem_dq = (driving && !mem_oe_n) ? drive_word : 16'hzzzz;

  always @(posedge mem_fb_clk) begin
    fb_pending = read_pending;
    fb_word = read_word;
    if (fb_pending || driving) begin
      #1.5;
      last_drive_change = $realtime;
      driving = fb_pending;
      drive_word = 16'(random_next());
      if (fb_pending) begin
        #4.0;
        last_drive_change = $realtime;
        drive_word = fb_word;
      end
    end
  end

  // Accesses

  int edge_count;
  int last_read_edge;
  realtime last_change_time;
  realtime last_edge_time;
  realtime last_dq_change;
  realtime last_write_time;

  // The simulator gives no z state and resolves two drivers of the bus as their OR, so the
  // chip is seen driving when the bus differs from the memory's own word, or from 0 when
  // the memory is off. A chip that drives zeros into an idle bus goes unseen.
  wire dq_idle = mem_dq === 16'hzzzz || mem_dq === 16'h0000;
  wire dq_as_driven = mem_dq === drive_word;

  function automatic bit chip_drives_dq();
    if (driving && !mem_oe_n)
      return !dq_as_driven;
    return !dq_idle;
  endfunction

  always @(posedge mem_clk) begin
    int dlci;
    int offset;
    int address;
    edge_count++;
    last_edge_time = $realtime;
    address = int'(mem_addr);
    dlci = int'(mem_addr[20:11]);
    offset = int'(mem_addr[10:0]);
    read_pending = 1'b0;

    if (!rst_n) begin
      if (checking && !mem_ce_n)
        fail("mem_ce_n is 0 during rst_n");
    end else if (checking) begin
      if ($realtime - last_change_time < setup_time)
        fail($sformatf("memory address or control changed %.2f ns before mem_clk",
                       $realtime - last_change_time));

      if (!mem_ce_n && offset >= 1536 && !(dlci == 0 && offset < 1538))
        fail($sformatf("memory access outside the map at %06x", address));

      // Bus ownership, skipped when the memory's own output changes in this time step,
      // because the net settles a delta after the value that drives it.
      if (!(!mem_ce_n && !mem_we_n) && last_drive_change != $realtime && chip_drives_dq())
        fail($sformatf("chip drives mem_dq outside a write cycle (mem_oe_n %b)", mem_oe_n));

      if (!mem_ce_n && !mem_we_n) begin
        if (!mem_oe_n)
          fail($sformatf("write to %06x with mem_oe_n at 0", address));
        if (last_read_edge == edge_count - 1)
          fail($sformatf("write to %06x in the cycle after a read, with no idle cycle", address));
        if ($realtime - last_dq_change < setup_time)
          fail($sformatf("write data changed %.2f ns before mem_clk", $realtime - last_dq_change));
        last_write_time = $realtime;
        if (offset >= 1024 && offset < 1536 && mem_dq[14:11] != 4'b0000)
          fail($sformatf("head table word %04x at %06x has bits 14 to 11 set", mem_dq, address));
        memory[address] = mem_dq;
        written[address] = 1'b1;
        total_writes++;
        if (offset >= 1536) begin
          calibration_writes++;
          last_calibration_write = $realtime;
        end else begin
          writes_of[dlci]++;
          last_write_of[dlci] = $realtime;
        end
      end

      if (!mem_ce_n && mem_we_n) begin
        if (!written.exists(address))
          fail($sformatf("read of %06x, which was not written since rst_n", address));
        read_pending = 1'b1;
        read_word = memory.exists(address) ? memory[address] : 16'(random_next());
        last_read_edge = edge_count;
        total_reads++;
        if (offset >= 1536) begin
          calibration_reads++;
          last_calibration_read = $realtime;
        end else begin
          reads_of[dlci]++;
          last_read_of[dlci] = $realtime;
        end
      end
    end
  end

  // Hold at the SRAM pins
  // A change in the time step of the edge itself counts as a hold violation here when the edge
  // was seen first, and as a setup violation above when the change was.
  always @(mem_addr or mem_ce_n or mem_we_n or mem_oe_n) begin
    if (checking && rst_n && $realtime - last_edge_time < hold_time && edge_count != 0)
      fail($sformatf("memory address or control changed %.2f ns after mem_clk",
                     $realtime - last_edge_time));
    last_change_time = $realtime;
  end

  always @(mem_dq) begin
    if (checking && rst_n && $realtime - last_write_time < hold_time && total_writes != 0)
      fail($sformatf("write data changed %.2f ns after mem_clk", $realtime - last_write_time));
    last_dq_change = $realtime;
  end

  // rst_n: the chip may read only what it has written since
  function automatic void chip_reset();
    written.delete();
    last_read_edge = -2;
  endfunction

  initial begin
    read_pending = 1'b0;
    read_word = 16'h0000;
    fb_pending = 1'b0;
    fb_word = 16'h0000;
    driving = 1'b0;
    drive_word = 16'h0000;
    last_drive_change = 0;
    edge_count = 0;
    last_read_edge = -2;
    last_change_time = 0;
    last_edge_time = 0;
    last_dq_change = 0;
    last_write_time = -100.0;
    calibration_writes = 0;
    calibration_reads = 0;
    last_calibration_write = 0;
    last_calibration_read = 0;
    total_reads = 0;
    total_writes = 0;
    for (int i = 0; i < 1024; i++) begin
      reads_of[i] = 0;
      writes_of[i] = 0;
      last_read_of[i] = 0;
      last_write_of[i] = 0;
    end
  end

endmodule
