// Clocks and resets: clock_reset sequencing and test-mode bypass, and scan_pins
`timescale 1ns/10ps

module clock_reset_tb;

  real    core_period = 10.0;
  real    frame_period = 20.0;
  real    fb_period = 10.0;
  integer seed = 1;

  reg core_clk_pad = 1'b0;
  reg frame_clk_pad = 1'b0;
  reg mem_fb_clk_pad = 1'b0;
  reg ring_clk_pad = 1'b0;
  reg rst_pad_n = 1'b0;
  reg test_mode = 1'b0;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) begin
    end
    if ($value$plusargs("frame_period=%f", frame_period)) begin
    end
    if ($value$plusargs("fb_period=%f", fb_period)) begin
    end
  end

  // clocks start at unrelated phases
  initial begin
    #3.1;
    forever begin
      #(core_period / 2.0);
      core_clk_pad = ~core_clk_pad;
    end
  end

  initial begin
    #7.7;
    forever begin
      #(frame_period / 2.0);
      frame_clk_pad = ~frame_clk_pad;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(fb_period / 2.0);
      mem_fb_clk_pad = ~mem_fb_clk_pad;
    end
  end

  initial begin
    #11.9;
    forever begin
      #50.0;
      ring_clk_pad = ~ring_clk_pad;
    end
  end

  wire core_clk;
  wire frame_clk;
  wire mem_fb_clk;
  wire ring_clk;
  wire mem_clk;
  wire core_rst_n;
  wire core_hard_rst_n;
  wire fb_rst_n;
  wire frame_rst_n;
  wire frame_hard_rst_n;
  wire ring_rst_n;
  reg  frame_reset_req = 1'b0;
  reg  core_reset_req = 1'b0;
  wire frame_in_reset;
  wire core_in_reset;

  clock_reset u_clock_reset (
    .core_clk_pad(core_clk_pad),
    .frame_clk_pad(frame_clk_pad),
    .mem_fb_clk_pad(mem_fb_clk_pad),
    .ring_clk_pad(ring_clk_pad),
    .rst_pad_n(rst_pad_n),
    .test_mode(test_mode),
    .core_clk(core_clk),
    .frame_clk(frame_clk),
    .mem_fb_clk(mem_fb_clk),
    .ring_clk(ring_clk),
    .mem_clk(mem_clk),
    .core_rst_n(core_rst_n),
    .core_hard_rst_n(core_hard_rst_n),
    .fb_rst_n(fb_rst_n),
    .frame_rst_n(frame_rst_n),
    .frame_hard_rst_n(frame_hard_rst_n),
    .ring_rst_n(ring_rst_n),
    .frame_reset_req(frame_reset_req),
    .core_reset_req(core_reset_req),
    .frame_in_reset(frame_in_reset),
    .core_in_reset(core_in_reset)
  );

  reg  [7:0] fin_data = 8'd0;
  reg  [7:0] fout_data_func = 8'd0;
  reg  [7:0] engine_scan_out = 8'd0;
  wire [7:0] engine_scan_in;
  wire [7:0] fout_data;

  scan_pins u_scan_pins (
    .test_mode(test_mode),
    .fin_data(fin_data),
    .fout_data_func(fout_data_func),
    .engine_scan_out(engine_scan_out),
    .engine_scan_in(engine_scan_in),
    .fout_data(fout_data)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // edge times and counts of each domain clock
  realtime core_edge = -1.0;
  realtime frame_edge = -1.0;
  realtime fb_edge = -1.0;
  realtime ring_edge = -1.0;
  integer  core_edges = 0;
  integer  frame_edges = 0;
  integer  fb_edges = 0;
  integer  ring_edges = 0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
    core_edges = core_edges + 1;
  end

  always @(posedge frame_clk) begin
    frame_edge = $realtime;
    frame_edges = frame_edges + 1;
  end

  always @(posedge mem_fb_clk) begin
    fb_edge = $realtime;
    fb_edges = fb_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge = $realtime;
    ring_edges = ring_edges + 1;
  end

  // outside test mode every reset changes on an edge of its own clock, except the rst_n assertion
  task automatic check_edge(input string name, input realtime edge_time, input bit value);
    if (!test_mode && !(value == 1'b0 && !rst_pad_n) && (edge_time != $realtime)) begin
      fail($sformatf("%s changed to %0d away from its clock edge", name, value));
    end
  endtask

  always @(core_rst_n) check_edge("core_rst_n", core_edge, core_rst_n);
  always @(core_hard_rst_n) check_edge("core_hard_rst_n", core_edge, core_hard_rst_n);
  always @(fb_rst_n) check_edge("fb_rst_n", fb_edge, fb_rst_n);
  always @(frame_rst_n) check_edge("frame_rst_n", frame_edge, frame_rst_n);
  always @(frame_hard_rst_n) check_edge("frame_hard_rst_n", frame_edge, frame_hard_rst_n);
  always @(ring_rst_n) check_edge("ring_rst_n", ring_edge, ring_rst_n);

  // soft reset lengths in own clock cycles
  integer frame_low_start;
  integer core_low_start;
  integer fb_low_start;
  integer frame_low_cycles = -1;
  integer core_low_cycles = -1;
  integer fb_low_cycles = -1;
  realtime fb_release = 0.0;
  realtime core_release = 0.0;

  always @(negedge frame_rst_n) frame_low_start = frame_edges;
  always @(negedge core_rst_n) core_low_start = core_edges;
  always @(negedge fb_rst_n) fb_low_start = fb_edges;

  always @(posedge frame_rst_n) frame_low_cycles = frame_edges - frame_low_start;
  always @(posedge fb_rst_n) begin
    fb_low_cycles = fb_edges - fb_low_start;
    fb_release = $realtime;
  end
  always @(posedge core_rst_n) begin
    core_low_cycles = core_edges - core_low_start;
    core_release = $realtime;
  end

  task automatic all_resets(input bit value, input string when);
    if ((core_rst_n !== value) || (core_hard_rst_n !== value) || (fb_rst_n !== value) || (frame_rst_n !== value) ||
        (frame_hard_rst_n !== value) || (ring_rst_n !== value)) begin
      fail($sformatf("not every reset is %0d %s", value, when));
    end
  endtask

  task automatic pulse(input bit frame_side, input bit core_side);
    @(posedge core_clk_pad);
    frame_reset_req <= frame_side;
    core_reset_req <= core_side;
    @(posedge core_clk_pad);
    frame_reset_req <= 1'b0;
    core_reset_req <= 1'b0;
    #0.1;
  endtask

  task automatic wait_released();
    @(posedge core_clk_pad);
    while (frame_in_reset || core_in_reset) begin
      @(posedge core_clk_pad);
    end
    repeat (4) @(posedge ring_clk_pad);
  endtask

  task automatic soft_resets();
    integer ring_before;

    // frame side alone, with a second request during it that must not stretch it
    ring_before = ring_edges;
    pulse(1'b1, 1'b0);
    if (!frame_in_reset) begin
      fail("frame_in_reset not set in the cycle after the request");
    end
    repeat (10) @(posedge frame_clk_pad);
    pulse(1'b1, 1'b0);
    wait_released();
    if (frame_low_cycles != 16) begin
      fail($sformatf("frame-side reset lasted %0d frame_clk cycles", frame_low_cycles));
    end
    if (!core_rst_n || !fb_rst_n || !frame_hard_rst_n || !core_hard_rst_n || !ring_rst_n) begin
      fail("frame-side reset touched another reset");
    end

    // core side alone: the core waits for the mem_fb_clk side
    pulse(1'b0, 1'b1);
    if (!core_in_reset) begin
      fail("core_in_reset not set in the cycle after the request");
    end
    wait_released();
    if (fb_low_cycles != 16) begin
      fail($sformatf("mem_fb_clk reset lasted %0d cycles", fb_low_cycles));
    end
    if (core_low_cycles < 16) begin
      fail($sformatf("core-side reset lasted %0d core_clk cycles", core_low_cycles));
    end
    if (core_release < fb_release) begin
      fail("core side released before the mem_fb_clk side");
    end
    if (!frame_rst_n || !core_hard_rst_n || !frame_hard_rst_n) begin
      fail("core-side reset touched another reset");
    end

    // both together
    frame_low_cycles = -1;
    core_low_cycles = -1;
    pulse(1'b1, 1'b1);
    wait_released();
    if ((frame_low_cycles != 16) || (core_low_cycles < 16) || (fb_low_cycles != 16)) begin
      fail("resets together have the wrong lengths");
    end
  endtask

  initial begin
    realtime rise;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    // power-up in rst_n
    #400.0;
    all_resets(1'b0, "during rst_n");

    // release: two edges for each synchronizer, one more for the soft reset flops
    #($urandom_range(997) / 100.0);
    rst_pad_n = 1'b1;
    rise = $realtime;
    fork
      begin
        integer start;
        start = core_edges;
        @(posedge core_hard_rst_n);
        if (core_edges - start != 2) begin
          fail($sformatf("core_hard_rst_n released after %0d edges", core_edges - start));
        end
        @(posedge core_rst_n);
        if (core_edges - start != 3) begin
          fail($sformatf("core_rst_n released after %0d edges", core_edges - start));
        end
      end
      begin
        integer start;
        start = frame_edges;
        @(posedge frame_rst_n);
        if (frame_edges - start != 3) begin
          fail($sformatf("frame_rst_n released after %0d edges", frame_edges - start));
        end
      end
      begin
        integer start;
        start = fb_edges;
        @(posedge fb_rst_n);
        if (fb_edges - start != 3) begin
          fail($sformatf("fb_rst_n released after %0d edges", fb_edges - start));
        end
      end
      begin
        integer start;
        start = ring_edges;
        @(posedge ring_rst_n);
        if (ring_edges - start != 2) begin
          fail($sformatf("ring_rst_n released after %0d edges", ring_edges - start));
        end
      end
    join
    if (frame_in_reset || core_in_reset) begin
      fail("a side reports a soft reset after rst_n");
    end

    // soft resets, from several phases of the clocks
    for (integer round = 0; round < 6; round = round + 1) begin
      #($urandom_range(4000) / 100.0);
      soft_resets();
    end

    // rst_n during a soft reset asserts every reset at once, away from any edge
    pulse(1'b1, 1'b1);
    repeat (5) @(posedge core_clk_pad);
    #($urandom_range(300) / 100.0 + 0.5);
    rst_pad_n = 1'b0;
    #0.01;
    all_resets(1'b0, "at once after rst_n falls");
    #1000.0;
    if (frame_in_reset || core_in_reset) begin
      fail("soft reset state kept through rst_n");
    end
    rst_pad_n = 1'b1;
    repeat (10) @(posedge ring_clk_pad);
    all_resets(1'b1, "after the second rst_n");
    soft_resets();

    // mem_clk is the inverted core clock
    repeat (20) begin
      #($urandom_range(1000) / 100.0);
      @(core_clk_pad);
      #1.0;
      if (mem_clk !== ~core_clk_pad) begin
        fail("mem_clk is not the inverted core_clk");
      end
    end

    // functional scan pins
    repeat (20) begin
      fin_data = $urandom_range(255);
      fout_data_func = $urandom_range(255);
      engine_scan_out = $urandom_range(255);
      #1.0;
      if (fout_data !== fout_data_func) begin
        fail("fout_data not the functional byte");
      end
    end

    // test mode: core_clk everywhere, rst_n everywhere, soft resets ignored
    test_mode = 1'b1;
    repeat (200) begin
      #($urandom_range(1000) / 100.0);
      // the samples stand 1 ns after a pad edge, clear of the mux cell's own delay
      @(core_clk_pad);
      #1.0;
      if ((frame_clk !== core_clk_pad) || (mem_fb_clk !== core_clk_pad) || (ring_clk !== core_clk_pad) ||
          (core_clk !== core_clk_pad)) begin
        fail("test mode clock is not core_clk");
      end
    end
    rst_pad_n = 1'b0;
    #0.01;
    all_resets(1'b0, "in test mode with rst_n low");
    #($urandom_range(500) / 100.0);
    rst_pad_n = 1'b1;
    #0.01;
    all_resets(1'b1, "in test mode with rst_n high");
    pulse(1'b1, 1'b1);
    repeat (40) begin
      @(posedge core_clk_pad);
      if (frame_in_reset || core_in_reset) begin
        fail("soft reset taken in test mode");
      end
      all_resets(1'b1, "after a soft reset request in test mode");
    end
    repeat (20) begin
      fin_data = $urandom_range(255);
      fout_data_func = $urandom_range(255);
      engine_scan_out = $urandom_range(255);
      #1.0;
      if (fout_data !== engine_scan_out) begin
        fail("fout_data not the chain outputs in test mode");
      end
      if (engine_scan_in !== fin_data) begin
        fail("scan inputs not from fin_data");
      end
    end

    // back to functional mode
    test_mode = 1'b0;
    rst_pad_n = 1'b0;
    #500.0;
    rst_pad_n = 1'b1;
    repeat (10) @(posedge ring_clk_pad);
    soft_resets();

    $display("clock_reset: core %0.1f ns, frame %0.1f ns, mem_fb %0.1f ns, core-side reset %0d cycles",
             core_period, frame_period, fb_period, core_low_cycles);
    if (errors == 0) begin
      $display("UNIT PASS clock_reset");
    end else begin
      $display("UNIT FAIL clock_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
