DEMMIN-LZS specification
========================

DEMMIN-LZS compresses Frame Relay traffic for up to 1,024 circuits (DLCIs) with Stac LZS in the FRF.9 framing. Frames
arrive from the board's framer on an 8-bit bus, are compressed against the history of their DLCI, and leave on a second
8-bit bus. Each DLCI owns a 2 KB history and a 512-entry hash-head table in an external 2M x 16 synchronous SRAM. Three
context slots on the chip hold the contexts in use, so that one DLCI is compressed while the next is loaded and the one
before is written back. The chip is built in IHP SG13G2 with a pad ring of 91 pads, nine two-port SRAMs and about
30,000 cells, and its core runs at 100 MHz.

The pins, frame formats, ring commands and resets as the board sees them are specified in ``doc/interface.rst``, and the
signals between units in ``doc/units.rst``. This document describes the design behind them and derives its sizes and
margins.

Data flow
---------

A frame enters on the ``fin`` bus in the ``frame_clk`` domain and is written, four bytes to a word, into the input
buffer. Every frame starts on a word boundary. The header parser reads the Q.922 address of the oldest waiting frame
and asks the context manager for that DLCI's context. While the engine compresses the current frame, the prefetch
engine loads the requested context into the free slot and the writeback engine drains the slot of the frame before.
When the load is done and the engine is idle, the slots rotate and the engine compresses the new frame from the input
buffer into the output buffer, one byte per core cycle. The frame output interface sends finished frames in arrival
order on the ``fout`` bus.

.. list-table::
   :header-rows: 1
   :widths: 22 34 16 28

   * - Unit
     - Modules
     - Clock
     - Memories
   * - Frame input and parser
     - ``frame_rx``, ``in_buffer``, ``header_parser``
     - frame_clk, core_clk
     - input buffer, 512x32
   * - Context manager
     - ``context_manager``, ``directory``
     - core_clk
     - directory, 1024x32
   * - Prefetch and writeback
     - ``ctx_loader``, ``ctx_drainer``, ``mem_ctrl``, ``mem_rd_fifo``, ``slot_xbar``, ``slot_bank`` (x3)
     - core_clk, mem_fb_clk
     - per slot a 512x32 history and a 512x16 head table
   * - Matcher, encoder and packer
     - ``lzs_engine`` (hardened)
     - core_clk
     - none
   * - Frame output
     - ``out_buffer``, ``frame_tx``
     - core_clk, frame_clk
     - output buffer, 512x32
   * - Register ring
     - ``ring_if``
     - ring_clk, core_clk
     - none
   * - Clocks, resets and test
     - ``clock_reset``, ``scan_pins``
     - all
     - none

All nine SRAMs are the kit's two-port macros behind the wrappers in ``rtl/lib``. Port A only reads and port B only
writes. The macros define no result for a read and a write of one address in the same cycle, so every unit arranges
never to use such a read.

As an example, take a 180-byte frame on DLCI 100 that follows a frame on DLCI 37. When DLCI 37's frame becomes active,
the parser already asks for DLCI 100. DLCI 100 is in no slot, so its directory entry is read and the loader starts to
fetch its 1,536 memory words into the free slot, interleaved in bursts with the drainer, which is writing back the
DLCI that was active before DLCI 37. DLCI 37's frame takes about 250 cycles, and the swap about 3,150 (section
Budgets). When both are finished, DLCI 100's slot becomes active and DLCI 37's slot starts to drain.

Frames
~~~~~~

An input frame is at most 1,600 bytes, two of them the Q.922 address. An enabled DLCI's output frame has six header
bytes and the LZS stream of the 1,598-byte payload. A literal costs 9 bits, so the worst stream is
1,598 x 9 + 9 = 14,391 bits, or 1,799 bytes, and the largest output frame is 1,805 bytes. The framer must accept output
frames of 1,806 bytes, which leaves one byte spare. One such frame fits each 2 KB frame buffer. The engine is started
only when the output buffer has room for the frame's largest possible output, so it never stalls on the output.

Context slots
-------------

Each slot has one of three roles at a time: active (in the engine), loading (being filled for the next frame) or
draining (being written back after its frame). The context manager keeps a tag for each slot with its DLCI, its role
and a copy of the DLCI's directory entry (enable, 2-bit reset state, sequence number, 11-bit write position and a
wrapped flag). While a DLCI is resident, its tag is the only live copy of the entry. Frames and ring commands update
the tag, and the tag is written back to the directory when the slot is released. The directory is read only for a DLCI
that is in no slot. A compressed frame's activation advances its tag's sequence number and clears the reset state that
it takes, and its commit writes the new write position and wrapped flag, so a ``READ_DLCI`` between the two returns the
state after the activation, with any ring command that came later.

Only one context request is outstanding. The parser issues the request for frame k + 1 when frame k becomes active,
and the context manager judges it against the roles that frame k + 1 will meet:

* The same DLCI as frame k keeps the active slot, and nothing moves.
* A DLCI in the draining slot revives that slot. The drain stops and the slot is drained in full later.
* Any other DLCI takes the free slot once its drain has finished.

A DLCI with a reset pending is not loaded. Instead, its slot's head table is cleared with 512 writes on port B and its
fill is set to zero. The reset state is sampled once more when the slot becomes active, because a ``RESET_REQ`` can
arrive while the context is loading. If the bit is set at that point, the engine starts with ``ctl_reset`` and the
frame carries R = 1 with sequence number 0. Head entries left from the loaded context are then harmless, since every
candidate is checked against the fill and compared byte for byte before it is used.

After ``rst_n`` the context manager clears the directory with 1,024 writes (10.24 us) before it takes a frame or a ring
command. A core-side reset keeps the tags, and every DLCI that was resident gets a reset pending, because its slot and
memory copies may be half written.

The message protocol between the parser, the context manager, the loader, the drainer and the engine follows.

.. include:: context_protocol.rst

Matcher and encoder
-------------------

The engine's window holds the last W bytes of the active history (parameter ``WINDOW_BYTES``). For every new byte it
computes ``eq[i] = (window[i] == byte)`` at each offset, ``alive = match & eq`` and ``extend = OR(alive)``. The match
vector becomes ``alive`` if ``extend`` is set and ``eq & valid`` otherwise. The valid mask covers the offsets up to the
smaller of the history fill and the bytes preloaded, so a new or reset context never matches stale bytes. This update
is a single-cycle loop, because each byte decides whether the current match goes on. The byte register is replicated
so that no copy drives more than 16 comparators. A priority encoder gives the offset of a finished match one cycle
later.

At the start of each frame the window is preloaded with the W newest history bytes, no more and no fewer. These are
W/4 + 1 words counted back from the word that holds the newest byte, shifted by the write position modulo 4.

Offsets from W to 2,047 are found by a hash search. A 9-bit hash of the next three bytes reads the head table, whose
entries are ``{valid, position[10:0]}``, and each position writes itself back. The candidate word is then read from the
history and compared. A long match continues with one history read every four bytes, and these reads win over new
lookups. A lost lookup costs only compression. Candidates closer than W, beyond the fill, or read from a head address
written in the last four cycles are dropped. A candidate whose first word holds fewer than three of its bytes needs
the next word as well, so the decision stage runs at least 14 cycles behind the lookahead stage.

A new byte enters the history only at the decision stage. If it were written at the lookahead stage, it would replace
the byte 2,048 positions back before the candidates that still need that byte were compared. With the 14-cycle lag and
the four-cycle read, those are the candidates at offsets 2,030 to 2,047.

A slot access takes four cycles at every slot:

1. The engine's address register drives the crossbar and the SRAM address pins of the active bank.
2. The SRAM read lands in the bank's read register beside the macro.
3. That register drives the return multiplexer into the engine's input register.
4. The engine compares.

Head table reads take the same path. The directory's read data go into a register before any logic.

The encoder turns matches and literals into LZS tokens. A match's offset is known only when the match ends, and a long
match's length code grows by 4 bits every 15 bytes (441 bits for 1,597 bytes). Tokens therefore pass through a small
FIFO as flag, offset, a count of ``1111`` nibbles and the final nibble, and the packer expands them into a 64-bit
accumulator at up to 32 bits a cycle, writing 32-bit words. A long match leaves the packer one idle cycle for each of
its bytes, so the FIFO never falls behind.

