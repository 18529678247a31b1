DEMMIN-LZS unit interfaces
==========================

The chip is built from the units below, one module per file under ``rtl/``. This document fixes the signals between
units so that each can be written and tested on its own. Signals are active high unless the name ends in ``_n``, and
every signal here is synchronous to ``core_clk`` unless its table says otherwise. A pulse is one cycle long.

Hierarchy
---------

.. code-block:: text

   demmin_chip                 pads (pad cells of the kit, 16 mA outputs)
     demmin_core
       clock_reset             test clock muxes, reset synchronizers, soft reset sequencing, mem_clk
       scan_pins               scan output muxes on fout_data
       frame_rx                frame_clk: fin bus, runt and oversize drop
       in_buffer               512x32 input buffer, descriptor FIFO, committed pointers, payload stream reader
       header_parser           Q.922 address of the next frame, context request
       context_manager         slot tags, request rules, activation, ring DLCI commands
       directory               1024x32 directory SRAM, its clear and its read-modify-write pipeline
       ctx_loader              memory to loading slot, head table clear
       ctx_drainer             draining slot to memory
       mem_ctrl                external SRAM bursts, pad flops, read calibration
       mem_rd_fifo             mem_fb_clk capture and 8-entry read FIFO
       slot_xbar               role crossbar between the engine, loader, drainer and the three slot banks
       slot_bank (x3)          512x32 history and 512x16 head table, read registers
       lzs_engine              hardened partition: matcher, encoder, bit packer
       out_buffer              512x32 output buffer, descriptor FIFO, committed pointers
       frame_tx                frame_clk: fout bus
       ring_if                 ring_clk shift register, command handshake, registers and counters

Cell wrappers in ``rtl/lib``: ``sram_2p_512x32``, ``sram_2p_512x16``, ``sram_2p_1024x32`` (port A reads, port B writes,
one cycle read latency, B writes under a bit mask), ``clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``),
``clock_mux``, ``clock_inv``, ``delay_cell``, ``sync_bit`` and ``reset_sync``. No unit instantiates a kit cell directly.

Clocks and resets
-----------------

``clock_reset`` gives every unit its clock and reset. The soft resets assert and release synchronously to each
domain's clock. The hard resets follow ``rst_n`` only; flops that must survive a soft reset use them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - ``core_clk``, ``frame_clk``, ``mem_fb_clk``, ``ring_clk``
     - 
     - the domain clocks, each on ``core_clk``'s pad in test mode
   * - ``core_rst_n``
     - core_clk
     - ``rst_n`` or the core-side soft reset
   * - ``core_hard_rst_n``
     - core_clk
     - ``rst_n`` only
   * - ``fb_rst_n``
     - mem_fb_clk
     - ``rst_n`` or the core-side soft reset
   * - ``frame_rst_n``
     - frame_clk
     - ``rst_n`` or the frame-side soft reset
   * - ``frame_hard_rst_n``
     - frame_clk
     - ``rst_n`` only
   * - ``ring_rst_n``
     - ring_clk
     - ``rst_n`` only
   * - ``frame_reset_req``, ``core_reset_req``
     - core_clk, from ``ring_if``
     - pulse: start a soft reset of that side
   * - ``frame_in_reset``, ``core_in_reset``
     - core_clk, to ``ring_if``
     - that side is in its soft reset
   * - ``frame_hold``
     - frame_clk, to ``frame_rx``
     - a frame-side soft reset has begun: ``fin_ready`` goes to 0, three edges before ``frame_rst_n`` asserts. It is
       not forced in test mode, where no soft reset can begin, but a shifted sequencer state can hold ``fin_ready``'s
       input at 0 in capture

Flops on a hard reset: the committed pointers of both buffers with their handshake registers, the slot tags, the
core side of ``ring_if`` with its counters, and the sequencers in ``clock_reset``. Every other flop uses its domain's
soft reset. In test mode every reset output is the ``rst_n`` pad.

Context request
---------------

``header_parser`` to ``context_manager``. The request is held until taken. ``context_manager`` takes it only when no
other request is outstanding, which is right after it has activated the frame before.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``req_valid``, ``req_ready``
     - out, in
     - handshake
   * - ``req_dlci[9:0]``
     - out
     - DLCI of the next frame
   * - ``req_address[15:0]``
     - out
     - its two address bytes, byte 0 in bits 7 to 0
   * - ``req_word[8:0]``
     - out
     - input buffer word that holds the frame's first byte (frames start on a word boundary)
   * - ``req_length[10:0]``
     - out
     - frame length in bytes, address included (3 to 1,600)

