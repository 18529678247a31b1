// Committed pointer transfer at random clock ratios and jitter
`timescale 1ns/10ps

module ptr_xfer_tb;

  localparam WIDTH = 15;

  integer seed = 1;
  real    src_period = 10.0;
  real    dst_period = 20.0;
  real    jitter = 0.1;

  reg src_clk = 1'b0;
  reg dst_clk = 1'b0;
  reg rst_n = 1'b0;

  function automatic real half(input real period);
    return period / 2.0 * (1.0 - jitter + 2.0 * jitter * ($urandom_range(1000) / 1000.0));
  endfunction

  always begin
    #(half(src_period));
    src_clk = ~src_clk;
  end

  always begin
    #(half(dst_period));
    dst_clk = ~dst_clk;
  end

  reg  [WIDTH-1:0] src_word = {WIDTH{1'b0}};
  wire [WIDTH-1:0] dst_word;

  in_buffer_ptr_xfer #(
    .WIDTH(WIDTH)
  ) u_xfer (
    .src_clk(src_clk),
    .src_rst_n(rst_n),
    .src_word(src_word),
    .dst_clk(dst_clk),
    .dst_rst_n(rst_n),
    .dst_word(dst_word)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // every value the source held, in order
  reg [WIDTH-1:0] history[$];
  integer         seen_index = 0;
  integer         transfers = 0;
  integer         skipped = 0;
  bit             frozen = 1'b0;

  always @(posedge src_clk) begin
    reg [WIDTH-1:0] next_word;
    if (rst_n && !frozen && ($urandom_range(7) == 0)) begin
      // a committed pointer jumps by a whole frame
      next_word = src_word + $urandom_range(450, 1);
      src_word <= next_word;
      history.push_back(next_word);
    end
  end

  // the held word must be still when the destination samples it
  realtime        held_change = 0.0;
  reg [WIDTH-1:0] held_before = {WIDTH{1'b0}};

  always @(posedge src_clk) begin
    #0.01;
    if (u_xfer.held != held_before) begin
      held_change = $realtime;
      held_before = u_xfer.held;
    end
  end

  always @(dst_word) begin
    integer found;
    if (rst_n) begin
      transfers = transfers + 1;
      if ($realtime - held_change < dst_period * (1.0 - jitter)) begin
        fail("held word sampled less than a destination cycle after it changed");
      end
      found = -1;
      for (integer i = seen_index; i < history.size(); i = i + 1) begin
        if (history[i] == dst_word) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("destination shows %h, which the source never held after entry %0d", dst_word, seen_index));
      end else begin
        skipped = skipped + (found - seen_index - 1 > 0 ? found - seen_index - 1 : 0);
        seen_index = found;
      end
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    history.push_back({WIDTH{1'b0}});

    #100.0;
    rst_n = 1'b1;

    for (integer round = 0; round < 40; round = round + 1) begin
      src_period = 3.0 + $urandom_range(3700) / 100.0;
      dst_period = 3.0 + $urandom_range(3700) / 100.0;
      jitter = $urandom_range(20) / 100.0;
      #(20000.0);
    end

    // the last value always arrives
    src_period = 10.0;
    dst_period = 17.0;
    jitter = 0.05;
    frozen = 1'b1;
    #2000.0;
    if (dst_word != src_word) begin
      fail($sformatf("destination %h never reached the source's %h", dst_word, src_word));
    end

    $display("ptr_xfer: %0d transfers, %0d source values passed over while a transfer was in flight", transfers,
             skipped);
    if (errors == 0) begin
      $display("UNIT PASS ptr_xfer");
    end else begin
      $display("UNIT FAIL ptr_xfer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