External memory
---------------

The context memory is addressed as ``{dlci[9:0], offset[10:0]}``, with the history at offsets 0 to 1,023 and the head
table at 1,024 to 1,535. The memory controller gives the bus to the loader and the drainer in bursts of 512 words and
leaves at least three idle cycles between a read and a write. Every output to the memory (address, controls, write
data and the data output enables) comes from a flop placed beside its pad.

``mem_clk`` is ``core_clk`` inverted by a ``clock_inv`` on the memory clock branch of the tree, which also clocks the
pad flops, and the inverter drives its pad directly with no fixed delay. The inversion puts the memory's clock edge half
a cycle after the data launch (section Budgets).

Read data return on the board with ``mem_fb_clk``, whose phase against ``core_clk`` depends on the board. No strobe
marks which ``mem_fb_clk`` edges carry read data, so ``mem_rd_fifo`` captures the data pads on every ``mem_fb_clk``
edge and writes every capture into its 8-entry FIFO. The core side reads one entry every cycle. After a reset it waits
for the synchronized write pointer to move and then starts its own read pointer three to five entries behind it.
Because ``mem_fb_clk`` is ``core_clk`` returned over the board, the two have the same frequency, and the distance
stays fixed until the next reset.

Which FIFO word answers a read is found by calibration after every reset of the core side, including ``rst_n``. The
controller writes the marker words ``0xA5C3`` and ``0x5A3C`` to offsets 1,536 and 1,537 of DLCI 0, reads them back, and
watches the FIFO output for 31 cycles. The read latency is where the pair last appears in that window, because the
chip's own marker writes also pass the data pads and appear earlier. A latency from 2 to 25 cycles is accepted.
Otherwise the calibration repeats and ``READY`` stays 0. A fixed latency would be right for one board delay and one word
off for another, which is why the latency is measured instead of set.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Data
     - From, to
     - Method
   * - Input frames
     - frame_clk, core_clk
     - The input buffer SRAM and the descriptor FIFO hold the data. Each side sends its committed pointer to the
       other as a held word with a toggle handshake.
   * - Output frames
     - core_clk, frame_clk
     - as for input frames
   * - Read data
     - mem_fb_clk, core_clk
     - 8-entry FIFO written on every edge, read pointer set once after each reset
   * - Ring commands and status
     - ring_clk, core_clk
     - held 32-bit word with a toggle handshake, each way
   * - Counter events
     - frame_clk, core_clk
     - pulse turned into a toggle, then ``sync_bit``
   * - Soft resets
     - core_clk, frame_clk and mem_fb_clk
     - toggle request to a sequencer in the target domain, toggle acknowledge back
   * - ``rst_n``
     - pad, every domain
     - asynchronous assertion, release through ``reset_sync``

A committed pointer moves only at a frame boundary, where it jumps by a whole frame. Several of its bits change at once,
so Gray coding would not protect it. The sending side instead holds the pointer in a register, flips a toggle, and does
not change the register until the toggle comes back. A frame boundary that falls during a handshake only updates the
value sent next, so no boundary is lost, even with back-to-back 3-byte frames. The word paths are bounded with
``set_max_delay`` of one period of the receiving clock, so the word is stable before the synchronized toggle is seen.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 16 30

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
     - Reaches
   * - core_clk
     - pad
     - 10 ns
     - 0.30, 0.05 ns
     - core logic, engine, slot banks, directory, core ports of the frame buffers
   * - frame_clk
     - pad
     - 20 ns
     - 0.60, 0.05 ns
     - ``fin`` and ``fout`` logic, frame ports of the frame buffers
   * - mem_fb_clk
     - pad
     - 10 ns
     - 0.30, 0.05 ns
     - read data capture and the write side of its FIFO
   * - ring_clk
     - pad
     - 100 ns
     - 0.30, 0.05 ns
     - ring shift and holding registers
   * - mem_clk
     - generated on the ``mem_clk`` port
     - 10 ns
     - 0.30, 0.05 ns
     - the external SRAM (forwarded ``core_clk``, inverted)
   * - scan_clk
     - ``core_clk`` pad, test mode
     - 40 ns
     - 0.30, 0.05 ns
     - every flop

The four pad clocks are asynchronous to each other. In test mode the ``clock_mux`` instances in ``clock_reset`` put
every domain on the ``core_clk`` pad. Clock gates (``clock_gate``, test enable on ``scan_en``) sit on every register
group with an enable. The insertion delay from the clock pin to every flop and SRAM clock pin is at most 3.5 ns in the
core and frame domains, and the ``mem_fb_clk`` tree is kept under 1.2 ns (section Budgets).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Operation
   * - ``func``
     - 0
     - 0
     - every domain on its own clock
   * - ``shift``
     - 1
     - 1
     - every flop on ``scan_clk`` at 25 MHz, eight chains from ``fin_data[i]`` to ``fout_data[i]``
   * - capture
     - 1
     - 0
     - every flop on ``scan_clk`` at 25 MHz with its functional input selected

The engine brings eight chains of its own out through ports, and the top places a segment of its own flops behind
each, so every chip chain runs from ``fin_data[i]`` through an AND gate that ``test_mode`` holds at 0 in functional
mode, then engine chain ``i``, then the top's segment ``i``, and out through the ``fout_data[i]`` multiplexer. The gate
and the multiplexer are in ``scan_pins``, so the engine's scan inputs are wired in the netlist exactly as in the RTL,
and no functional path runs from a frame pin into a scan input. At W = 192 the engine's 3,729 flops make chains of 466
or 467 and the top's 2,500 make segments of 312 or 313, so the eight chains are within 1% of each other against the 10%
allowed. A lock-up latch adds no shift cycle. Four engine chains would have been 932 flops long against 625 for the
top's own, which no stitching can balance (review row R21). In test mode every asynchronous reset comes straight from
the ``rst_n`` pad and the ring's soft resets have no effect, so a shifted pattern never resets a flop.

In capture mode all domains run on one clock, so the paths between domains become ordinary timed paths, with setup
and hold checked at the slow and fast corners. The chip's capture constraints are its shift SDC with ``scan_en`` at 0
(``constraints/demmin_chip.capture.sdc``), and sign-off times all three modes. The engine has one clock and no test
multiplexer, so its capture paths are its functional paths at a quarter of the rate, and its ``func`` SDC covers them.

Where a chain passes from one domain's tree to another, the two trees can differ by nanoseconds in shift mode. Such a
step needs a lock-up latch or its own hold fix, and is checked by the shift-mode sign-off timing.

Resets
------

``rst_n`` asserts every domain at once, and each domain leaves reset through its own ``reset_sync``. The ring can also
reset the frame side alone (``frame_clk`` logic) or the core side alone (``core_clk`` and ``mem_fb_clk`` logic). The
effect of each reset at the pins is specified in ``doc/interface.rst``, section Resets.

The soft resets come from a flop in each domain, so they assert and release on that domain's clock edge. An
asynchronous assertion could land inside an SRAM's setup or hold window and let a write go through with a partly
cleared address, for example into the memory copy of a DLCI that is not resident. With a synchronous assertion the
write enables and the address flops change together at one edge. The reset nets are timed like data, by the recovery
and removal checks. ``rst_n`` needs no such care, because after it every DLCI starts empty and nothing that was in a
memory is read again.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 1 us low, every clock running
     - Assertion is asynchronous, so the flops themselves need only nanoseconds. The length covers what is in flight
       when the pin falls. A memory read returns at most 25 core cycles (250 ns) after it was issued, and 1 us is also
       ten periods of the slowest clock (``ring_clk``), so nothing from before the reset reaches the logic after it.
   * - frame side
     - 16 ``frame_clk`` cycles, timed by the chip
     - This is several times the depth of the frame-side pipelines and of the synchronizers that report the reset to
       the core side. The committed pointers and their handshakes are on the hard reset and keep running. The reset
       asserts at the third edge after the sequence's first edge, the last at which ``fin_ready`` can be 1, because a
       last byte taken at that edge reaches the input buffer's committed pointer two edges later (byte register, then
       commit flop).
   * - core side
     - 16 ``core_clk`` cycles and 16 ``mem_fb_clk`` cycles, timed by the chip
     - The 16 cycles cover the engine's 14-cycle lookahead-to-decision distance. The ``mem_fb_clk`` side starts its own
       16 cycles after its synchronizer, and the core side is released only when that side has finished. The read
       calibration (about 45 cycles) follows, and ``READY`` returns after it.

