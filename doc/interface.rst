DEMMIN-LZS interface
====================

This document gives everything that can be seen at the pins of ``demmin_chip``: the pads, the frame buses, the external
context memory, the register ring, the frame formats, the resets and the test modes. It is written so that a testbench
can be built from it alone. Sizes and timing are derived in the specification (section Budgets); this document only
states them.

Pins
----

The chip has 91 pads: 75 signal pads and one core pair (VDD, VSS) and one I/O pair (IOVDD, IOVSS) on each side.
All outputs use 16 mA pads. Every input is sampled on the rising edge of its reference clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 100 MHz. In shift mode it is the scan clock (25 MHz) for every flop.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low, at least 1 us long with every clock running.
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation. 1 selects the scan clocking and the scan pins.
   * - ``scan_en``
     - in
     - core_clk
     - Scan shift enable, 0 in normal operation.
   * - ``frame_clk``
     - in
     - 
     - Frame bus clock, 50 MHz, shared with the framer.
   * - ``fin_data[7:0]``
     - in
     - frame_clk
     - Input frame byte. In test mode ``fin_data[i]`` is the input of scan chain i.
   * - ``fin_valid``
     - in
     - frame_clk
     - ``fin_data`` holds a byte.
   * - ``fin_sof``, ``fin_eof``
     - in
     - frame_clk
     - First and last byte of a frame, qualified by ``fin_valid``.
   * - ``fin_ready``
     - out
     - frame_clk
     - The chip takes the byte at this edge if ``fin_valid`` is also 1.
   * - ``fout_data[7:0]``
     - out
     - frame_clk
     - Output frame byte. In test mode ``fout_data[i]`` is the output of scan chain i.
   * - ``fout_valid``
     - out
     - frame_clk
     - ``fout_data`` holds a byte.
   * - ``fout_sof``, ``fout_eof``
     - out
     - frame_clk
     - First and last byte of an output frame.
   * - ``fout_ready``
     - in
     - frame_clk
     - The framer takes the byte at this edge if ``fout_valid`` is also 1.
   * - ``mem_clk``
     - out
     - 
     - Forwarded core clock for the external SRAM: ``core_clk`` inverted on the memory clock branch, driving its pad
       directly with no fixed delay.
   * - ``mem_fb_clk``
     - in
     - 
     - ``mem_clk`` returned from the SRAM's clock pin over the board; its phase is not known.
   * - ``mem_addr[20:0]``
     - out
     - mem_clk
     - SRAM word address.
   * - ``mem_dq[15:0]``
     - inout
     - mem_clk / mem_fb_clk
     - SRAM data. Driven by the chip for writes only.
   * - ``mem_ce_n``
     - out
     - mem_clk
     - SRAM chip enable, active low.
   * - ``mem_we_n``
     - out
     - mem_clk
     - SRAM write enable, active low.
   * - ``mem_oe_n``
     - out
     - mem_clk
     - SRAM output enable, active low.
   * - ``ring_clk``
     - in
     - 
     - Register ring clock, 10 MHz at most.
   * - ``ring_in``
     - in
     - ring_clk
     - Serial data from the previous device of the ring.
   * - ``ring_load``
     - in
     - ring_clk
     - Load strobe, common to every device of the ring.
   * - ``ring_out``
     - out
     - ring_clk
     - Serial data to the next device of the ring.

The four clock pins are asynchronous to each other.

Board timing
------------

