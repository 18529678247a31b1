// Four-state reset check of demmin_chip (Icarus): no control output unknown after rst_n
`timescale 1ns/1ps

module reset_x_tb;

  parameter real RESET_NS = 1000.0;
  parameter real SETTLE_NS = 100.0;
  parameter real WINDOW_NS = 12000.0;
  parameter real BOARD_NS = 3.0;

  reg         core_clk;
  reg         frame_clk;
  reg         ring_clk;
  reg         mem_fb_clk;
  reg         rst_n;
  wire        mem_clk;
  wire [20:0] mem_addr;
  wire [15:0] mem_dq;
  wire        mem_ce_n;
  wire        mem_we_n;
  wire        mem_oe_n;
  wire [7:0]  fout_data;
  wire        fout_valid;
  wire        fout_sof;
  wire        fout_eof;
  wire        fin_ready;
  wire        ring_out;

  demmin_chip dut (
    .mem_addr   (mem_addr),
    .mem_dq     (mem_dq),
    .mem_ce_n   (mem_ce_n),
    .mem_we_n   (mem_we_n),
    .mem_oe_n   (mem_oe_n),
    .mem_clk    (mem_clk),
    .mem_fb_clk (mem_fb_clk),
    .fout_data  (fout_data),
    .fout_valid (fout_valid),
    .fout_sof   (fout_sof),
    .fout_eof   (fout_eof),
    .fout_ready (1'b1),
    .ring_clk   (ring_clk),
    .ring_in    (1'b0),
    .ring_out   (ring_out),
    .ring_load  (1'b0),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .frame_clk  (frame_clk),
    .fin_data   (8'd0),
    .fin_valid  (1'b0),
    .fin_sof    (1'b0),
    .fin_eof    (1'b0),
    .fin_ready  (fin_ready)
  );

  // clocks, each with its own phase
  initial begin
    core_clk = 1'b0;
    forever #5.0 core_clk = ~core_clk;
  end

  initial begin
    frame_clk = 1'b0;
    #3.1;
    forever #10.0 frame_clk = ~frame_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #17.3;
    forever #50.0 ring_clk = ~ring_clk;
  end

  initial mem_fb_clk = 1'b0;

  always @(mem_clk)
    mem_fb_clk <= #(BOARD_NS) mem_clk;

  // board SRAM, flow-through
  // Only the low 12 address bits are decoded, which holds the read calibration words. Unwritten words read as 0,
  // so that any unknown value on mem_dq comes from the chip.
  reg [15:0] board_memory [0:4095];
  reg        read_pending;
  reg [15:0] read_word;
  reg        driving;
  reg [15:0] drive_word;
  integer    word;

  initial begin
    for (word = 0; word < 4096; word = word + 1)
      board_memory[word] = 16'h0000;
    read_pending = 1'b0;
    driving = 1'b0;
    drive_word = 16'h0000;
  end

  always @(posedge mem_clk) begin
    read_pending <= (mem_ce_n === 1'b0) && (mem_we_n === 1'b1);
    read_word <= board_memory[mem_addr[11:0]];
    if (mem_ce_n === 1'b0 && mem_we_n === 1'b0)
      board_memory[mem_addr[11:0]] <= mem_dq;
  end

  always @(posedge mem_fb_clk) begin
    driving <= #1.5 1'b0;
    if (read_pending) begin
      drive_word <= #4.0 read_word;
      driving <= #4.0 1'b1;
    end
  end

  assign mem_dq = (driving && mem_oe_n === 1'b0) ? drive_word : 16'hzzzz;

  // checks
  reg        checking;
  integer    errors;
  integer    fin_ready_errors;
  integer    fout_valid_errors;
  integer    fout_sof_errors;
  integer    fout_eof_errors;
  integer    ring_out_errors;
  integer    mem_ce_n_errors;
  integer    mem_we_n_errors;
  integer    mem_oe_n_errors;
  integer    mem_dq_errors;
  integer    samples;
  real       release_time;
  real       ready_time;
  reg        x_seen;

  task check_bit;
    input [8*12-1:0] name;
    input            value;
    inout integer    count;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (count == 0)
          $display("RESET_X %0s is %b at %0.1f ns, %0.1f ns after rst_n rose", name, value, $realtime,
                   $realtime - release_time);
        count = count + 1;
        errors = errors + 1;
      end
    end
  endtask

  // mem_dq may float, but the chip must never drive it unknown, nor leave an enable unknown
  task check_dq;
    integer bit_index;
    begin
      x_seen = 1'b0;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        if (dut.mem_dq_c2p_en[bit_index] !== 1'b0 && dut.mem_dq_c2p_en[bit_index] !== 1'b1)
          x_seen = 1'b1;
        if (dut.mem_dq_c2p_en[bit_index] === 1'b1 && dut.mem_dq_c2p[bit_index] !== 1'b0
            && dut.mem_dq_c2p[bit_index] !== 1'b1)
          x_seen = 1'b1;
        if (mem_dq[bit_index] === 1'bx)
          x_seen = 1'b1;
      end
      if (x_seen) begin
        if (mem_dq_errors == 0)
          $display("RESET_X mem_dq driven unknown at %0.1f ns (enable %b, data %b, pad %b)", $realtime,
                   dut.mem_dq_c2p_en, dut.mem_dq_c2p, mem_dq);
        mem_dq_errors = mem_dq_errors + 1;
        errors = errors + 1;
      end
    end
  endtask

  task check_outputs;
    begin
      samples = samples + 1;
      check_bit("fin_ready", fin_ready, fin_ready_errors);
      check_bit("fout_valid", fout_valid, fout_valid_errors);
      check_bit("fout_sof", fout_sof, fout_sof_errors);
      check_bit("fout_eof", fout_eof, fout_eof_errors);
      check_bit("ring_out", ring_out, ring_out_errors);
      check_bit("mem_ce_n", mem_ce_n, mem_ce_n_errors);
      check_bit("mem_we_n", mem_we_n, mem_we_n_errors);
      check_bit("mem_oe_n", mem_oe_n, mem_oe_n_errors);
      check_dq;
    end
  endtask

  always @(core_clk or frame_clk or ring_clk)
    if (checking)
      check_outputs;

  always @(fin_ready or fout_valid or fout_sof or fout_eof or ring_out or mem_ce_n or mem_we_n or mem_oe_n or mem_dq)
    if (checking)
      #0.001 check_outputs;

  always @(posedge fin_ready)
    if (rst_n === 1'b1 && ready_time < 0.0)
      ready_time = $realtime;

  // rst_n held low for its minimum length with every clock running
  initial begin
    checking = 1'b0;
    errors = 0;
    samples = 0;
    fin_ready_errors = 0;
    fout_valid_errors = 0;
    fout_sof_errors = 0;
    fout_eof_errors = 0;
    ring_out_errors = 0;
    mem_ce_n_errors = 0;
    mem_we_n_errors = 0;
    mem_oe_n_errors = 0;
    mem_dq_errors = 0;
    ready_time = -1.0;
    release_time = 1.0e9;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    release_time = $realtime;
    #(SETTLE_NS);
    checking = 1'b1;
    #(WINDOW_NS);
    checking = 1'b0;

    $display("RESET_X counts fin_ready %0d fout_valid %0d fout_sof %0d fout_eof %0d ring_out %0d mem_ce_n %0d mem_we_n %0d mem_oe_n %0d mem_dq %0d",
             fin_ready_errors, fout_valid_errors, fout_sof_errors, fout_eof_errors, ring_out_errors,
             mem_ce_n_errors, mem_we_n_errors, mem_oe_n_errors, mem_dq_errors);
    if (ready_time < 0.0)
      $display("RESET_X ready never");
    else
      $display("RESET_X ready %0.1f ns after rst_n rose", ready_time - release_time);
    $display("RESET_X done: %0d samples from %0.0f to %0.0f ns after rst_n rose, %0d unknown", samples, SETTLE_NS,
             SETTLE_NS + WINDOW_NS, errors);
    $finish;
  end

endmodule