While logic is in reset its ports accept nothing, so ``fin_ready`` and ``fout_valid`` are 0 and ``mem_ce_n`` is 1.
During the directory clear ``fin_ready`` and ``fout_valid`` are 0 and the memory sees only the calibration accesses.

Floorplan
---------

The die has 91 pads of 80 x 180 um, with 70 um bond pads outside them. Each side carries one core pair (VDD, VSS) and
one I/O pair (IOVDD, IOVSS). The SRAMs are one-edge strips along the core edges with their pins facing the centre, and
the slot banks lie between the memory pads and the engine.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Side
     - Signals
     - Pads with supplies
   * - North
     - ``mem_addr[20:0]``
     - 25
   * - East
     - ``mem_dq[15:0]``, ``mem_ce_n``, ``mem_we_n``, ``mem_oe_n``, ``mem_clk``, ``mem_fb_clk``
     - 25
   * - South
     - ``fout_data[7:0]``, ``fout_valid``, ``fout_sof``, ``fout_eof``, ``fout_ready``, ``ring_clk``, ``ring_in``,
       ``ring_out``, ``ring_load``, ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 24
   * - West
     - ``frame_clk``, ``fin_data[7:0]``, ``fin_valid``, ``fin_sof``, ``fin_eof``, ``fin_ready``
     - 17

.. code-block:: text

                      north pads: mem_addr[20:0]
        +-------------------------------------------------------+
        | [ slot 0 history  ][ s0 head ][ slot 1 history  ]     |
        |                                       mem_ctrl [s1 h] |
   west | [input ]                                       [    ] | east: mem_dq
   fin  | [buffer]  header_parser                        [ s2 ] | mem controls
        | [      ]  frame_rx          lzs_engine         [hist] | mem_clk
        |                                                [    ] | mem_fb_clk
        | frame_tx    context_manager                    [s2 h] |
        |        [ output buffer ][ directory ]  ring_if        |
        +-------------------------------------------------------+
        frame_clk at the south end of the west side
        south pads: fout west of core_clk, then core_clk, rst_n,
        test_mode, scan_en and the ring pads east of it

The engine sits just east of the centre with its slot pins on its north and east edges, its byte input on the west and
its output on the south. The memory controller fills the inner north-east corner, with its output flops beside their
pads. The input buffer stands on the west edge beside the frame input pads. The output buffer and the directory lie
along the south edge, the output buffer towards the frame output pads and the directory towards the ring pads.
``core_clk`` is in the middle of the south side and ``frame_clk`` at the south end of the west side. The DEMMIN-LZS
architecture (section Pads and floorplan) does not order the east pads. We place ``mem_fb_clk`` in the middle of the
``mem_dq`` pads, so that no read capture flop is more than about 0.7 mm of tree away, and ``mem_clk`` next to it.