Times are at the pins, against the rising edge of the reference clock pin, at the slow and fast corners. Loads are 10 pF
on the frame bus and the ring, 13 pF on ``mem_clk``, and 9 pF on every other memory line, with 4 pF for hold.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Input valid (min / max)
     - Output
   * - ``fin_*``, ``fout_ready``
     - ``frame_clk``
     - 2.0 / 11.0 ns
     - 
   * - ``fout_*``, ``fin_ready``
     - ``frame_clk``
     - 
     - clock to output 12 ns at most, 0 ns at least
   * - ``mem_addr``, ``mem_dq`` (write), ``mem_ce_n``, ``mem_we_n``, ``mem_oe_n``
     - ``mem_clk``
     - 
     - setup 3.5 ns and hold 1.0 ns at the pin
   * - ``mem_dq`` (read)
     - ``mem_fb_clk``
     - 1.5 / 5.5 ns
     - 
   * - ``ring_in``, ``ring_load``
     - ``ring_clk``
     - 0.0 / 40.0 ns
     - 
   * - ``ring_out``
     - ``ring_clk``
     - 
     - output delay 40 ns (valid 60 ns after the edge at most)
   * - scan on ``fin_data``, ``fout_data``
     - ``core_clk`` (shift mode)
     - 2.0 / 10.0 ns
     - output delay 10 ns (valid 30 ns after the edge at most)

Frame input
-----------

A byte is transferred on a rising edge of ``frame_clk`` where ``fin_valid`` and ``fin_ready`` are both 1. ``fin_sof`` marks
the first byte of a frame and ``fin_eof`` its last; both may be set on one byte. ``fin_ready`` can change at any edge.
Bytes outside a frame (after an ``fin_eof`` and before the next ``fin_sof``) are taken and ignored.

An input frame is the two-byte Q.922 address followed by the payload. The DLCI is ``{byte0[7:2], byte1[7:4]}``; the
other address bits are carried through unchanged and not checked.

.. list-table::
   :header-rows: 1

   * - Frame
     - Length in bytes
     - Outcome
   * - normal
     - 3 to 1,600
     - compressed, or copied if its DLCI is disabled
   * - runt
     - 1 or 2
     - dropped and counted in ``RUNT_DROPS``
   * - oversize
     - over 1,600
     - dropped at its 1,601st byte and counted in ``OVERSIZE_DROPS``; the rest up to ``fin_eof`` is taken and ignored,
       and an oversize frame that a new ``fin_sof`` cuts is counted only as oversize
   * - aborted
     - a ``fin_sof`` before the ``fin_eof``
     - the unfinished frame is dropped and counted as a runt, and the new frame starts

``fin_ready`` is 0 during a frame-side reset, from three edges before the frame-side logic is reset until one edge
after it is released (section Resets), and from ``rst_n`` until the chip is ready (register ``STATUS``).
Otherwise it is 1 while more than four bytes of the input buffer are free, and it can be 0 with four or fewer free. The
input buffer holds 2,048 bytes and 16 frames, so one maximum frame always fits once the frames before it have been
compressed. A frame is compressed only after its last byte has been taken.

Frame output
------------

A byte is transferred on a rising edge of ``frame_clk`` where ``fout_valid`` and ``fout_ready`` are both 1. Output
frames leave in the order in which their input frames were completed. Within a frame ``fout_valid`` can drop for any
number of cycles. The chip never falls back to an uncompressed frame, so the framer must accept frames of up to 1,806
bytes.

An enabled DLCI's output frame is:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0, 1
     - the input frame's address bytes, unchanged
   * - 2
     - control, ``0x03``
   * - 3
     - NLPID, ``0xB0``
   * - 4
     - DCP header: bit 7 is 0 (data frame), bit 6 is the reset-acknowledge flag R, bits 5 to 0 are 0
   * - 5
     - sequence number
   * - 6 onwards
     - the LZS stream of the payload, closed by the end marker and padded with zeros to a byte

A disabled DLCI's frame is sent exactly as it came in.

The sequence number counts the compressed frames of each DLCI modulo 256. The frame that carries R = 1 has sequence
number 0, and each later frame of that DLCI carries one more.

LZS stream
~~~~~~~~~~

The stream is the Stac LZS format of ANSI X3.241, written most significant bit first into each byte. The compressor
starts each frame with the DLCI's history as the previous frames of that DLCI left it, back to the last frame that
carried R = 1, and at most 2,048 bytes back.

