// sync_bit for the crossing runs: each bit arrives one destination cycle late at random
// The bench's random-delay build compiles this file in place of rtl/lib/sync_bit.v, so that a word read
// before all its synchronized bits have settled shows. Each edge takes the input's value of the cycle
// before when the draw says so, independently for every synchronizer.
module sync_bit #(
  parameter RESET_VALUE = 1'b0
) (
  input      clk,
  input      rst_n,
  input      d,
  output reg q
);

  reg stage;
  reg previous;
  reg late;

  always @(posedge clk) begin
    previous <= d;
    late <= $urandom & 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage <= late ? previous : d;
      q <= stage;
    end
  end

endmodule