The core grid is a TopMetal1 and TopMetal2 ring fed from the four core supply pairs, with Metal1 followpins, TopMetal1
vertical and TopMetal2 horizontal straps, and Metal5 straps across each SRAM's Metal4 supply pins, joined to TopMetal1.
The engine has Metal1 rails and TopMetal1 straps with its supply pins on TopMetal1, which the top reaches from TopMetal2
by vias. Signals use Metal1 to Metal5. Any TopMetal2 line wider than 5 um keeps 5 um from a line that runs beside it for
more than 50 um (the kit's TM2.bR), in the ring as well as the straps.

Floorplan record
~~~~~~~~~~~~~~~~

The figures here are those of release 1.0 (run make-signoff-04, whose databases are those of run mem-branch-04).
The DEMMIN-LZS floorplan record, generated from the same databases by ``make floorplan-record``, lists every figure
in full.

The die is 2,660 um square and pad-limited (section Die size). The core is 1,935.36 um square at (362.88, 362.88), from
the outline computation (section RTL freeze and outline), and holds 925 rows of the 0.48 x 3.78 um site. Every macro
is placed by ``flow/demmin_chip/macros.tcl``, FIRM, with its pins towards the logic that reads them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 22 42

   * - Macro
     - Orientation
     - Pins face
     - Lower left (um)
     - Reason
   * - slot 0 history, slot 0 head, slot 1 history
     - R0
     - south
     - (362.88, 2078.47), (1108.37, 2078.47), (1570.98, 2078.47)
     - the north strip, flush with the core's top edge, over the engine's north slot pins
   * - slot 1 head, slot 2 history, slot 2 head
     - R270
     - west
     - (2078.47, 1615.86), (2078.47, 870.37), (2078.47, 407.76)
     - the east strip, facing the engine's east slot pins, with the memory pads behind it
   * - input buffer
     - R90
     - east
     - (362.88, 1277.26)
     - on the west edge, centred on the ``fin_data`` pads
   * - directory
     - MX
     - north
     - (362.88, 362.88)
     - south-west corner, towards the ring pads and the context manager
   * - output buffer
     - MX
     - north
     - (1332.98, 362.88)
     - south edge, towards the frame output pads, as far east as the east strip allows
   * - ``lzs_engine``
     - R0
     - west (124 of 320 pins)
     - (981.41, 907.03)
     - height centred, 250 um west of the east strip

The engine's pins are 124 on the west edge (the byte input and the context words), 88 on the north and 52 on the
east (the slot banks) and 56 on the south (the output and ``core_clk``). With a single 60 um channel between the
engine and the east strip, global routing overflowed by about 2,500 tracks along that edge, so the engine keeps
250 um from the strip.

Macros in a strip stand 60 um apart, and soft placement blockages cover those channels, so that logic stays out of
them and repair can still buffer the pad nets through them. Rows stop 10 um short of every macro, which keeps cells
clear of the SRAM and engine pins. The memory output flops stand beside their pads, and the SRAM read registers in
front of their SRAM's pins, both 12 um clear of the macros.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Supply layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - follow-pins on every row
   * - Metal5
     - across each SRAM
     - 4.0
     - 40.0 (20.0 on the east strip)
     - straps over each SRAM's Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0
     - 40.0
     - core straps, and the ring (15 um)
   * - TopMetal2
     - horizontal
     - 5.0
     - 40.0
     - core straps, and the ring (15 um)
   * - TopMetal1 (engine)
     - vertical
     - 2.2
     - 75.6
     - the engine's own straps, which carry its supply pins

Each clock's tree starts at its pad. The tree builder balances the top's sinks of each domain, and the flow then
reworks the tree where the engine is in the way (``flow/demmin_chip/cts_post.tcl``): the engine's ``core_clk`` pin
gets its own ``buf_16`` beside the pad, nets that must run round the engine get buffer pairs at its corners, far
load groups (over 800 um from their driver) get a buffer at their centre, flops hung on trunk nets move behind the
nearest tree buffer, and the test input of each clock multiplexer gets its own buffer chain from the ``core_clk`` pad.
Latency from the pad at the slow corner in the func mode, engine flops included (make insertion-delay):

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 14 36

   * - Clock
     - Clock pins
     - Latency (ns)
     - Spread (ns)
     - Tree cells (buffers and inverters, clock gates)
   * - ``core_clk``
     - 5,469
     - 1.281 to 2.819
     - 1.538
     - 524, 39
   * - ``frame_clk``
     - 552
     - 1.417 to 2.126
     - 0.709
     - 150, 20
   * - ``mem_fb_clk``
     - 160
     - 1.706 to 2.085
     - 0.379
     - 66, 8
   * - ``ring_clk``
     - 84
     - 1.147 to 1.533
     - 0.386
     - 21, 1

The ``core_clk`` spread runs from the directory SRAM's clock pin (1.28 ns) to the slot 0 head table's read registers
behind their clock gate (2.82 ns). Sign-off holds the registers on port paths to 0.5 ns of their mean for ``core_clk`` (0.482 ns
in this layout) and for ``mem_fb_clk`` (0.309 ns), and to 0.6 ns for ``frame_clk`` (0.166 ns). The five scan lockup
latches open on the falling edge and are not in these figures (2.43 to 3.73 ns at that edge).

Utilization is the standard cell area over the free row area, fill cells aside and the engine counted as a macro:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Region
     - Cell area (um2)
     - Utilization
   * - whole core
     - 333,024
     - 20.7%
   * - quadrants, south-west, south-east, north-west, north-east
     - 129,951, 63,667, 57,217, 82,189
     - 26.7%, 18.3%, 13.7%, 23.1%
   * - 60 um channel round the engine
     - 42,902
     - 23.7%
   * - 60 um in front of the slot bank SRAMs
     - 2,520 to 5,431 each
     - 13.8% to 20.1%
   * - 60 um in front of the directory, input buffer and output buffer SRAMs
     - 14,804, 13,295, 9,639
     - 44.6%, 38.9%, 28.6%

Counted with the engine's own cells and the SRAMs, as the plan's 52% was meant, the core is at 62.3% (make
utilization).

Budgets
-------

The figures below are read from the kit's Liberty tables. The slow corner is 1.08 V and 125 C with the pads at 3.0 V,
and the fast corner is 1.32 V at -40 C (SRAMs at -55 C) with the pads at 3.6 V. Cell delays are taken at a 0.1 ns input
slew and the stated load. No netlist or layout existed when they were derived, so wire lengths, tree delays and gate
choices are our estimates, and the sign-off timing of the placed and routed design replaces them. Late paths get 5%
derating and early paths 5% less.

Throughput and the slot swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 180-byte frame is 1,440 bits, which at the DS3 rate of 44.736 Mbit/s lasts 32.19 us, or 3,218 whole core cycles. A
swap loads 1,024 history words and 512 head words and drains as many, which is 3,072 data cycles on the memory bus.
With bursts of 512 words there are at most six read-to-write turnarounds per swap, budgeted at 6 cycles each, and
40 cycles are allowed for pipeline start and the read latency.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Core cycles
   * - data words, 1,536 each way
     - 3,072
   * - six turnarounds of 6 cycles
     - 36
   * - pipeline start and read latency
     - 40
   * - swap
     - 3,148
   * - allowed for a swap
     - 3,200
   * - DS3 time of a 180-byte frame
     - 3,218

The swap keeps 52 cycles against its allowance and 70 cycles (2.2%) against the frame time. Compressing a 180-byte
frame takes about 180 cycles, plus the window preload (W/4 + 1 words, 33 at W = 128 and 49 at W = 192) and about
30 cycles of pipeline. It overlaps the swap, so the memory sets the rate at any window depth. The throughput run of the
testbench offers back-to-back 180-byte frames, each on a DLCI whose history is not empty, so that every swap makes a
full load. It prints ``FIGURE frame_cycles N``, the mean core cycles between output frames in steady state, and the
target is 3,218 or less.

Slot access path
~~~~~~~~~~~~~~~~

Buffered wire costs about 0.5 ns/mm at the slow corner. With the platform's signal wire (2.07 ohm/um, 0.173 fF/um) and
``sg13g2_buf_8`` repeaters every 0.5 mm, a segment takes 0.19 ns in the cell and 0.05 ns in the wire, which is
0.48 ns/mm (0.26 ns/mm at fast). The farthest bank pin (slot 0 history) is about 1.7 mm from the engine's pins, so
each long leg takes about 0.85 ns. The kit's figures for the macros and the flops are below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Slow
     - Fast
   * - 512x32 clock to data (0.1 ns clock slew, 5 fF)
     - 6.60 ns
     - 2.42 ns
   * - 512x16 clock to data
     - 6.41 ns
     - 2.35 ns
   * - 1024x32 clock to data
     - 7.46 ns
     - 2.75 ns
   * - address setup (whole table)
     - -0.07 ns at most
     - 0.12 ns at most
   * - enable setup (``A_MEN``, whole table)
     - 0.97 ns at most
     - 0.51 ns at most
   * - address hold (whole table)
     - 1.38 ns at most
     - 0.64 ns at most
   * - ``sg13g2_dfrbp_1`` clock to output, setup
     - 0.36 to 0.42 ns, 0.21 ns
     - 0.17 ns, 0.09 ns

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Cycle
     - Path at the slow corner
     - Needs
     - Slack
   * - 1
     - register 0.42, crossbar 0.50, wire 0.85, enable setup 0.97, derating 0.09, uncertainty 0.30, skew 0.30
     - 3.43 ns
     - 6.6 ns
   * - 2
     - SRAM 6.60, derating 0.33, register setup 0.21, uncertainty 0.30
     - 7.44 ns
     - 2.6 ns
   * - 3
     - register 0.42, return multiplexer 0.50, wire 0.85, derating 0.09, setup 0.21, uncertainty 0.30, skew 0.30
     - 2.67 ns
     - 7.3 ns
   * - directory
     - SRAM 7.46, derating 0.37, register setup 0.21, uncertainty 0.30
     - 8.34 ns
     - 1.7 ns

The SRAM read (cycle 2) is the tightest step, and the wire legs keep more than 6 ns of slack each. Merging cycles 2
and 3 would leave only about 0.4 ns at the farthest bank before any routing detour, so the read register sits beside
the macro and the access stays at four cycles. The address hold of up to 1.38 ns is
longer than a local register and multiplexer (about 0.55 ns), so the short paths from the loader, the drainer and the
bank's own registers get hold buffers (``sg13g2_dlygate4sd3_1``, 0.61 ns at slow and 0.28 ns at fast).

Match loop
~~~~~~~~~~

The loop runs from the replicated byte register through the comparators, the W-wide OR and the fan-out of ``extend``
back to the match register. The table is our gate-level estimate from the Liberty delays, with about 300 um of wire
along the reduction.

.. list-table::
   :header-rows: 1
   :widths: 46 24 15 15

   * - Step
     - Cell, load
     - Slow
     - Fast
   * - byte register copy, 16 comparators and 150 um
     - ``dfrbp_2``, 110 fF
     - 0.64
     - 0.30
   * - bit compare
     - ``xnor2_1``
     - 0.26
     - 0.10
   * - 8-bit equal
     - ``nand4_1``, ``nor2_1``
     - 0.37
     - 0.15
   * - alive
     - ``nand2_1``
     - 0.12
     - 0.05
   * - 128-wide OR, six levels
     - ``nand4_1``, ``nor2_2``, ``nand2_2``
     - 0.99
     - 0.40
   * - ``extend`` to 128 selects
     - ``buf_8``, ``buf_4``
     - 0.48
     - 0.20
   * - next match
     - ``mux2_1``
     - 0.29
     - 0.12
   * - total with derating, setup and uncertainty
     -
     - 3.8 ns
     - 1.8 ns

At W = 192 the estimate grows to 4.1 ns and at W = 64 it is 3.5 ns, so the loop keeps about 6 ns of slack at any
accepted depth. The risk in the window is the routing of the byte fan-out, not its delay.

Clock insertion
~~~~~~~~~~~~~~~

The 3.5 ns limit from the clock pin to every flop and SRAM clock pin comes from the framer's shared clock and its 12 ns
and 2 ns windows. We split it as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Part
     - Budget
     - Basis
   * - pad
     - 0.3 ns
     - ``sg13g2_IOPadIn`` rising output 0.13 to 0.16 ns at slow (24 to 48 fF, up to 1 ns input edge)
   * - trunk
     - 1.2 ns
     - pad to core centre about 1.0 mm (0.48 ns), the test clock multiplexer (0.29 ns) and root drivers
   * - branch and gate
     - 1.0 ns
     - core centre to the farthest SRAM clock pin about 1.4 mm (0.68 ns) and ``sg13g2_slgcp_1`` (0.24 ns)
   * - leaf
     - 0.5 ns
     - last buffer and local wire
   * - reserve
     - 0.5 ns
     - derating (0.15 ns) and balancing

The farthest flops are the memory pad flops at the north corners, about 1.9 mm from the centre. They use the branch
and leaf budgets together (1.5 ns) for 0.95 ns of wire and the gate. The ``mem_fb_clk`` tree runs only along the
``mem_dq`` pads. With its pad in the middle of them it reaches every capture flop within about 0.7 mm, and we keep it
under 1.2 ns from the pin (section Read capture). In shift mode the scan clock must also meet 3.5 ns at the first flop
of every chain, because the scan inputs share the ``fin_data`` pins and their delay cells.

The engine's own tree takes 1.8 ns from its pin to its flops at the slow corner (run engine-signoff-01), so the top
must reach the engine's pin within 1.7 ns of the pad. The tree builder puts the engine's pin on the macro tree, which
it balances over all nine SRAMs and which reached the engine at 2.35 ns. The flow therefore gives the engine's pin a
buf_16 of its own beside the core_clk pad after the tree is built (flow/demmin_chip/cts_post.tcl), which reached it at
1.12 ns. On the routed chip our insertion delay script measured 1.37 to 2.82 ns for core_clk and 1.33 to 2.02 ns for
frame_clk at the slow corner, engine flops included (run make-signoff-04). The scan lockup latches open on the falling
edge, which the clock pad passes 0.56 ns later than the rising one with the board's 1.0 ns edge, and they reach 3.14 ns
at that edge (``scan_lockup_7_1``, run make-signoff-04, and 3.73 ns in run make-signoff-03). They are listed by the script
but not held to the limit, which is set for flop and SRAM clock pins. The latches work only in the test modes, whose
timing sign-off meets.

Memory interface clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every margin at the SRAM is set by the clock arrivals at the memory pad flops, the dq enable flops and the ``mem_clk``
inverter, so these 57 sinks get one branch of their own from the ``core_clk`` pad (flow/demmin_chip/memory_clock.tcl).
Before the tree is built they are taken off the ``core_clk`` net, so the tree builder balances the rest of the core
without them. After it, the script groups them along the pad ring into leaves of up to eight (the north edge from west
to east, then the east edge from north to south, at most 240 um per leaf), with the inverter on a leaf of its own.
Each leaf gets a path from a root buffer beside the pad, north between the south SRAMs, along the channel below the
engine, up beside the engine on the shorter side and along the channel below the north SRAMs. Buffers
(``sg13g2_buf_16``) stand every 400 um along these paths, and paths that run together share them. A buf_16 stage costs
about 0.10 ns at the slow corner beside the next buffer and 0.14 ns with 400 um of wire, whose resistance adds little
over that length, so fewer and longer stages make a faster branch. A leaf nearer the pad gets padding buffers beside
its leaf buffer, first from a delay model (0.10 ns a buffer and 0.10 ns/mm of path at the slow corner) and then in two
passes from the timer's arrival at each leaf. Last, the inverter's leaf gets two more buffers (section Data enables).
The branch's buffers and nets are marked so that no later repair or clock step changes them.

The branch must not stand far from the rest of the tree. Sign-off holds every register on a port path within 0.5 ns of
the mean clock arrival of all ``core_clk`` registers (1.92 ns at the slow corner in run mem-branch-02). With buffers
every 200 um the branch took 2.52 to 2.62 ns to the pad flops, and it now takes about 0.4 ns less. On the clock tree
database of run mem-branch-03 the 56 flops see their clock 2.46 to 2.54 ns after the pad pin at the slow corner and
1.23 to 1.38 ns at the fast corner, and the inverter 2.71 and 1.45 ns (our own session, estimated wires).

Board loads
~~~~~~~~~~~

Every line of the frame bus and the ring carries the specification's 10 pF. The memory lines are shorter and each
drives one SRAM pin, so they are loaded as follows, in every mode.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Pins
     - Load
     - Largest
     - Smallest
   * - ``mem_addr``, ``mem_dq``, ``mem_ce_n``, ``mem_we_n``, ``mem_oe_n``
     - one SRAM pin of at most 7 pF and about 2 pF of trace
     - 9 pF
     - 4 pF
   * - ``mem_clk``
     - the SRAM's clock pin (7 pF) and its trace (2 pF), and the return branch to the board's clock buffer (2 pF of
       trace and 2 pF of buffer input)
     - 13 pF
     - 13 pF

The largest load sets the output delay for setup. The smallest (an SRAM pin of 3 pF and 1 pF of trace) is given with
``set_load -min`` and sets it for hold, since a light data line switches early against the heavier forwarded clock.
Each ``mem_dq`` pad pin then carries about 9.3 pF with the pad's own 0.27 pF, inside the 10 pF at which the kit's
bidirectional pads end their tables. That leaves 0.7 pF for a longer trace, which the integration notes state.

External memory outputs
~~~~~~~~~~~~~~~~~~~~~~~

The address, controls and write data must meet 3.5 ns of setup and 1.0 ns of hold at the SRAM against ``mem_clk``. With
the board traces matched, we check them at the chip's pins. Data are launched on the rising edge of ``core_clk`` by
flops beside their pads. ``mem_clk`` rises from the falling edge of ``core_clk``, 5 ns later, through an inverter that
drives its pad directly. Its path therefore contains the input pad's falling delay, which is longer than the rising
delay, and this duty-cycle distortion moves the ``mem_clk`` edge later. The 13 pF on ``mem_clk`` moves it later again,
by about 0.5 ns against a 9 pF data line at the slow corner and by 1.7 ns against a 4 pF one.

The pad flops, the dq enable flops and the inverter hang on a clock branch of their own (section Memory interface
clock branch), so their clock arrivals differ by little. The table gives the timer's figures at the clock tree stage of
run mem-branch-03 (estimated wires, the board's edges of section Board edges), with the 5% derates of the path in
which each figure limits the margin.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow
     - Fast
   * - ``sg13g2_IOPadIn`` on ``core_clk``, rising (data), falling (``mem_clk`` for setup, for hold)
     - 0.36 to 0.40, 0.93, 1.59 ns
     - 0.13 to 0.15, 0.44, 1.07 ns
   * - branch from the pad's output to the pad flops, to the inverter
     - 1.86 to 2.15 ns, 2.14 to 2.32 ns
     - 0.99 to 1.24 ns, 1.12 to 1.30 ns
   * - pad flop clock to output
     - 0.36 to 0.39 ns
     - 0.15 to 0.17 ns
   * - ``sg13g2_IOPadOut16mA`` rising at 9 pF (setup), falling at 4 pF (hold)
     - 4.35, 2.97 ns
     - 1.89, 1.04 ns
   * - ``mem_clk`` inverter, and ``sg13g2_IOPadOut16mA`` at 13 pF (setup, hold)
     - 0.08, 4.55 and 5.04 ns
     - 0.03, 1.96 and 2.17 ns
   * - setup and hold margin of the addresses and controls
     - +0.56 (+1.55 without the one hold buffer that the flow's repair put on ``mem_addr[10]``), +0.57 ns
     - +1.01, +1.71 ns

Setup is comfortable at both corners. Hold is smallest at the slow corner, where the 13 pF clock pad (5.04 ns) stands
2.1 ns behind a 4 pF data pad (2.97 ns) and the falling input delay adds 1.2 ns of distortion. The data lines of
``mem_dq`` have about the margins of the addresses, and their enables set the figures of the port (section Data
enables).

Skew between the inverter and a pad flop, duty-cycle error of the board clock and trace mismatch on the board each move
margin from one side to the other, 0.1 ns for 0.1 ns. A slower ``core_clk`` edge at the pin raises the distortion, at
the slow corner by about 0.6 ns between 0.2 and 1.0 ns of edge, and takes it from hold.

The plan gave ``mem_clk`` a fixed delay of about 1 ns after the inverter (two ``delay_cell`` instances), which centred
the window when every memory line carried 10 pF. With the forwarded clock at 13 pF and the data lines at 4 pF for hold,
that delay left the addresses 0.61 ns short of hold at the slow corner on the layout of run make-signoff-03, so the
two delay cells were removed (run mem-branch-01).

Data enables
~~~~~~~~~~~~

Each ``mem_dq`` pad's enable (``c2p_en``) comes from its own flop beside the pad, launched on the same edge as the write
data, and passes one ``delay_cell`` before the pad. The enable has the data's window at the SRAM: the driver must be on
3.5 ns before the ``mem_clk`` edge of the first write (setup) and must stay on for 1.0 ns after the edge of the last
write (hold). It must also be off before read data can return, which the memory controller gives a whole turnaround
cycle.

The pad turns its driver on more slowly than it passes data, and turns it off in a time that does not depend on the
load. At 9.3 pF on the pad pin ``sg13g2_IOPadInOut16mA`` turns on in 4.51 ns at slow and 1.95 ns at fast, and at
4.2 pF it turns off in 1.98 and 0.78 ns (the timer's figures, as in the table of section External memory outputs). The
enable's window is therefore narrower than the data's, by about 1.1 ns at the slow corner. Against the 13 pF clock,
whose edge now comes later, the turn-off is the side at risk, and the delay cell (0.71 to 0.80 ns at slow, 0.30 to
0.35 ns at fast) moves it towards the middle. The branch then moves the ``mem_clk`` inverter two buffers later than the
pad flops, about 0.2 ns at slow and 0.1 ns at fast, because with its leaf balanced the enables kept +0.10 ns of setup
and +0.54 ns of hold at slow (run mem-branch-01). At the clock tree stage of run mem-branch-03 every enable keeps at
least +0.40 ns of setup and +0.37 ns of hold at slow, and +0.96 and +1.71 ns at fast, before any ECO.

Sign-off holds every enable to the output budget of ``mem_dq`` (``set_output_delay`` 3.5 ns and -1.0 ns against
``mem_clk``), so the margin on each side is read from its timing. Because the route to each pad differs, the ECO still
reads each enable's setup and hold slack at the slow corner and, where one side is short, puts a delay cell or a buffer
in front of the pad that moves the enable by half the difference of the two, so that it sits in the middle of its window
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``, flow/demmin_chip/eco.tcl).

Board edges
~~~~~~~~~~~

Every input of the chip is a pad, so the constraints give each input the edge that the board's driver delivers at the
pin (``set_input_transition``) rather than a core-library driving cell. A cell such as ``sg13g2_buf_4`` charging the
10 pF trace would put about 10 ns of slew in front of data whose window is already given at the pin. The drivers are
the SRAM's outputs on ``mem_dq``, the framer's on the frame bus and ``frame_clk``, the ring master and the tester.

We take the kit's own 16 mA output pad as the model of such a driver. Into 10 pF it gives a rising edge of 1.73 ns at
fast, 2.45 ns at typical and 3.75 ns at slow (``sg13g2_IOPadOut16mA``, interpolated between its 9 and 12 pF columns).
The bidirectional pads accept 2.5 ns at most on their pad pin (``max_transition``), and board drivers run at a
nominal 3.3 V, not at the slow corner of our I/O supply. We therefore set the edge at 2.0 ns at most, about our pad's
typical figure with margin to the pads' limit, and at 0.5 ns at least for a strong driver on a short trace. Both edges
take the same figures. The board must keep every data input edge within 0.5 to 2.0 ns (10 to 90%) at the pin, which
the integration notes repeat.

The four clock pads (``core_clk``, ``frame_clk``, ``mem_fb_clk``, ``ring_clk``) get 0.2 to 1.0 ns, the edge of a clock
buffer or oscillator on a point-to-point trace. The input pad's falling delay grows with the edge (about 0.8 ns at a 0.12 ns
edge, 1.2 ns at 1 ns and 2.2 ns at 2 ns into the 93 fF that the pad drives, slow corner), and ``mem_clk`` follows the falling edge of ``core_clk``. With
2.0 ns on ``core_clk`` the ``mem_clk`` edge came about 1 ns later and the dq enables missed their 1.0 ns hold at the SRAM
by up to 0.99 ns at slow (sign-off of the routed top of run chip-signoff-03, before its ECO). At 1.0 ns the table in
External memory outputs loses 0.39 ns of hold, as derived there. ``mem_fb_clk`` is the board's return of ``mem_clk``,
whose own pad edge into its 13 pF is slower than 1.0 ns at every corner, so the return branch needs a buffer on the
board.

Read capture
~~~~~~~~~~~~

Read data are valid from 1.5 to 5.5 ns after the ``mem_fb_clk`` edge at the pins and are captured by the next edge.
The data pad (``IOPadInOut16mA``) gives 0.13 ns rising and up to 1.12 ns falling at slow for an edge of 1 ns, and
about 0.3 ns more for the 2.0 ns board edge. Setup
needs 5.5 + 1.05 x (1.12 + 0.1) + 0.21 + 0.30 = 7.3 ns against a 10 ns period, which leaves about 2.8 ns even with no
tree at all. Hold compares the earliest data, 1.5 + 0.95 x (0.13 + 0.05) = 1.67 ns, with the latest capture clock,
1.05 x L. With L = 1.2 ns the hold margin is 0.42 ns at slow and about 0.9 ns at fast, and the limit without delay
cells is L = 1.6 ns. This is the reason for the 1.2 ns cap on the ``mem_fb_clk`` tree.

Frame bus
~~~~~~~~~

Outputs must be valid at most 12 ns after the ``frame_clk`` edge at the pin, into 10 pF. The path is the tree (3.5 ns
at most), the flop (0.36 ns), the scan output multiplexer (0.28 ns), about 0.3 ns of route and the pad.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Output pad
     - Pad at 10 pF
     - Clock to output
     - Against 12 ns
   * - ``IOPadOut16mA``
     - 4.36 ns
     - 9.2 ns
     - 2.8 ns to spare
   * - ``IOPadOut4mA``
     - 8.63 ns
     - 13.7 ns
     - misses by 1.7 ns

The 16 mA pad keeps 2.2 ns even after the 0.6 ns setup uncertainty, which is why every output uses 16 mA pads. The
earliest output, at fast with no tree at all, changes about 1.8 ns after the edge, which keeps the 0 ns minimum.

Inputs are valid from 2.0 to 11.0 ns after the edge. For hold, the data must still be stable when the capture flop's
clock arrives, up to 3.5 ns after the pin edge. With D the delay added in the input path,
2.0 + 0.95 x (0.13 + 0.05 + D) must reach 1.05 x 3.5 + 0.05 - 0.06, so D must be at least 1.57 ns. Three
``delay_cell`` instances (``sg13g2_dlygate4sd3_1``) give 1.78 ns at slow, leaving 0.20 ns, and 0.79 ns at fast, where
the tree is about 1.8 ns and the margin is about 0.9 ns. Unusually, the slow corner binds here, because the board's
2 ns hold is fixed while our insertion grows. Setup is not at risk, since
11.0 + 1.05 x (0.69 + 1.85 + 0.1) is 13.8 ns against a 20 ns period. The delay cells sit right after the pads so that
the scan inputs on ``fin_data`` get them too.

Ring
~~~~

The ring's input and output delays are 40 ns against ``ring_clk`` (``set_input_delay -max 40`` and
``set_output_delay -max 40``), which leaves more than 50 ns of setup slack at 10 MHz. The board gives no hold time
on ``ring_in`` and ``ring_load`` (0 ns), against a ``ring_clk`` tree of about 0.7 ns (pad, test multiplexer and one
buffer). These inputs need about 0.6 ns of delay, which is two ``delay_cell`` instances or the flow's hold repair.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop must stay within 3% per rail, which is 36 mV on the 1.2 V core supply. The engine's drop adds to the
top's drop at the engine's supply pins, so we share the budget as 2% (24 mV) for the top and 1% (12 mV) for the engine.
The engine is compact and fed through TopMetal1 straps over its whole area, while the top carries current from the pads
across about 1 mm to the centre. The sign-off IR analysis of each level uses the activity of its own testbench's
workload: the chip's throughput run for the top, and for the engine a run of its unit testbench that compresses
180-byte frames back to back at the full rate, with a context change on every frame.

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part (W = 128, estimate from the DEMMIN-LZS architecture, section Size)
     - Logic cells
   * - window and comparators
     - 3,600
   * - hash search, selection, encoder, packer, control
     - 3,900
   * - ``lzs_engine``
     - 7,500
   * - frame input, parser, output, ring
     - 2,500
   * - context manager and directory pipeline
     - 1,800
   * - memory controller, loader, drainer
     - 2,700
   * - crossbar and slot banks
     - 2,400
   * - clocks, resets, scan, pads
     - 1,100
   * - ``demmin_chip`` own
     - 10,500

The count is the logic cells of the synthesized netlists, buffers and ties aside, summed over both levels. The
specification's figure is about 30,000 cells, which we split like our estimate into ceilings of 12,000 for the engine
and 18,000 for the top. Our estimate of 18,000 falls short, and each window byte costs about 28 cells, so the first
synthesis sets ``WINDOW_BYTES`` within 64 to 192 to come nearest to 30,000. At W = 192 the estimate is about 19,800
cells. If the count is still short at 192, the planned size is corrected at RTL freeze and no logic is added to reach
it.

The SRAMs take 1.28 mm2: five 512x32 macros of 685.49 x 219.77 um, three 512x16 of 402.61 x 219.77 um and one 1024x32
of 685.49 x 385.37 um. With about 0.55 mm2 of cells (estimate) at the starting utilization of 52%, the core needs
3.52 mm2, a square of about 1,880 um.

Die size
~~~~~~~~

Each side's pad row starts 140 um in from the die edge (70 um of bond pad and a 70 um seal ring offset) and is closed by
180 um corner cells. Twenty-five pads of 80 um and, on the north and east sides, 2 um beside each of the five joints
where a supply pad meets another pad, need a side of 2 x 140 + 2 x 180 + 25 x 80 + 10 = 2,650 um, so the die is
pad-limited. A pad is 320 um deep with its bond pad and seal ring, and the core ring (two 15 um lines 5 um apart and
2 um off the core) with 5 um to the pads takes 42.32 um more on each side.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of the commit that adds this section. Later RTL changes need a reason from a report, a review or
a failing test. The outline was computed at the freeze by ``make outline`` (``scripts/outline/outline.tcl``) from the
synthesized netlists of both levels:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Value
   * - top standard cells, as synthesized
     - 211,408 um2
   * - engine standard cells, as synthesized
     - 326,946 um2
   * - nine SRAMs
     - 1,282,863 um2
   * - core side at 52% utilization, rounded up to the 30.24 um grid
     - 1,874.88 um
   * - core side in the pad-limited die of 2,650 um, rounded up to the grid
     - 1,935.36 um
   * - core (the larger)
     - 1,935.36 um square
   * - die (core plus 2 x 362.32 um)
     - 2,660 um square

The core counts the standard cells of both levels and the SRAMs, as the 52% figure was meant in the plan. Counted
with the engine as a whole block, the engine's own free space would be counted twice, and the 52% side would be
2,062 um. The pad ring binds, so the outline stays at the first floorplan's 2,660 um die and 1,935.36 um core. The
30.24 um grid is the least common multiple of the site width (0.48 um) and the row height (3.78 um).

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``scan_pins``: the scan input passes an AND gate with ``test_mode`` into the engine, and the engine's scan
       output feeds the top's segment
     - sign-off of run chip-signoff-02: with the top's segments ahead of the engine, the paths from ``fin_data`` into
       each segment's first scan input (-5.95 ns) stood under the functional crossing bound, and the flow's rewiring of
       the engine's scan inputs kept equivalence from comparing the engine's inputs
   * - ``clock_reset``: the two ``delay_cell`` instances after the ``mem_clk`` inverter are removed, and the inverter
       drives the pad
     - run mem-branch-01: with the memory bus loads of section Board loads (13 pF on ``mem_clk``, 4 pF on a data line
       for hold), the addresses of run make-signoff-03's layout missed hold at the SRAM by up to 0.61 ns at the slow
       corner (``mem_addr[15]``), while setup kept +2.76 ns or more

ECO 1: the EXPANDED_FRAMES register (release 1.1)
-------------------------------------------------

Release 1.0 is the layout of run make-signoff-04, and its RTL and flow scripts are frozen. Release 1.1 is release 1.0
with ECO 1, which adds one ring register. The router's software uses it to find the DLCIs whose traffic does not
compress, so that it can disable them.

What it counts
~~~~~~~~~~~~~~

``EXPANDED_FRAMES`` (``READ_REG`` 0x00A) counts the compressed frames whose output frame is longer than the frame would
be as a copy. A compressed output frame is 6 header bytes and the LZS bytes, and its copy would be the 2 address bytes
and the payload, so a frame counts when LZS bytes + 6 > payload bytes + 2, that is when LZS bytes + 4 > payload bytes.
The LZS bytes are those that ``OUT_BYTES`` adds and the payload bytes those that ``IN_BYTES`` adds, and the count moves
on the same commit event (``ev_comp_frame``), so the three registers always describe the same frames. For example, a
102-byte input frame (100 payload bytes) whose LZS stream is 97 bytes leaves as 103 bytes and counts; with a 96-byte
stream it leaves as 102 bytes, exactly its copy's length, and does not count. A copied frame raises only
``PASS_FRAMES``. A frame that a core-side reset interrupts is committed once, when it is compressed again, and counted
then. The register is 16 bits wide, wraps, and is cleared only by ``rst_n``, like the other counters.

The RTL change
~~~~~~~~~~~~~~

The change is the patch eco/eco1/rtl.patch. A new module, ``expanded_counter`` (rtl/core/expanded_counter.v in the
patched copy), holds the comparison, a clock gate and the 16-bit count, and ``ring_if`` instantiates it and returns it
at address 0x00A. The count's clock gate opens on the commit event of a frame that expands, and while the reset is
asserted, as the other counters' gates do. The testbench and reference model changes are eco/eco1/bench.patch and
eco/eco1/model.patch. The build applies all three to a copy of rtl/, tb/ and model/, with ECO 2's after them (section
Release 1.2), and the frozen files stay as released.

