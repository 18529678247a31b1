// Register ring: ring_if with clock_reset, a ring master and a context manager stand-in
`timescale 1ns/10ps

module ring_tb;

  real    core_period = 10.0;
  real    frame_period = 20.0;
  integer seed = 1;

  reg core_clk_pad = 1'b0;
  reg frame_clk_pad = 1'b0;
  reg ring_clk_pad = 1'b0;
  reg rst_pad_n = 1'b0;

  always begin
    #(core_period / 2.0);
    core_clk_pad = ~core_clk_pad;
  end

  always begin
    #(frame_period / 2.0);
    frame_clk_pad = ~frame_clk_pad;
  end

  always begin
    #50.0;
    ring_clk_pad = ~ring_clk_pad;
  end

  // design
  wire core_clk;
  wire frame_clk;
  wire ring_clk;
  wire core_rst_n;
  wire core_hard_rst_n;
  wire frame_rst_n;
  wire frame_hard_rst_n;
  wire ring_rst_n;
  wire fb_rst_n;
  wire frame_reset_req;
  wire core_reset_req;
  wire frame_in_reset;
  wire core_in_reset;

  clock_reset u_clock_reset (
    .core_clk_pad(core_clk_pad),
    .frame_clk_pad(frame_clk_pad),
    .mem_fb_clk_pad(core_clk_pad),
    .ring_clk_pad(ring_clk_pad),
    .rst_pad_n(rst_pad_n),
    .test_mode(1'b0),
    .core_clk(core_clk),
    .frame_clk(frame_clk),
    .mem_fb_clk(),
    .ring_clk(ring_clk),
    .mem_clk(),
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

  reg         ring_in = 1'b0;
  reg         ring_load = 1'b0;
  wire        ring_out;
  wire        dlci_cmd_valid;
  wire [2:0]  dlci_cmd_op;
  wire [9:0]  dlci_cmd_dlci;
  reg         dlci_cmd_done = 1'b0;
  reg  [15:0] dlci_cmd_data = 16'd0;
  reg         cm_ready = 1'b0;
  reg         ev_rx_frame = 1'b0;
  reg         ev_runt = 1'b0;
  reg         ev_oversize = 1'b0;
  reg         ev_tx_frame = 1'b0;
  reg         ev_pass_frame = 1'b0;
  reg         ev_reset_ack = 1'b0;
  reg         ev_comp_frame = 1'b0;
  reg  [10:0] ev_in_bytes = 11'd0;
  reg  [10:0] ev_out_bytes = 11'd0;

  ring_if u_ring_if (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .core_clk(core_clk),
    .core_hard_rst_n(core_hard_rst_n),
    .frame_clk(frame_clk),
    .frame_hard_rst_n(frame_hard_rst_n),
    .scan_en(1'b0),
    .dlci_cmd_valid(dlci_cmd_valid),
    .dlci_cmd_op(dlci_cmd_op),
    .dlci_cmd_dlci(dlci_cmd_dlci),
    .dlci_cmd_done(dlci_cmd_done),
    .dlci_cmd_data(dlci_cmd_data),
    .cm_ready(cm_ready),
    .frame_reset_req(frame_reset_req),
    .core_reset_req(core_reset_req),
    .frame_in_reset(frame_in_reset),
    .core_in_reset(core_in_reset),
    .ev_rx_frame(ev_rx_frame),
    .ev_runt(ev_runt),
    .ev_oversize(ev_oversize),
    .ev_tx_frame(ev_tx_frame),
    .ev_pass_frame(ev_pass_frame),
    .ev_reset_ack(ev_reset_ack),
    .ev_comp_frame(ev_comp_frame),
    .ev_in_bytes(ev_in_bytes),
    .ev_out_bytes(ev_out_bytes)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ring master: shifts a command in while the previous response comes out, then pulses ring_load
  task automatic transact(input [31:0] command, output [31:0] response);
    for (integer i = 31; i >= 0; i = i - 1) begin
      @(negedge ring_clk_pad);
      response[i] = ring_out;
      ring_in = command[i];
      ring_load = 1'b0;
    end
    @(negedge ring_clk_pad);
    ring_load = 1'b1;
    @(posedge ring_clk_pad);
    #1.0;
    ring_load = 1'b0;
  endtask

  function automatic [31:0] make_command(input [3:0] opcode, input [9:0] address);
    return {opcode, 2'b00, address, 16'd0};
  endfunction

  // command k's result is in the response loaded with command k + 1, read out with command k + 2
  reg [31:0] last_response;

  task automatic run_command(input [3:0] opcode, input [9:0] address, output [31:0] result);
    reg [31:0] response;
    transact(make_command(opcode, address), response);
    transact(make_command(4'd0, 10'd0), response);
    transact(make_command(4'd0, 10'd0), result);
    last_response = result;
  endtask

  task automatic check_result(input [31:0] result, input [9:0] address, input [15:0] data, input string what);
    if (result[30]) begin
      fail($sformatf("%s: BUSY still set", what));
    end
    if (result[25:16] != address) begin
      fail($sformatf("%s: address %h, expected %h", what, result[25:16], address));
    end
    if (result[15:0] != data) begin
      fail($sformatf("%s: data %h, expected %h", what, result[15:0], data));
    end
  endtask

  // context manager stand-in
  integer done_delay = 5;
  integer dlci_commands = 0;
  reg [2:0] last_op;
  reg [9:0] last_dlci;

  always @(posedge core_clk) begin
    integer wait_cycles;
    dlci_cmd_done <= 1'b0;
    if (dlci_cmd_valid && !dlci_cmd_done) begin
      wait_cycles = done_delay;
      last_op = dlci_cmd_op;
      last_dlci = dlci_cmd_dlci;
      dlci_commands = dlci_commands + 1;
      while (wait_cycles > 0) begin
        @(posedge core_clk);
        if (!dlci_cmd_valid) begin
          fail("dlci_cmd_valid dropped before done");
        end
        wait_cycles = wait_cycles - 1;
      end
      dlci_cmd_done <= 1'b1;
      dlci_cmd_data <= {6'd0, dlci_cmd_dlci} ^ 16'ha5c3;
      @(posedge core_clk);
      dlci_cmd_done <= 1'b0;
    end
  end

  // counter events
  integer count_rx = 0;
  integer count_runt = 0;
  integer count_oversize = 0;
  integer count_tx = 0;
  integer count_pass = 0;
  integer count_reset_ack = 0;
  integer sum_in = 0;
  integer sum_out = 0;

  task automatic frame_events(input integer number);
    for (integer i = 0; i < number; i = i + 1) begin
      @(posedge frame_clk);
      ev_rx_frame <= ($urandom_range(2) == 0);
      ev_runt <= ($urandom_range(1) == 0);
      ev_oversize <= ($urandom_range(3) == 0);
      ev_tx_frame <= ($urandom_range(2) == 0);
      @(posedge frame_clk);
      count_rx = count_rx + ev_rx_frame;
      count_runt = count_runt + ev_runt;
      count_oversize = count_oversize + ev_oversize;
      count_tx = count_tx + ev_tx_frame;
      ev_rx_frame <= 1'b0;
      ev_runt <= 1'b0;
      ev_oversize <= 1'b0;
      ev_tx_frame <= 1'b0;
    end
  endtask

  // runts can come every frame_clk cycle
  task automatic runt_burst(input integer number);
    @(posedge frame_clk);
    ev_runt <= 1'b1;
    repeat (number) @(posedge frame_clk);
    ev_runt <= 1'b0;
    count_runt = count_runt + number;
  endtask

  task automatic core_events(input integer number);
    for (integer i = 0; i < number; i = i + 1) begin
      @(posedge core_clk);
      ev_pass_frame <= ($urandom_range(1) == 0);
      ev_reset_ack <= ($urandom_range(3) == 0);
      ev_comp_frame <= 1'b1;
      ev_in_bytes <= $urandom_range(1598, 1000);
      ev_out_bytes <= $urandom_range(1806, 1000);
      @(posedge core_clk);
      count_pass = count_pass + ev_pass_frame;
      count_reset_ack = count_reset_ack + ev_reset_ack;
      sum_in = sum_in + ev_in_bytes;
      sum_out = sum_out + ev_out_bytes;
      ev_pass_frame <= 1'b0;
      ev_reset_ack <= 1'b0;
      ev_comp_frame <= 1'b0;
    end
  endtask

  task automatic check_register(input [9:0] address, input integer expected, input string name);
    reg [31:0] result;
    run_command(4'd1, address, result);
    check_result(result, address, expected[15:0], name);
  endtask

  // soft reset observation
  integer frame_reset_cycles = 0;
  integer core_reset_cycles = 0;
  bit     status_frame_reset_seen = 1'b0;
  bit     status_core_reset_seen = 1'b0;
  bit     hard_released = 1'b0;

  always @(posedge frame_clk) begin
    if (!frame_rst_n && hard_released) begin
      frame_reset_cycles = frame_reset_cycles + 1;
    end
    if (u_ring_if.status[27]) begin
      status_frame_reset_seen = 1'b1;
    end
    if (u_ring_if.status[26]) begin
      status_core_reset_seen = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && hard_released) begin
      core_reset_cycles = core_reset_cycles + 1;
    end
    if (hard_released && (!frame_hard_rst_n || !core_hard_rst_n || !ring_rst_n)) begin
      fail("hard reset asserted by a soft reset");
    end
    if (cm_ready) begin
      hard_released = 1'b1;
    end
  end

  initial begin
    reg [31:0] result;
    reg [31:0] response;
    if ($value$plusargs("core_period=%f", core_period)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    #1200.0;
    rst_pad_n = 1'b1;
    repeat (5) @(posedge ring_clk_pad);

    // not ready yet
    run_command(4'd1, 10'h000, result);
    if (result[31] || result[15]) begin
      fail("READY before cm_ready");
    end
    check_result(result, 10'h000, 16'h0000, "STATUS before ready");

    // a DLCI command waits for the chip to be ready and shows BUSY
    transact(make_command(4'd2, 10'd5), response);
    transact(make_command(4'd0, 10'd0), response);
    transact(make_command(4'd0, 10'd0), response);
    if (!response[30]) begin
      fail("ENABLE before ready does not show BUSY");
    end
    if (dlci_commands != 0) begin
      fail("DLCI command given before cm_ready");
    end
    @(posedge core_clk);
    cm_ready <= 1'b1;
    transact(make_command(4'd0, 10'd0), response);
    transact(make_command(4'd0, 10'd0), response);
    check_result(response, 10'd5, 16'd0, "ENABLE after ready");
    if (!response[31]) begin
      fail("READY not set");
    end
    if ((dlci_commands != 1) || (last_op != 3'd2) || (last_dlci != 10'd5)) begin
      fail("ENABLE not passed to the context manager");
    end

    // status and window
    check_register(10'h000, 16'h8000, "STATUS");
    check_register(10'h001, 192, "WINDOW");

    // DLCI commands
    run_command(4'd3, 10'd1023, result);
    check_result(result, 10'd1023, 16'd0, "DISABLE");
    if ((last_op != 3'd3) || (last_dlci != 10'd1023)) begin
      fail("DISABLE not passed on");
    end
    run_command(4'd4, 10'd77, result);
    check_result(result, 10'd77, 16'd0, "RESET_REQ");
    if ((last_op != 3'd4) || (last_dlci != 10'd77)) begin
      fail("RESET_REQ not passed on");
    end
    run_command(4'd5, 10'd300, result);
    check_result(result, 10'd300, 16'd300 ^ 16'ha5c3, "READ_DLCI");

    // unused opcodes and addresses
    for (integer opcode = 8; opcode < 16; opcode = opcode + 1) begin
      run_command(opcode[3:0], 10'd513, result);
      check_result(result, 10'd513, 16'd0, "unused opcode");
    end
    check_register(10'h00a, 0, "unused register");
    if (dlci_commands != 4) begin
      fail($sformatf("%0d DLCI commands, expected 4", dlci_commands));
    end

    // counters, with the byte counts wrapping
    fork
      begin
        frame_events(300);
        runt_burst(40);
      end
      core_events(90);
    join
    repeat (10) @(posedge core_clk);
    check_register(10'h002, count_rx, "RX_FRAMES");
    check_register(10'h003, count_tx, "TX_FRAMES");
    check_register(10'h004, count_runt, "RUNT_DROPS");
    check_register(10'h005, count_oversize, "OVERSIZE_DROPS");
    check_register(10'h006, count_pass, "PASS_FRAMES");
    check_register(10'h007, count_reset_ack, "RESET_ACKS");
    check_register(10'h008, sum_in % 65536, "IN_BYTES");
    check_register(10'h009, sum_out % 65536, "OUT_BYTES");
    if (sum_in < 65536) begin
      fail("IN_BYTES did not wrap");
    end

    // OVERRUN: a command loaded while BUSY is dropped, a NOP is not
    done_delay = 1000;
    transact(make_command(4'd3, 10'd9), response);
    transact(make_command(4'd0, 10'd0), response);
    transact(make_command(4'd1, 10'h002), response);
    if (!response[30]) begin
      fail("BUSY not shown for a long command");
    end
    if (response[29]) begin
      fail("NOP while BUSY set OVERRUN");
    end
    transact(make_command(4'd0, 10'd0), response);
    if (!response[30] || !response[29]) begin
      fail("command while BUSY not reported as OVERRUN");
    end
    done_delay = 5;
    transact(make_command(4'd0, 10'd0), response);
    transact(make_command(4'd0, 10'd0), response);
    transact(make_command(4'd0, 10'd0), response);
    check_result(response, 10'd9, 16'd0, "DISABLE after OVERRUN");
    if (!response[29]) begin
      fail("OVERRUN cleared before STATUS was read");
    end
    if (dlci_commands != 5) begin
      fail("dropped command was run");
    end
    check_register(10'h000, 16'h8800, "STATUS with OVERRUN");
    if (last_response[29]) begin
      fail("OVERRUN not cleared by reading STATUS");
    end
    check_register(10'h000, 16'h8000, "STATUS after OVERRUN");

    // soft resets through the ring
    run_command(4'd6, 10'd0, result);
    check_result(result, 10'd0, 16'd0, "RESET_FRAME");
    if (frame_reset_cycles != 16) begin
      fail($sformatf("frame-side reset lasted %0d frame_clk cycles", frame_reset_cycles));
    end
    run_command(4'd7, 10'd0, result);
    check_result(result, 10'd0, 16'd0, "RESET_CORE");
    if (core_reset_cycles < 16) begin
      fail($sformatf("core-side reset lasted %0d core_clk cycles", core_reset_cycles));
    end
    if (!status_frame_reset_seen || !status_core_reset_seen) begin
      fail("reset bits never reached the response");
    end
    check_register(10'h002, count_rx, "RX_FRAMES after the soft resets");
    check_register(10'h008, sum_in % 65536, "IN_BYTES after the soft resets");

    $display("ring: %0d DLCI commands, frame-side reset %0d cycles, core-side reset %0d cycles",
             dlci_commands, frame_reset_cycles, core_reset_cycles);
    if (errors == 0) begin
      $display("UNIT PASS ring");
    end else begin
      $display("UNIT FAIL ring: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
