// Port checks of lzs_engine where it stands in the chip, bound to the module by name

module engine_ports (
  input        core_clk,
  input        rst_n,
  input [7:0]  in_data,
  input        in_valid,
  input        in_last,
  input        in_ready,
  input        ctl_start,
  input        ctl_passthrough,
  input        ctl_reset,
  input [11:0] ctl_fill,
  input [10:0] ctl_wpos,
  input [47:0] ctl_header,
  input [2:0]  ctl_header_bytes,
  input        ctl_busy,
  input        ctl_done,
  input [11:0] ctl_fill_out,
  input [10:0] ctl_wpos_out,
  input [10:0] ctl_out_bytes,
  input        hist_rd_en,
  input [8:0]  hist_rd_addr,
  input        hist_wr_en,
  input [8:0]  hist_wr_addr,
  input [31:0] hist_wr_data,
  input [3:0]  hist_wr_mask,
  input        head_rd_en,
  input [8:0]  head_rd_addr,
  input        head_wr_en,
  input [8:0]  head_wr_addr,
  input [15:0] head_wr_data,
  input [31:0] out_data,
  input        out_valid,
  input        out_last,
  input [2:0]  out_bytes
);
  import demmin_tb_pkg::*;

  // Every signal is taken on the falling edge, half a cycle after the engine's flops and
  // the core's flops in front of it have moved, so the gate netlists' zero-delay clock
  // buffers cannot race the samples.

  bit        armed = 0;
  bit        reset_seen = 0;
  bit        rst_n_before = 0;
  longint    cycle = 0;
  longint    last_write_cycle = -100;

  // frame in progress
  bit        in_frame = 0;
  int        age;
  bit        passthrough;
  int        fill;
  int        wpos;
  bit [47:0] header;
  int        header_bytes;
  byte_queue payload;
  bit        payload_done;
  int        last_take_age;
  byte_queue output_bytes;
  bit        output_done;
  int        head_writes;
  int        hist_writes;
  bit        ready_seen;
  int        preload_reads;
  int        preload_last;
  bit        reads_seen;
  bit        head_read_before;
  bit [8:0]  head_read_addr;

  // write port of the history, held between writes
  bit [8:0]  held_wr_addr;
  bit [31:0] held_wr_data;
  bit [3:0]  held_wr_mask;

  function automatic void port_fail(string message);
    fail($sformatf("engine ports: %s", message));
  endfunction

  function automatic bit [8:0] hash_of(byte unsigned a, byte unsigned b, byte unsigned c);
    return 9'({a, 1'b0}) ^ 9'({b[3:0], 5'd0}) ^ 9'(b >> 3) ^ 9'(c);
  endfunction

  function automatic void begin_frame();
    in_frame = 1;
    age = 0;
    passthrough = ctl_passthrough;
    fill = ctl_reset ? 0 : int'(ctl_fill);
    wpos = ctl_reset ? 0 : int'(ctl_wpos);
    header = ctl_header;
    header_bytes = ctl_header_bytes;
    payload.delete();
    payload_done = 0;
    last_take_age = -1;
    output_bytes.delete();
    output_done = 0;
    head_writes = 0;
    hist_writes = 0;
    ready_seen = 0;
    preload_reads = 0;
    preload_last = -1;
    reads_seen = 0;
    head_read_before = 0;
  endfunction

  // ctl_done: the frame's report against its own ports
  function automatic void end_frame();
    int expect_fill;
    int expect_wpos;
    int n = payload.size();
    string kind = passthrough ? " (copied)" : "";

    if (!payload_done)
      port_fail("ctl_done before the in_last byte was taken");
    if (!output_done)
      port_fail("ctl_done before out_last");
    if (passthrough) begin
      expect_fill = fill;
      expect_wpos = wpos;
    end else begin
      expect_fill = (fill + n > 2048) ? 2048 : fill + n;
      expect_wpos = (wpos + n) % 2048;
    end
    if (ctl_fill_out != expect_fill)
      port_fail($sformatf("ctl_fill_out %0d after %0d payload bytes from fill %0d%s, expected %0d",
                          ctl_fill_out, n, fill, kind, expect_fill));
    if (ctl_wpos_out != expect_wpos)
      port_fail($sformatf("ctl_wpos_out %0d after %0d payload bytes from position %0d%s, expected %0d",
                          ctl_wpos_out, n, wpos, kind, expect_wpos));
    if (ctl_out_bytes != output_bytes.size())
      port_fail($sformatf("ctl_out_bytes %0d, out_ gave %0d bytes", ctl_out_bytes, output_bytes.size()));
    if (passthrough && output_bytes.size() != header_bytes + n)
      port_fail($sformatf("copied frame of %0d payload bytes gave %0d output bytes", n, output_bytes.size()));
    if (passthrough && (hist_writes != 0 || head_writes != 0 || reads_seen))
      port_fail("copied frame accessed the slot");
    if (!passthrough && hist_writes != n)
      port_fail($sformatf("%0d history writes for %0d payload bytes", hist_writes, n));
    if (!passthrough && head_writes != (n > 2 ? n - 2 : 0))
      port_fail($sformatf("%0d head table writes for %0d payload bytes", head_writes, n));
    engine_frames_checked++;
    if (passthrough)
      engine_frames_copied++;
    in_frame = 0;
  endfunction

  // out_ bytes: the header first, then a copied frame's payload
  function automatic void take_output();
    int count = out_last ? int'(out_bytes) : 4;
    int index;
    if (output_done) begin
      port_fail("out_valid after out_last");
      return;
    end
    if (out_last && (out_bytes == 0 || out_bytes > 4))
      port_fail($sformatf("out_bytes %0d with out_last", out_bytes));
    for (int i = 0; i < count && i < 4; i++) begin
      index = output_bytes.size();
      if (index < header_bytes && out_data[8*i +: 8] != header[8*index +: 8])
        port_fail($sformatf("output byte %0d is %02x, header byte %02x", index, out_data[8*i +: 8],
                            header[8*index +: 8]));
      if (passthrough && index >= header_bytes
          && (index - header_bytes >= payload.size() || out_data[8*i +: 8] != payload[index - header_bytes]))
        port_fail($sformatf("copied output byte %0d is %02x, not the payload byte", index, out_data[8*i +: 8]));
      output_bytes.push_back(out_data[8*i +: 8]);
    end
    if (out_last)
      output_done = 1;
  endfunction

  // slot accesses of a compressed frame
  function automatic void check_slot();
    int position;
    int lane;
    string kind = passthrough ? " (copied)" : "";

    if (hist_rd_en) begin
      reads_seen = 1;
      if (!ready_seen) begin
        if (preload_reads == 0 && cycle - last_write_cycle < 3)
          port_fail($sformatf("preload read %0d cycles after the last history write",
                              cycle - last_write_cycle));
        if (preload_reads > 0 && int'(hist_rd_addr) != (preload_last + 1) % 512)
          port_fail($sformatf("preload read of word %0d after word %0d", hist_rd_addr, preload_last));
        preload_reads++;
        preload_last = hist_rd_addr;
      end
      if (hist_wr_en && hist_rd_addr == hist_wr_addr)
        port_fail($sformatf("history word %0d read and written in one cycle", hist_rd_addr));
    end

    if (in_ready && !ready_seen) begin
      ready_seen = 1;
      if ((preload_reads != 0) != (!passthrough && fill != 0))
        port_fail($sformatf("%0d preload reads with fill %0d%s", preload_reads, fill, kind));
      if (preload_reads != 0 && preload_last != ((wpos + 2047) % 2048) / 4)
        port_fail($sformatf("preload ends at word %0d, the newest byte %0d is in word %0d",
                            preload_last, (wpos + 2047) % 2048, ((wpos + 2047) % 2048) / 4));
    end

    if (hist_wr_en) begin
      position = (wpos + hist_writes) % 2048;
      lane = position % 4;
      if (passthrough || hist_writes >= payload.size())
        port_fail($sformatf("history write %0d with %0d payload bytes taken", hist_writes, payload.size()));
      else if (hist_wr_addr != position / 4 || hist_wr_mask != 4'b0001 << lane
               || hist_wr_data[8*lane +: 8] != payload[hist_writes])
        port_fail($sformatf("history write %0d is word %0d mask %b byte %02x, expected word %0d mask %b byte %02x",
                            hist_writes, hist_wr_addr, hist_wr_mask, hist_wr_data[8*lane +: 8],
                            position / 4, 4'b0001 << lane, payload[hist_writes]));
      hist_writes++;
    end

    if (head_read_before && !(head_wr_en && head_wr_addr == head_read_addr))
      port_fail($sformatf("head table read of entry %0d not followed by its write", head_read_addr));
    if (head_wr_en) begin
      position = (wpos + head_writes) % 2048;
      if (passthrough || head_writes + 2 >= payload.size())
        port_fail($sformatf("head table write %0d with %0d payload bytes taken", head_writes, payload.size()));
      else if (head_wr_data != {1'b1, 4'd0, 11'(position)}
               || head_wr_addr != hash_of(payload[head_writes], payload[head_writes + 1], payload[head_writes + 2]))
        port_fail($sformatf("head table write %0d is entry %0d data %04x, expected entry %0d data %04x",
                            head_writes, head_wr_addr, head_wr_data,
                            hash_of(payload[head_writes], payload[head_writes + 1], payload[head_writes + 2]),
                            {1'b1, 4'd0, 11'(position)}));
      head_writes++;
    end
    head_read_before = head_rd_en;
    head_read_addr = head_rd_addr;
    if (head_rd_en && head_wr_en && head_rd_addr == head_wr_addr)
      port_fail($sformatf("head table entry %0d read and written in one cycle", head_rd_addr));
  endfunction

  initial engine_ports_bound++;

  always @(negedge core_clk) begin
    cycle++;

    // judge nothing before the first reset has acted
    if (!rst_n)
      reset_seen = 1;
    if (!armed && reset_seen) begin
      armed = 1;
      held_wr_addr = hist_wr_addr;
      held_wr_data = hist_wr_data;
      held_wr_mask = hist_wr_mask;
    end

    if (armed) begin
      // A reset that falls on a write clears hist_wr_en as the write port moves.
      if (!hist_wr_en && !(rst_n_before && !rst_n)
          && (hist_wr_addr != held_wr_addr || hist_wr_data != held_wr_data || hist_wr_mask != held_wr_mask))
        port_fail($sformatf("history write port moved without hist_wr_en (word %0d mask %b data %08x)%s",
                            hist_wr_addr, hist_wr_mask, hist_wr_data, rst_n ? "" : " during rst_n"));
      held_wr_addr = hist_wr_addr;
      held_wr_data = hist_wr_data;
      held_wr_mask = hist_wr_mask;
      if (hist_wr_en)
        last_write_cycle = cycle;
      rst_n_before = rst_n;

      if (!rst_n) begin
        in_frame = 0;
      end else if (!in_frame) begin
        if (hist_rd_en || hist_wr_en || head_rd_en || head_wr_en)
          port_fail($sformatf("slot access outside a frame (reads %b %b, writes %b %b)",
                              hist_rd_en, head_rd_en, hist_wr_en, head_wr_en));
        if (out_valid || in_ready || ctl_busy || ctl_done)
          port_fail($sformatf("outside a frame out_valid %b in_ready %b ctl_busy %b ctl_done %b",
                              out_valid, in_ready, ctl_busy, ctl_done));
        if (ctl_start)
          begin_frame();
      end else begin
        age++;
        if (ctl_start)
          port_fail("ctl_start while a frame is in progress");
        if (ctl_busy != (age >= 2 && !ctl_done))
          port_fail($sformatf("ctl_busy %b in cycle %0d of the frame (ctl_done %b)", ctl_busy, age, ctl_done));

        if (in_valid && in_ready) begin
          if (payload_done)
            port_fail("payload byte taken after in_last");
          payload.push_back(in_data);
          if (in_last) begin
            payload_done = 1;
            last_take_age = age;
          end
        end
        if (payload_done && age > last_take_age && in_ready != (age == last_take_age + 1))
          port_fail($sformatf("in_ready %b %0d cycles after the in_last byte", in_ready, age - last_take_age));

        check_slot();
        if (out_valid)
          take_output();
        if (ctl_done)
          end_frame();
      end
    end
  end

endmodule

bind lzs_engine engine_ports u_engine_ports (.*);