The layout change
~~~~~~~~~~~~~~~~~

Release 1.1 was laid out by a stage of its own (eco/eco1/layout.tcl) on release 1.0's final database. Release 1.2 lays
the top out again (section Release 1.2), so that stage, its make fragments (eco/eco1/eco1.mk and eco1_checks.mk) and its
sign-off configuration are no longer part of the build, and they run as they stand at commit fd0ac4f. The stage
re-places no existing cell and
leaves the clock tree as built. The patched RTL is synthesized with the top's settings (``make eco1-synth``), and the
stage takes the counter's cells from that netlist, under their synthesized names, so that equivalence compares the
registers by name. It then does the following, in this order.

1. The filler cells are removed, and every existing cell is locked.
2. The counter's gates, its clock gate and its 16 flops are added. The flops are the scan flop that the rest of the top
   uses (``sg13g2_sdfrbpq_1``), so the count can be shifted. The counter's inputs are the context manager's event
   flops, and a release net that its loads would take over the fanout limit of 8 gets a buffer for them. Only
   ``ev_out_bytes[2]`` needs one: it has 4 loads, and the synthesized comparison adds 5.
3. The read path is an AND-OR gate in front of each of the 16 ``read_data`` flops of ``ring_if``. The old path returns 0
   for address 0x00A, so OR-ing in the count where ``ring_if`` decodes a ``READ_REG`` of 0x00A gives the new function
   without changing any existing cell. The select is decoded from the ``opcode`` and ``address`` registers and the
   state flops of the decode step and the DLCI step (``state[3]`` and ``state[2]`` in the one-hot code that
   synthesis gives the state machine). The two are never set together, but equivalence compares next states in
   every code of the state flops, and in the patched RTL's netlist the DLCI step takes precedence when both are set,
   so the select needs ``state[2]`` at 0 as well (run eco1-02). Two of the address flops (bits 4 and 8, which must
   be 0) already drive 8 loads, so their terms are taken, with the opposite value, from inverters that they already
   drive. Three NOR gates take the ten terms that must be 0, two AND gates the first eight terms that must be 1, and
   the last AND gate is built twice, so that each drives 8 of the 16 AND-OR gates.