Activation and commit
---------------------

``context_manager`` activates a frame when its context is in the active slot, the engine is idle, and
``out_free_words`` covers the frame's largest output, ``(9 * payload + 9 + 7) / 8 + 6`` bytes rounded up to words.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``stream_start``
     - context_manager, in_buffer
     - pulse: stream the payload of the frame at ``stream_word`` to the engine
   * - ``stream_word[8:0]``, ``stream_length[10:0]``
     - context_manager, in_buffer
     - the request's ``req_word`` and ``req_length``, valid with ``stream_start``
   * - ``frame_commit``
     - context_manager, in_buffer and out_buffer
     - pulse after ``ctl_done``: the input frame is consumed and the output frame is complete
   * - ``out_free_words[9:0]``
     - out_buffer, context_manager
     - free words of the output buffer, counted from its committed read pointer

The stream reader in ``in_buffer`` skips the two address bytes and drives the engine's ``in_`` port.

Engine ports
------------

``lzs_engine`` is the hardened partition. Every output is driven from a flop, and every input is captured in a flop
before it reaches logic, so each slot access is four cycles: address register to the SRAM pins, the SRAM read into the
bank's read register, that register through the return multiplexer into the engine's input register, and the compare.
Read data for an address driven from the engine's register after edge n is in the engine's input register after edge
n + 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - clock, ``core_rst_n``
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - the engine's eight scan chains, each the head of one chip chain, behind ``fin_data`` and ahead of the top's
       segment; ``scan_out`` is tied low in the RTL and stitched by the flow
   * - ``in_data[7:0]``, ``in_valid``, ``in_last``, ``in_ready``
     - in, in, in, out
     - payload bytes; ``in_last`` marks the frame's last byte; one byte per cycle at most. The token choice of the
       interface holds for payload bytes on consecutive cycles. With gaps in ``in_valid`` the stream still decodes,
       but its tokens are free
   * - ``ctl_start``
     - in
     - pulse, only while ``ctl_busy`` is 0: start a frame
   * - ``ctl_passthrough``
     - in
     - copy the payload unchanged (disabled DLCI)
   * - ``ctl_reset``
     - in
     - start from an empty history at position 0, whatever ``ctl_fill`` and ``ctl_wpos`` say
   * - ``ctl_fill[11:0]``, ``ctl_wpos[10:0]``
     - in
     - history bytes held (0 to 2,048) and the position of the next byte
   * - ``ctl_header[47:0]``, ``ctl_header_bytes[2:0]``
     - in
     - bytes sent ahead of the stream, byte 0 in bits 7 to 0; 6 when compressing, 2 when copying
   * - ``ctl_busy``
     - out
     - a frame is in progress
   * - ``ctl_done``
     - out
     - pulse after the frame's last output word and last history write
   * - ``ctl_fill_out[11:0]``, ``ctl_wpos_out[10:0]``, ``ctl_out_bytes[10:0]``
     - out
     - with ``ctl_done``: the new fill and position, and the output frame's length in bytes
   * - ``hist_rd_en``, ``hist_rd_addr[8:0]``
     - out
     - history read of the active slot
   * - ``hist_rd_data[31:0]``
     - in
     - history word, history byte 4w + i in bits 8i + 7 to 8i
   * - ``hist_wr_en``, ``hist_wr_addr[8:0]``, ``hist_wr_data[31:0]``, ``hist_wr_mask[3:0]``
     - out
     - history write of the active slot, one byte enable per lane
   * - ``head_rd_en``, ``head_rd_addr[8:0]``, ``head_rd_data[15:0]``
     - out, out, in
     - head table read of the active slot
   * - ``head_wr_en``, ``head_wr_addr[8:0]``, ``head_wr_data[15:0]``
     - out
     - head table write, entry ``{valid, 0000, position[10:0]}``
   * - ``out_data[31:0]``, ``out_valid``, ``out_last``, ``out_bytes[2:0]``
     - out
     - packed output words, byte 0 first in bits 7 to 0; ``out_bytes`` (1 to 4) is the count in the last word. The
       output buffer always takes a word, because the frame was only started with room for its largest output.

The ``ctl_`` inputs are sampled only with ``ctl_start``. ``ctl_busy`` rises two cycles after ``ctl_start``, so the
context manager keeps its own record of a running frame from activation to ``ctl_done``. ``in_ready`` stays high for
one cycle after the ``in_last`` byte, so the stream reader offers no byte past the frame's end.