.. list-table::
   :header-rows: 1

   * - Token
     - Bits
   * - literal byte b
     - ``0`` and the 8 bits of b
   * - match, offset 1 to 127
     - ``1 1`` and the offset in 7 bits, then the length code
   * - match, offset 1 to 2,047
     - ``1 0`` and the offset in 11 bits, then the length code
   * - end marker
     - ``1 1 0000000``

A match copies length bytes starting offset bytes back, one byte at a time, so a match can overlap itself. Length
codes are ``00``, ``01``, ``10`` for 2, 3, 4; ``1100``, ``1101``, ``1110`` for 5, 6, 7; and for 8 or more, ``1111``
followed by one ``1111`` for each full 15 of (length - 8) and a last nibble holding the remainder. The decoder's history
is the same 2,048 bytes, so a frame decodes correctly if and only if every match lies within the bytes that both sides
hold. The tokens that the chip chooses are given in section Token choice.

Token choice
------------

The engine chooses its tokens with two searches that run side by side over the payload: a window matcher over the W
newest bytes, W being the ``WINDOW`` register, and a hash search of the whole history through a head table of 512
entries. The payload passes the engine at one byte per ``core_clk`` cycle, so the rules below count cycles in bytes.
A frame's stream is then fully determined by its payload, its DLCI's history, the number of bytes since the DLCI's
last reset, and the head table at the frame's start.

The bytes since a DLCI's last reset are numbered from 0 over all its frames. Byte n lies at position n mod 2,048, the
fill is the number of history bytes that a byte can reach back to (at most 2,048), and the distance from one byte back
to another is the difference of their positions modulo 2,048.

Hash search
~~~~~~~~~~~

The hash of the three bytes a, b and c that start at a byte is 9 bits wide:

.. code-block:: text

   hash = (a << 1) ^ ((b & 0x0F) << 5) ^ (b >> 3) ^ c

Every payload byte but the frame's last two reads the head table entry of its hash and then writes its own position
into that entry, with the valid bit set. Bits 14 to 11 of an entry are ignored, since the engine reads only bit 15 and
bits 10 to 0. The entry that a byte reads gives its candidate if it is valid and its
distance is at least W and no more than the fill. The entry was written by the latest earlier byte with the same hash,
which may lie in an earlier frame, or more than 2,048 bytes back, where the candidate names a newer byte. An entry
that one of the four bytes before wrote is not read at all, which gives the same result, since its distance is below
W.

A candidate needs the history word that holds its position (four bytes from a position that is a multiple of 4), and
the next word too when its position is not a multiple of 4. The history has one read port, which makes one read a
cycle. The candidate of byte p has the five cycles in which the hash run compares bytes p - 8 to p - 4. In each cycle
the port serves, in this order:

1. the hash run's continuation read, which the run makes in the cycle in which it starts at a source position that
   is a multiple of 4, and in each cycle in which the run goes on and its source moves on to such a position;
2. the oldest candidate still short of a word, the word that holds its position first. In its fifth cycle a
   candidate that still needs both words is passed over.

A candidate without all its words after its fifth cycle is dropped. A read is not made in a cycle in which the engine
writes the word it addresses: a continuation read lost this way ends the run at its next word, and a candidate read
waits for the next cycle.

While a hash run is active, each byte is compared with its source, the byte that lies the run's distance back, and the
run goes on while they are equal. At a byte where the run does not go on, or none is active, the byte's candidate
starts a new run at that byte if it was not dropped and its byte equals this byte. Only that one byte is compared
when the run starts.

Window matcher and tokens
~~~~~~~~~~~~~~~~~~~~~~~~~

The window matcher keeps a set S of offsets from 1 to W, which is empty at the frame's start. At each byte, let E be
the offsets no larger than the fill whose byte, that many bytes back, equals this byte. If some offset of S is in E, S
keeps only those offsets and the window match goes on. Otherwise S starts again as E.

A token starts at the first byte that the token before it does not cover. It takes the window as a source if S is not
empty after that byte, and the hash run if a run goes on at that byte or starts there. The token then covers each
following byte at which a source that it took goes on, and gives up each source that does not go on. It ends at the
first byte at which none of its sources goes on, or at the frame's end.