4. The clock gate's clock pin joins the existing core_clk leaf net that feeds the byte counters' gate, which has 4 of
   its 8 loads. Its gated clock drives two new leaf buffers with 8 flops each, since the kit's fanout limit is 8.
5. The 17 new reset pins (16 flops and the gate's enable) get three buffers, and so do the 17 new scan enable pins (16
   flops and the gate's test enable). Each group of three hangs on the nearest net of its tree, counted up from the
   first ``IN_BYTES`` flop's own pin, that has room for three more loads under the fanout limit of 8.
6. The 16 flops are stitched into the scan chain in front of the first ``IN_BYTES`` flop, in order of their bit.
   That chain grows from 313 to 329 flops in the top's segment, 795 or 796 in all, against 778 to 780 for the others:
   2.3% apart, inside the 10% allowed.
7. The new cells start at the middle of the byte counters' flops and are legalized into free sites with every other
   cell locked.
8. Routing is by the method of the top's timing ECO stage (flow/demmin_chip/eco.tcl, run eco-01): the wires of every
   net whose pins changed are removed, global routing runs in full with the route stage's layers and adjustments, and detailed
   routing keeps the wires of every other net. An incremental global route on a database read from disk leaves new
   nets without guides (run eco-01), so it is not used. Antennas are checked and repaired, the filler cells go back,
   and the database is written for the finishing stage.

The finishing stage, the GDS, the seal ring and the fill then run as for release 1.0 (``make eco1-finish``,
``eco1-sealed-gds``).

Frozen figures and their bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 is signed off with its own configuration, signoff/demmin_chip_eco1.toml (``name = "demmin_chip-eco1"``), which
includes the top's locked limits. Its ``[frozen]`` table starts from release 1.0's final database and keeps the ports,
pin shapes, pin order, outline and placement, so that no existing cell is moved or removed. Its goals bound the change
to what it needs:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Figure
     - Bound
     - Derivation
   * - cells added
     - 154 at most
     - the counter as synthesized from the patched RTL (16 flops and 105 gates), its clock gate (1), one buffer on
       ``ev_out_bytes[2]``, the read path (16 AND-OR gates and 7 select gates), two leaf buffers for 16 flops under the
       fanout limit of 8, no buffer where the gate joins the tree (its leaf net has room), and three drivers each for
       the 17 reset and 17 scan enable pins
   * - cells moved, removed, resized
     - 0
     - every existing cell is locked, and the filler cells, which are taken out and put back, are not counted (run
       eco1-02 read 0 for each)
   * - nets rerouted
     - 520 at most
     - 430 in the trial run eco1-02, the changed nets and the nets beside them whose wires the detailed router moved,
       with 20% for the router's choice of neighbours

Run eco1-03, which is release 1.1, added 154 cells, moved, removed and resized none, and rerouted 425 nets. The
counter's flops reach their clock 2.03 to 2.04 ns after the pad at the slow corner, inside the 3.5 ns limit, and the
chains are 778 to 780 flops long but chain 1, which is 795.

Release 1.2: two mends of release 1.1
-------------------------------------

Release 1.2 mends two faults of release 1.1 that show at the pins. The RTL change is eco/eco2/rtl.patch, applied after
ECO 1's patches, and the testbench change eco/eco2/bench.patch. ``make release12-source`` applies the patches of
ECO 1 and then those of ECO 2 to a copy of rtl/, tb/ and model/ under build/release12/src.

A frame lost to RESET_FRAME
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A byte taken from ``fin`` reaches the input buffer's committed pointer two ``frame_clk`` edges later: ``frame_rx``
registers the byte, then sets its commit flop, and ``in_buffer`` moves the committed pointer on the next edge. The byte
register and the commit flop are on the frame-side soft reset, the committed pointer on the hard reset. The sequencer
in ``clock_reset`` holds ``fin_ready`` at 0 through ``frame_hold`` into ``frame_rx`` and asserts the reset at the edge
that the table in section Resets gives, so that a frame whose last byte was taken is committed before the reset.

The other soft resets cannot lose an accepted frame. ``frame_tx`` commits an output frame in the edge at which its last
byte is taken, straight into the hard-reset pointer of ``out_buffer`` and the event toggle of ``ring_if``. On the core
side the context manager writes the frame's history position into the slot tag (hard reset) at the commit edge and
pulses ``frame_commit`` (soft reset), which both buffers take one edge later. A core-side reset that asserts in between
leaves the frame uncommitted in both buffers, so it is compressed again from its start; the tag's newer position does
no harm, because the same reset gives every resident DLCI a resynchronization and the frame starts from an empty
history.

READ_DLCI during a frame
~~~~~~~~~~~~~~~~~~~~~~~~

Section Context slots gives what a compressed frame's activation and its commit write to the slot tag, and what a
``READ_DLCI`` between the two returns.

Layout
~~~~~~

The change reaches the frame-side reset sequencer, ``fin_ready`` and the tag logic of all three slots, so the top is
laid out again by its own flow and scripts, unchanged since release 1.0, on the patched copy (``make release12-build``).
The engine is release 1.0's. Release 1.2 is signed off with signoff/demmin_chip_release12.toml (``name =
"demmin_chip-release12"``), which includes the top's locked limits.

