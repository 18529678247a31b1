// Board framer on the shared frame clock: sends on fin, receives on fout
`timescale 1ns/1ps

module framer
  import demmin_tb_pkg::*;
(
  input  logic       frame_clk,
  output logic [7:0] fin_data,
  output logic       fin_valid,
  output logic       fin_sof,
  output logic       fin_eof,
  input  logic       fin_ready,
  input  logic [7:0] fout_data,
  input  logic       fout_valid,
  input  logic       fout_sof,
  input  logic       fout_eof,
  output logic       fout_ready
);

  // Inputs change 3 ns after the edge, inside the 2 ns hold and 11 ns valid window. The
  // chip's outputs are sampled at the same time for use at the next edge, because the
  // simulations carry no delays and outputs move only at the edge.
  realtime drive_delay = 3.0;

  int gap_percent = 0;
  int ready_percent = 100;

  frame_source source = new;
  bench_observer board = null;

  frame_item sending;
  int send_position;

  byte_queue receiving;
  bit in_frame;
  realtime receive_first_time;
  bit partial_valid;
  byte_queue partial;
  realtime partial_last_time;
  realtime last_byte_time;

  logic fin_ready_sampled;
  logic fout_valid_sampled;
  logic fout_sof_sampled;
  logic fout_eof_sampled;
  logic [7:0] fout_data_sampled;

  function automatic bit busy();
    return sending != null || source.items.size() != 0;
  endfunction

  // Drops everything in flight, as at rst_n.
  function automatic void flush();
    fin_ready_sampled = 1'b0;
    fout_valid_sampled = 1'b0;
    source.items.delete();
    sending = null;
    source.current = null;
    in_frame = 0;
    receiving.delete();
    partial_valid = 0;
  endfunction

  // Gives up the rest of the frame on offer; the next one starts with fin_sof.
  function automatic void abandon();
    sending = null;
    source.current = null;
  endfunction

  task automatic drive_idle();
    fin_valid = 1'b0;
    fin_sof = 1'b0;
    fin_eof = 1'b0;
    fin_data = 8'h00;
  endtask

  task automatic drive_byte();
    fin_valid = 1'b1;
    fin_data = sending.data[send_position];
    fin_sof = sending.with_sof && send_position == 0;
    fin_eof = sending.with_eof && send_position == sending.data.size() - 1;
  endtask

  // Input side of one edge
  task automatic input_edge();
    if (fin_valid && fin_ready_sampled && sending != null) begin
      if (send_position == 0)
        sending.first_time = $realtime;
      send_position++;
      if (send_position == sending.data.size()) begin
        sending.last_time = $realtime;
        if (board != null)
          board.accept_input(sending);
        sending = null;
        source.current = null;
      end
    end
  endtask

  // Output side of one edge
  task automatic output_edge();
    frame_item item;
    if (!(fout_valid_sampled && fout_ready))
      return;
    last_byte_time = $realtime;
    if (fout_sof_sampled) begin
      if (in_frame) begin
        partial = receiving;
        partial_valid = 1;
        partial_last_time = last_byte_time;
      end
      in_frame = 1;
      receiving.delete();
      receive_first_time = $realtime;
    end
    if (!in_frame) begin
      fail($sformatf("fout byte %02x outside a frame", fout_data_sampled));
      return;
    end
    receiving.push_back(fout_data_sampled);
    if (fout_eof_sampled) begin
      item = new(receiving, KIND_NORMAL);
      item.first_time = receive_first_time;
      item.last_time = $realtime;
      if (partial_valid) begin
        item.interrupted = 1;
        item.interrupt_time = partial_last_time;
        if (!is_prefix(partial, receiving))
          fail($sformatf("frame resent after a frame-side reset differs from its first %0d bytes",
                         partial.size()));
        partial_valid = 0;
      end
      if (board != null)
        board.check_output(item);
      in_frame = 0;
      receiving.delete();
    end
  endtask

  initial begin
    drive_idle();
    fout_ready = 1'b1;
    sending = null;
    send_position = 0;
    in_frame = 0;
    partial_valid = 0;
    fin_ready_sampled = 1'b0;
    fout_valid_sampled = 1'b0;
    fout_sof_sampled = 1'b0;
    fout_eof_sampled = 1'b0;
    fout_data_sampled = 8'h00;
    receive_first_time = 0;
    last_byte_time = 0;
    partial_last_time = 0;

    forever begin
      @(posedge frame_clk);
      input_edge();
      output_edge();

      // A byte on offer stays until taken, and gaps go only after a transfer.
      #(drive_delay);
      if (!(fin_valid && !fin_ready_sampled && sending != null)) begin
        if (sending == null && source.items.size() != 0) begin
          sending = source.items.pop_front();
          source.current = sending;
          send_position = 0;
        end
        if (sending != null && !random_chance(gap_percent))
          drive_byte();
        else
          drive_idle();
      end
      fout_ready = random_chance(ready_percent);

      fin_ready_sampled = fin_ready;
      fout_valid_sampled = fout_valid;
      fout_sof_sampled = fout_sof;
      fout_eof_sampled = fout_eof;
      fout_data_sampled = fout_data;
    end
  end

endmodule