.. list-table::
   :header-rows: 1

   * - Token
     - Chosen as
   * - literal
     - a token that covers one byte
   * - match length
     - the bytes that a token of two bytes or more covers; no match is shorter than 2 or runs past the frame's end
   * - match offset
     - the lowest offset in S after the token's last byte if the window lasted to the end, else the hash run's distance
   * - offset code
     - the 7-bit form for offsets up to 127, else the 11-bit form

The longer of the two searches therefore wins, the window on a tie, and among window offsets of the same length the
lowest. A token that starts inside a window match takes S as it stands, which holds only the offsets that have matched
since S last started again.

Head table after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The head table is emptied when a context with a reset pending is loaded into a slot. A frame with R = 1 whose context
stayed in its slot (the DLCI's previous frame still active or draining), or was already loading when the request
arrived, starts with the table that the DLCI's earlier frames left. After a core-side reset, a DLCI that was held in
a slot may start with entries of the interrupted compression, load or clear, which cannot be known at the pins. Such entries
can only give candidates within the new history, so the frame still decodes, but its tokens depend on the slot's
timing. Outside these cases every compressed frame can be predicted bit for bit.

Context memory
--------------

The external memory is a 2M x 16 synchronous flow-through SRAM. On a rising edge of ``mem_clk`` at its clock pin with
``mem_ce_n`` = 0 it writes ``mem_dq`` to ``mem_addr`` if ``mem_we_n`` = 0, and reads ``mem_addr`` if ``mem_we_n`` = 1.
The read word is driven on ``mem_dq`` while ``mem_oe_n`` = 0, valid from 1.5 to 5.5 ns after the edge as seen at
``mem_fb_clk``, and held until 1.5 ns after the next edge. The chip drives ``mem_dq`` only in cycles in which it writes,
keeps ``mem_oe_n`` = 1 in those cycles, and leaves three idle cycles between its last read and its first driven
cycle, so that the read data of any board loop up to about 20 ns has left the bus.

The address is ``{dlci[9:0], offset[10:0]}``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Content
   * - 0 to 1,023
     - history: word o holds history byte 2o in bits 7 to 0 and byte 2o + 1 in bits 15 to 8
   * - 1,024 to 1,535
     - hash-head table: entry h holds ``{valid, 0000, position[10:0]}``; after a core-side reset that cuts a head table
       clear, the entries that the clear had not reached can hold any value until the DLCI's table is next cleared
   * - 1,536 and 1,537 of DLCI 0
     - read calibration words, written and read after every reset of the core side
   * - the rest
     - not used

``mem_ce_n`` is 1 while the core side is in reset. The memory's contents need no initial value: after ``rst_n`` every
DLCI starts with an empty history, and the chip reads a DLCI's words only after it has written them.

Register ring
-------------

The ring is a daisy chain of 32-bit shift registers. On each rising edge of ``ring_clk`` with ``ring_load`` = 0 the chip
shifts its register by one bit towards ``ring_out``, taking ``ring_in`` at the other end, most significant bit first:
the register becomes ``{reg[30:0], ring_in}`` and ``ring_out`` shows ``reg[31]``. On an edge with ``ring_load`` = 1 it
does not shift. Instead the register's word becomes the command, and the register is loaded with the response word.
The master therefore shifts 32 bits of command into the chip, pulses ``ring_load`` for one edge, and reads the
response as it shifts in the next command. After ``rst_n`` rises the ring ignores up to three ``ring_clk`` edges, so
the master starts shifting at the fourth.

Command word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 28
     - opcode
   * - 27, 26
     - 0
   * - 25 to 16
     - DLCI or register address
   * - 15 to 0
     - 0

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 0
     - ``NOP``
     - none; not counted as a command, so it never sets ``OVERRUN``
   * - 1
     - ``READ_REG``
     - read register at the address
   * - 2
     - ``ENABLE``
     - enable the DLCI and give it a reset pending, so its next frame starts an empty history with R = 1
   * - 3
     - ``DISABLE``
     - disable the DLCI; its frames are copied unchanged
   * - 4
     - ``RESET_REQ``
     - FRF.9 reset request from the peer: give the DLCI a reset pending
   * - 5
     - ``READ_DLCI``
     - read the DLCI's state
   * - 6
     - ``RESET_FRAME``
     - reset the frame side (``frame_clk`` logic)
   * - 7
     - ``RESET_CORE``
     - reset the core side (``core_clk`` and ``mem_fb_clk`` logic)
   * - 8 to 15
     - 
     - none, response data 0

Response word, loaded at each ``ring_load``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``READY``: reset and directory clear done, and neither side in reset
   * - 30
     - ``BUSY``: the last command is not finished
   * - 29
     - ``OVERRUN``: a command was loaded while ``BUSY`` was 1 and was dropped; cleared by reading ``STATUS``
   * - 28, 27
     - frame side in reset, core side in reset
   * - 26
     - 0
   * - 25 to 16
     - address of the last finished command
   * - 15 to 0
     - read data of the last finished command, 0 for commands that read nothing

A command takes at most 2 us once the chip is ready, so it is always finished by the next load at 10 MHz. A DLCI
command that arrives before the chip is ready waits for the directory clear (about 10.3 us after ``rst_n``) and shows
``BUSY`` until then.

``READ_DLCI`` data: bit 15 enable, bits 14 and 13 the reset state (bit 13 a pending reset request, bit 14 a pending
resynchronization after a core-side reset), bit 12 the stored wrapped flag, bits 11 to 8 zero, bits 7 to 0 the stored
sequence number, which the next compressed frame carries unless a reset is pending (then 0).

Registers for ``READ_REG``. The counters are 16 bits wide, wrap around, and are cleared only by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0x000
     - ``STATUS``
     - bit 15 ``READY``, bit 13 frame side in reset, bit 12 core side in reset, bit 11 ``OVERRUN`` (then cleared)
   * - 0x001
     - ``WINDOW``
     - the window depth in bytes
   * - 0x002
     - ``RX_FRAMES``
     - frames taken into the input buffer
   * - 0x003
     - ``TX_FRAMES``
     - frames sent to their last byte
   * - 0x004
     - ``RUNT_DROPS``
     - runt and aborted frames dropped
   * - 0x005
     - ``OVERSIZE_DROPS``
     - oversize frames dropped
   * - 0x006
     - ``PASS_FRAMES``
     - frames of disabled DLCIs copied
   * - 0x007
     - ``RESET_ACKS``
     - frames sent with R = 1
   * - 0x008
     - ``IN_BYTES``
     - payload bytes of compressed frames
   * - 0x009
     - ``OUT_BYTES``
     - LZS bytes of compressed frames, header excluded
   * - 0x00A
     - ``EXPANDED_FRAMES``
     - compressed frames whose output frame is longer than the frame would be as a copy, that is whose LZS bytes
       (as in ``OUT_BYTES``) plus 6 header bytes exceed their payload bytes (as in ``IN_BYTES``) plus 2 address bytes;
       release 1.1 and later, 0 in release 1.0

Addresses from 0x00B up read 0. ``IN_BYTES``, ``OUT_BYTES`` and ``EXPANDED_FRAMES`` move together, once for each
compressed frame, when the frame's output is complete in the output buffer. A frame that a core-side reset interrupts
is counted once, when it is compressed again. A copied frame moves none of them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Keeps
     - Length
   * - chip
     - ``rst_n`` pin
     - everything, then the directory is cleared: every DLCI disabled with an empty history, sequence number 0 and no
       reset pending
     - nothing
     - at least 1 us low, with every clock running
   * - frame side
     - ``RESET_FRAME``
     - ``frame_clk`` logic: the input frame being received and the output frame being sent
     - frames already in the buffers, and a frame whose last byte was taken at or before the reset's first edge
     - 16 ``frame_clk`` cycles from the third edge after the reset's first edge, timed by the chip
   * - core side
     - ``RESET_CORE``
     - ``core_clk`` and ``mem_fb_clk`` logic: the frame being compressed, the loads and drains in progress
     - the directory, the slot tags, the frames in the buffers, the counters and the ring
     - 16 ``core_clk`` cycles, then the read calibration, timed by the chip

Every reset asserts at once in all the logic it clears and is released through a synchronizer in each clock domain.
The two soft resets also assert synchronously to each domain's clock, so no SRAM or memory write is cut half way. The
frame-side reset begins at a ``frame_clk`` edge, its first edge, after which ``fin_ready`` is 0. The frame-side logic is
reset from the third edge after the first edge, for 16 cycles, and ``fin_ready`` can be 1 again one edge after the
release. Every byte taken at the first edge or before is received, so a frame whose last byte it was is kept and
counted in ``RX_FRAMES``. ``fout`` keeps sending until the logic is reset.

After a frame-side reset, the output frame that was cut off is sent again in full, starting with ``fout_sof``; the
framer must discard a frame that a new ``fout_sof`` interrupts. The input frame that was being received is lost and
not counted, and bytes are ignored until the next ``fin_sof``. After a core-side reset, the frame that was being compressed is compressed
again from its start, and every DLCI that was held in a context slot gets a reset pending, so its next frame carries
R = 1. While a side is in reset its ports take nothing: ``fin_ready`` and ``fout_valid`` are 0 during a frame-side reset,
and ``mem_ce_n`` is 1 during a core-side reset.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - ``func``
     - 0
     - 0
     - each domain on its own clock pin
   * - ``shift``
     - 1
     - 1
     - every flop on ``core_clk`` at 25 MHz; chain i runs from ``fin_data[i]`` to ``fout_data[i]``
   * - capture
     - 1
     - 0
     - as shift, with the functional flop inputs selected

In test mode every asynchronous reset comes straight from ``rst_n`` and the ring's soft resets have no effect, so a
shifted pattern never resets a flop. There are eight chains, balanced within 10% of each other in length.

Where requests meet
-------------------

The outcomes below hold wherever two requests reach one address or resource in the same cycle or in overlapping
windows. Inside the chip every two-port SRAM has one read port and one write port, and a read of the address that is
written in the same cycle is never used.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ring command and a frame on the same DLCI
     - A command that finished before the frame's first byte entered ``fin`` always applies to that frame; one loaded after the frame's first output byte
       left ``fout`` applies to a later frame; in between the order is free, and the frame shows which applied
       (copied or compressed, R flag, sequence number).
   * - A reset request and a context that is already loading
     - The reset state is sampled once, when the slot becomes active. A request that arrives during the load still
       empties the history for that frame and sets R = 1; a request that arrives after activation waits for the next
       frame.
   * - Two frames of one DLCI
     - The second is compressed against the first's bytes, with the next sequence number, however close together they
       arrive.
   * - A frame for the DLCI whose slot is draining
     - The drain stops and the slot becomes active again; the slot is drained in full later.
   * - ``READ_DLCI`` and a frame on the same DLCI
     - The read returns the state before or after that frame's activation; the order is free. A compressed frame's
       activation advances the sequence number and clears the reset state in one step, and the wrapped flag follows
       when the frame is complete.
   * - A core-side reset during a drain
     - The memory copy may be half written; the DLCI's reset pending makes its next frame start empty.
   * - A frame-side reset and a core-side reset together
     - Each side behaves as for its own reset; no frame that was completed in the input buffer is lost.
   * - A ``READ_REG`` of ``IN_BYTES``, ``OUT_BYTES`` or ``EXPANDED_FRAMES`` and a frame's completion
     - The read returns the count before or after that frame; the order is free. The three counters move on the same
       ``core_clk`` edge, but each read is a command of its own, so three reads can fall on either side of a frame.