In run release12-01 the top has 11,395 logic cells, 97 more than release 1.1, and the flow closed it as it closed
release 1.0: setup +0.451 ns at the slow corner (a ``mem_dq`` enable at its pin), hold +0.041 ns at the fast corner,
clock insertion at most 2.78 ns, and eight chains of 780 to 782 flops.

Release 1.3: layout corrections
-------------------------------

Release 1.3 is release 1.2's RTL, the same patched copy, laid out again with four corrections to the top's layout.
The kit's decks found the faults in release 1.2's sealed GDS outside what sign-off judges: the extra rules, which
sign-off leaves out on a design of this size, and antenna ratios counted with the wire and gates inside the SRAMs. The
engine is release 1.0's. ``make release13-build`` lays the top out and seals it, and signoff/demmin_chip_release13.toml
(``name = "demmin_chip-release13"``) signs it off with the top's locked limits. The corrections are switched on by
release 1.3's make arguments alone, so releases 1.0 and 1.2 still build as they were released.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Fault in release 1.2
     - Cause
     - Correction
   * - TV2.a and TV2.b, TopVia2 width and space, at every VDD pad and at the bond pads of the supply pads
     - The second pdngen pass joins TopMetal1 and TopMetal2 wherever one net has both, and that includes the VDD pads'
       rails and the bond pads, which carry their own TopVia2 arrays at the same place. The two arrays overlap.
     - pdn.tcl removes every pdngen TopVia2 array over a VDD pad or a bond pad (``CHIP_CLEAR_PAD_VIAS``). The straps
       join those cells on TopMetal2. The VSS pads' rail has no TopVia2 of its own and keeps the arrays.
   * - Slt.c.TM2, TopMetal2 over 30 um wide without slits, at every VDD pad strap
     - A VDD pad strap is as wide as the pad's TopMetal2 pin, 65 um.
     - A strap wider than 30 um is drawn as fingers of 20 um at most, 5 um apart (``CHIP_PAD_STRAP_FINGER_UM``).
   * - M2Fil.b to M5Fil.b, fill to fill space, in the core
     - KLayout's ``fill_region_multi`` keeps its margin between passes along x and y but not across a corner. Two
       1.2 um squares of different passes met corner to corner 0.41 um apart.
     - seal_fill.py ``--corner-space`` drops the later of two fill shapes that come closer than the layer's fill
       space, measured corner to corner.
   * - Antenna ratio over 200 on seven nets into SRAM inputs (221 to 261 on Metal3 and Metal4)
     - An SRAM's LEF gives its inputs' gate area but only part of the wire inside, which takes up to 41% of the limit,
       so the flow's repair passed these nets. The tie cells of the BIST inputs stood up to 300 um from their pins.
     - A diode beside each SRAM input, one row outside the halo of its edge, and each SRAM tie cell moved there too
       (``CHIP_SRAM_DIODES``), before global routing.

Two checks of our own cover what showed the faults (the README, section Using it). The antenna check runs a
stricter copy of the kit's antenna deck on the sealed GDS, which counts a diode or driver only from the layer that
joins it. The DRC check runs the kit's main and extra rules on overlapping windows that cover the whole die, eight at
a time.

In run release13-02 the top keeps release 1.2's 11,395 logic cells and gains 2,428 diodes at the SRAM inputs, beside
the engine's 512 and the 68 of the flow's own repair. The flow closed it with setup +0.410 ns at the slow corner (a ``mem_dq`` enable at its
pin), hold +0.031 ns at the fast corner, clock insertion at most 2.75 ns, and eight chains of 780 to 782 flops.
