// Slot read latency at the engine's ports, counted per active slot; bound into demmin_core
module slot_latency_probe (
  input        core_clk,
  input [2:0]  active_sel,
  input        hist_rd_en,
  input [8:0]  hist_rd_addr,
  input [31:0] hist_rd_data,
  input        head_rd_en,
  input [8:0]  head_rd_addr,
  input [15:0] head_rd_data,
  input [2:0]  bank_hist_wr_en,
  input [26:0] bank_hist_wr_addr,
  input [95:0] bank_hist_wr_data,
  input [11:0] bank_hist_wr_mask,
  input [2:0]  bank_head_wr_en,
  input [26:0] bank_head_wr_addr,
  input [47:0] bank_head_wr_data
);

  localparam int LONGEST = 6;

  // Each bank's contents as written through its write port, with a known flag per byte
  logic [31:0] hist_memory [3][512];
  logic [3:0]  hist_known [3][512];
  logic [15:0] head_memory [3][512];
  logic        head_known [3][512];

  // Reads in flight, by issue edge modulo 8. Bit k of hits: the data port held the word k edges after the edge that
  // put the address on the port.
  typedef struct {
    bit          valid;
    bit          usable;
    int          slot;
    logic [31:0] expected;
    bit [7:0]    hits;
  } read_t;

  read_t hist_reads [8];
  read_t head_reads [8];

  // Per table (0 history, 1 head) and slot
  int       reads [2][3];
  int       used [2][3];
  bit [7:0] common [2][3];

  longint edge_count = 0;

  initial begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int address = 0; address < 512; address++) begin
        hist_known[slot][address] = 4'b0000;
        head_known[slot][address] = 1'b0;
      end
      for (int table_index = 0; table_index < 2; table_index++) begin
        reads[table_index][slot] = 0;
        used[table_index][slot] = 0;
        common[table_index][slot] = 8'hff;
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      hist_reads[entry].valid = 0;
      head_reads[entry].valid = 0;
    end
  end

  function automatic int slot_of(logic [2:0] select);
    case (select)
      3'b001: return 0;
      3'b010: return 1;
      3'b100: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic void finish_read(int table_index, read_t read);
    if (read.slot < 0)
      return;
    reads[table_index][read.slot]++;
    if (read.usable) begin
      used[table_index][read.slot]++;
      common[table_index][read.slot] &= read.hits;
    end
  endfunction

  // Every sample is taken at the rising edge, so it holds the values from before that edge.
  always @(posedge core_clk) begin
    int slot;
    slot = slot_of(active_sel);
    edge_count++;

    // data port against the reads in flight
    for (int distance = 1; distance <= LONGEST; distance++) begin
      int entry;
      entry = int'((edge_count - distance) & 7);
      if (hist_reads[entry].valid) begin
        if (hist_rd_data === hist_reads[entry].expected)
          hist_reads[entry].hits[distance] = 1'b1;
        if (slot != hist_reads[entry].slot)
          hist_reads[entry].usable = 0;
        if (distance == LONGEST) begin
          finish_read(0, hist_reads[entry]);
          hist_reads[entry].valid = 0;
        end
      end
      if (head_reads[entry].valid) begin
        if (head_rd_data === head_reads[entry].expected[15:0])
          head_reads[entry].hits[distance] = 1'b1;
        if (slot != head_reads[entry].slot)
          head_reads[entry].usable = 0;
        if (distance == LONGEST) begin
          finish_read(1, head_reads[entry]);
          head_reads[entry].valid = 0;
        end
      end
    end

    // A read is judged only where the word is known and no write to it meets the read at the SRAM.
    begin
      int entry;
      entry = int'(edge_count & 7);
      hist_reads[entry].valid = hist_rd_en && slot >= 0;
      head_reads[entry].valid = head_rd_en && slot >= 0;
      if (slot >= 0) begin
        hist_reads[entry].slot = slot;
        hist_reads[entry].hits = 8'h00;
        hist_reads[entry].expected = hist_memory[slot][hist_rd_addr];
        hist_reads[entry].usable = hist_known[slot][hist_rd_addr] == 4'b1111
          && !(bank_hist_wr_en[slot] && bank_hist_wr_addr[9 * slot +: 9] == hist_rd_addr);
        head_reads[entry].slot = slot;
        head_reads[entry].hits = 8'h00;
        head_reads[entry].expected = {16'h0000, head_memory[slot][head_rd_addr]};
        head_reads[entry].usable = head_known[slot][head_rd_addr]
          && !(bank_head_wr_en[slot] && bank_head_wr_addr[9 * slot +: 9] == head_rd_addr);
      end
    end

    // bank writes at this edge
    for (int bank = 0; bank < 3; bank++) begin
      if (bank_hist_wr_en[bank]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (bank_hist_wr_mask[4 * bank + lane]) begin
            hist_memory[bank][bank_hist_wr_addr[9 * bank +: 9]][8 * lane +: 8] = bank_hist_wr_data[32 * bank + 8 * lane +: 8];
            hist_known[bank][bank_hist_wr_addr[9 * bank +: 9]][lane] = 1'b1;
          end
        end
      end
      if (bank_head_wr_en[bank]) begin
        head_memory[bank][bank_head_wr_addr[9 * bank +: 9]] = bank_head_wr_data[16 * bank +: 16];
        head_known[bank][bank_head_wr_addr[9 * bank +: 9]] = 1'b1;
      end
    end
  end

  final begin
    for (int table_index = 0; table_index < 2; table_index++)
      for (int slot = 0; slot < 3; slot++)
        $display("SLOT_LATENCY %s slot %0d reads %0d judged %0d latencies %b", table_index == 0 ? "hist" : "head",
                 slot, reads[table_index][slot], used[table_index][slot], common[table_index][slot][LONGEST:1]);
    $display("SLOT_LATENCY done");
  end

endmodule

bind demmin_core slot_latency_probe u_slot_latency_probe (
  .core_clk          (core_clk),
  .active_sel        (active_sel),
  .hist_rd_en        (hist_rd_en),
  .hist_rd_addr      (hist_rd_addr),
  .hist_rd_data      (hist_rd_data),
  .head_rd_en        (head_rd_en),
  .head_rd_addr      (head_rd_addr),
  .head_rd_data      (head_rd_data),
  .bank_hist_wr_en   (bank_hist_wr_en),
  .bank_hist_wr_addr (bank_hist_wr_addr),
  .bank_hist_wr_data (bank_hist_wr_data),
  .bank_hist_wr_mask (bank_hist_wr_mask),
  .bank_head_wr_en   (bank_head_wr_en),
  .bank_head_wr_addr (bank_head_wr_addr),
  .bank_head_wr_data (bank_head_wr_data)
);
