// Register ring master with the chip as the only device in the ring
`timescale 1ns/1ps

module ring_master
  import demmin_tb_pkg::*;
(
  input  logic ring_clk,
  output logic ring_in,
  output logic ring_load,
  input  logic ring_out
);

  // ring_in and ring_load change 20 ns after the edge, inside the 0 to 40 ns window.
  // ring_out is sampled 90 ns after the edge, past its 40 ns output delay.
  realtime drive_delay = 20.0;
  realtime sample_delay = 90.0;

  // While hold is set, a shifted command is kept circulating and loaded only at a word
  // boundary after hold clears. The register then holds the command again, so a command can
  // wait for an event in the chip within 3.2 us.
  bit hold = 0;

  bench_observer board = null;

  // Commands are queued by the test and shifted by one process, so the shift loop exists
  // once in the compiled bench. Each load is followed at once by 32 shifts that read its
  // response, because an idle ring shifts the response away. Those shifts carry the next
  // command when one is queued.
  logic [31:0] requests[$];
  logic [31:0] responses[int];
  realtime     load_times[int];
  int          posted = 0;
  int          done_count = 0;
  event        transfer_done;

  function automatic int post(logic [31:0] command);
    requests.push_back(command);
    posted++;
    return posted;
  endfunction

  initial begin
    logic [31:0] command;
    logic [31:0] next;
    logic [31:0] response;
    bit shifted;
    ring_in = 1'b0;
    ring_load = 1'b0;
    shifted = 0;
    forever begin
      if (!shifted) begin
        while (requests.size() == 0)
          @(posedge ring_clk);
        #(drive_delay);
        command = requests[0];
        for (int i = 31; i >= 0; i--) begin
          ring_in = command[i];
          @(posedge ring_clk);
          #(drive_delay);
        end
      end
      command = requests[0];

      while (hold) begin
        for (int i = 31; i >= 0; i--) begin
          ring_in = command[i];
          @(posedge ring_clk);
          #(drive_delay);
        end
      end

      ring_in = 1'b0;
      ring_load = 1'b1;
      @(posedge ring_clk);
      load_times[done_count + 1] = $realtime;
      if (board != null)
        board.ring_loaded(command, $realtime);
      #(drive_delay);
      ring_load = 1'b0;

      shifted = requests.size() > 1;
      next = shifted ? requests[1] : 32'h0000_0000;
      for (int i = 31; i >= 0; i--) begin
        ring_in = next[i];
        #(sample_delay - drive_delay);
        response[i] = ring_out;
        @(posedge ring_clk);
        #(drive_delay);
      end
      void'(requests.pop_front());
      responses[done_count + 1] = response;
      if (board != null)
        board.note_response(response, load_times[done_count + 1]);
      done_count++;
      ->transfer_done;
    end
  end

endmodule