A new byte enters the history only at the engine's decision stage, after every candidate and continuation read that
needs the old byte at that position. The engine never reads an address of its active slot in the same cycle as it
writes it, and it leaves two cycles between the last history write of one frame and the preload read of the next.

A frame lasts from the cycle of ``ctl_start`` to the cycle of ``ctl_done``, in which ``ctl_busy`` is already 0. Outside
a frame, and during ``rst_n``, the engine makes no slot access and holds ``in_ready``, ``out_valid``, ``ctl_busy`` and
``ctl_done`` at 0. After the cycle in which ``in_ready`` follows the ``in_last`` byte, ``in_ready`` stays 0 to the
frame's end. The engine reports the following with ``ctl_done``, f and p being ``ctl_fill`` and ``ctl_wpos``, or 0 for
both with ``ctl_reset``, and n the payload bytes taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Compressed frame
     - Copied frame
   * - ``ctl_fill_out``
     - f + n, at most 2,048
     - f
   * - ``ctl_wpos_out``
     - (p + n) mod 2,048
     - p
   * - ``ctl_out_bytes``
     - the bytes sent on ``out_``, header included
     - ``ctl_header_bytes`` + n

``out_`` sends the ``ctl_header_bytes`` bytes of ``ctl_header`` first, and a copied frame then sends its payload
unchanged. A copied frame makes no slot access. A compressed frame makes these, in order:

- With f above 0 it reads history words at consecutive addresses that end with the word of position p - 1, all
  before ``in_ready`` first rises. With f = 0 it makes no read before then.
- Payload byte k is written to the history at position (p + k) mod 2,048, in word position / 4, with the one mask bit
  of lane position mod 4 and the byte in that lane, so there are n writes.
- Each payload byte k but the last two writes the head table entry of its hash (DEMMIN-LZS interface, section Token
  choice) with ``{1, 0000, (p + k) mod 2,048}``. A head table read is followed in the next cycle by the write of the same
  entry, and no entry is read and written in one cycle.

``hist_wr_addr``, ``hist_wr_data`` and ``hist_wr_mask`` change only in a cycle in which ``hist_wr_en`` is 1, so the
history banks' write pins stay still between writes. The one exception is the first cycle of a reset that cuts a
write short, in which they move while ``hist_wr_en`` is cleared.

Ring commands
-------------

``ring_if`` passes DLCI commands to ``context_manager`` and runs the rest itself.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (ring_if)
     - Meaning
   * - ``dlci_cmd_valid``
     - out
     - held until ``dlci_cmd_done``
   * - ``dlci_cmd_op[2:0]``
     - out
     - 2 ``ENABLE``, 3 ``DISABLE``, 4 ``RESET_REQ``, 5 ``READ_DLCI`` (the low three opcode bits)
   * - ``dlci_cmd_dlci[9:0]``
     - out
     - the DLCI
   * - ``dlci_cmd_done``, ``dlci_cmd_data[15:0]``
     - in
     - pulse and ``READ_DLCI`` data
   * - ``cm_ready``
     - in
     - the directory clear and the read calibration are done

Counter events
--------------

Each is a pulse in the named domain. ``ring_if`` synchronizes the frame-side ones.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Counts
   * - ``ev_rx_frame``, ``ev_runt``, ``ev_oversize``
     - frame_rx, frame_clk
     - ``RX_FRAMES``, ``RUNT_DROPS``, ``OVERSIZE_DROPS``
   * - ``ev_tx_frame``
     - frame_tx, frame_clk
     - ``TX_FRAMES``
   * - ``ev_pass_frame``, ``ev_reset_ack``
     - context_manager
     - ``PASS_FRAMES``, ``RESET_ACKS``
   * - ``ev_comp_frame``, ``ev_in_bytes[10:0]``, ``ev_out_bytes[10:0]``
     - context_manager
     - ``IN_BYTES`` and ``OUT_BYTES`` advance by the given counts

External memory
---------------

``mem_ctrl`` drives the pads from flops that the floorplan places beside them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (mem_ctrl)
     - Meaning
   * - ``mem_addr_q[20:0]``, ``mem_ce_n_q``, ``mem_we_n_q``, ``mem_oe_n_q``
     - out
     - pad flop outputs
   * - ``mem_dq_q[15:0]``, ``mem_dq_oe_q[15:0]``
     - out
     - write data and one output enable flop for each data pad
   * - ``mem_dq_in[15:0]``
     - in, mem_fb_clk
     - data pad inputs, captured by ``mem_rd_fifo``
