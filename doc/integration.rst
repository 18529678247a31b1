DEMMIN-LZS integration notes
============================

DEMMIN-LZS sits between a Frame Relay framer and the rest of an access router's line card. It takes frames from the
framer on one 8-bit bus, compresses the frames of enabled DLCIs with FRF.9 LZS, and returns them on a second 8-bit bus.
Its only other companions are a 2M x 16 synchronous SRAM for the per-DLCI histories and a serial register ring for
configuration. These notes cover what the board and the system software must provide. The pins, frame formats, ring
commands and register map are specified in ``doc/interface.rst``.

Pins and package
----------------

The die has 91 pads for a 100-lead QFP. The memory pads are on the north (address) and east (data, controls and both
memory clocks) sides, the frame input and ``frame_clk`` on the west, and the frame output, ring, ``core_clk``,
``rst_n``, ``test_mode`` and ``scan_en`` on the south. Each side has one core pair (VDD, VSS) and one I/O pair (IOVDD,
IOVSS). Every output is a 16 mA pad, timed at a load of 10 pF. Each further picofarad adds about 0.17 ns to an output at
the slow corner.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Supply
     - Nominal
     - Range covered by the timing corners
   * - VDD, VSS
     - 1.2 V
     - 1.08 to 1.32 V
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 to 3.6 V

All four pairs of each supply must be connected, because the core grid and its IR-drop budget assume that every side
feeds it. We assume no order between the two supplies. ``rst_n`` must stay low until both are in range and every
clock runs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 100 MHz
     - Duty cycle 45 to 55% and edges under 1 ns at the pin. Both errors move the memory clock edge (see below).
   * - ``frame_clk``
     - 50 MHz
     - The clock that the framer also uses for both frame buses.
   * - ``ring_clk``
     - 10 MHz at most
     - Shared by every device of the ring.
   * - ``mem_fb_clk``
     - 100 MHz
     - ``mem_clk`` returned from the SRAM's clock pin over the board.

The four clock pins are asynchronous to each other, except that ``mem_fb_clk`` is ``core_clk`` returned with an
unknown delay.

Board timing
------------

Times are at the chip's pins, against the rising edge of the reference clock, at loads of 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Pins
     - Reference
     - Inputs valid (min, max)
     - Outputs
   * - ``fin_*``, ``fout_ready``
     - ``frame_clk``
     - 2.0, 11.0 ns
     -
   * - ``fout_*``, ``fin_ready``
     - ``frame_clk``
     -
     - 0 to 12 ns after the edge
   * - ``mem_addr``, ``mem_dq`` (write), ``mem_ce_n``, ``mem_we_n``, ``mem_oe_n``
     - ``mem_clk``
     -
     - 3.5 ns setup, 1.0 ns hold
   * - ``mem_dq`` (read)
     - ``mem_fb_clk``
     - 1.5, 5.5 ns
     -
   * - ``ring_in``, ``ring_load``
     - ``ring_clk``
     - 0.0, 40.0 ns
     -
   * - ``ring_out``
     - ``ring_clk``
     -
     - 40 ns after the edge at most

The frame bus is system-synchronous, so the framer and the chip should receive ``frame_clk`` with the same delay. At the
slow corner the chip's outputs are valid about 9.2 ns after the edge, about 2.8 ns inside the 12 ns requirement.

Framer
------

The chip never falls back to sending a frame uncompressed, so the framer must accept output frames of up to
1,806 bytes, although input frames are limited to 1,600 bytes. The largest output actually possible is 1,805 bytes (a
1,600-byte frame of random data). Within a frame ``fout_valid`` can drop for any number of cycles. After a frame-side
reset the cut-off output frame is sent again from its first byte, so the framer must drop a frame that a new
``fout_sof`` interrupts. Frames of 1 or 2 bytes, frames over 1,600 bytes and frames cut short by a new ``fin_sof`` are
dropped and counted.

At the DS3 rate the chip keeps up with a DLCI change on every frame down to 180-byte frames. When shorter frames change
DLCI on most frames, the context swaps set the rate and ``fin_ready`` drops while the input buffer is full.

Context memory
--------------

The memory is a 2M x 16 synchronous flow-through SRAM. Its contents need no initial value, because the chip reads a
DLCI's words only after it has written them. The board must meet three rules:

1. Route ``mem_addr``, ``mem_dq``, ``mem_ce_n``, ``mem_we_n`` and ``mem_oe_n`` to the SRAM with the same delay as
   ``mem_clk``. With matched traces the chip keeps at least 1.4 ns of setup and 1.3 ns of hold margin at the SRAM,
   and every 0.1 ns of mismatch moves 0.1 ns from one to the other. Duty-cycle error and slow edges on ``core_clk``
   take from the same margins, up to about 0.9 ns together within the limits above.
2. Take ``mem_fb_clk`` from the SRAM's clock pin and route it back with the same delay as the ``mem_dq`` traces, so
   that the read data arrive 1.5 to 5.5 ns after the ``mem_fb_clk`` edge at the chip's pins. This window must include
   the chosen SRAM's own clock-to-output and output hold times.
3. Keep the loop from the ``mem_clk`` pin to the ``mem_fb_clk`` pin under about 20 ns.

The phase of the loop can be anything, because the chip measures the read latency after every reset of its core side
by writing and reading two marker words at offsets 1,536 and 1,537 of DLCI 0. The 20 ns limit comes from the bus
turnaround. The chip leaves three idle cycles between a read and a write, and a longer loop would let the last read
data still be on the bus when the chip starts to drive it. The calibration itself accepts read latencies of 2 to
25 core cycles, which is far more than any board needs.

Reset and bring-up
------------------

1. Apply both supplies and start ``core_clk``, ``frame_clk`` and ``ring_clk``, with ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least 1 us with every clock running.
3. Release ``rst_n``. The chip clears its DLCI directory (10.24 us) and calibrates the memory read path. Meanwhile
   ``fin_ready`` is 0 and the memory sees only the calibration accesses.
4. Read ``STATUS`` over the ring, or watch bit 31 of any response word, until ``READY`` is 1. This takes about 10.3 us.
5. Send ``ENABLE`` for every DLCI that is to be compressed. Each enabled DLCI's first frame starts an empty history and
   carries the reset-acknowledge flag with sequence number 0. Frames of DLCIs that are not enabled pass unchanged.
6. Start traffic.

A ``RESET_REQ`` from the peer is passed on with the ring command of that name, and the DLCI's next frame carries the
acknowledge. After a ``RESET_CORE`` command the chip calibrates again, and software should wait for ``READY`` before it
relies on the chip. Every DLCI that was held on the chip at that moment answers with a reset acknowledge on its next
frame. Commands sent before ``READY`` wait and show ``BUSY``.

Test modes
----------

On a system board ``test_mode`` and ``scan_en`` are tied to 0. A tester sets ``test_mode`` to 1 and clocks every flop
from ``core_clk`` at 25 MHz. With ``scan_en`` at 1 the eight scan chains shift from ``fin_data[i]`` to
``fout_data[i]``, with inputs valid from 2 to 10 ns after the clock edge and outputs valid 10 ns after it at most. With
``scan_en`` at 0 the flops capture their functional inputs. Capture timing is closed in a later pass of the design, so
until then only shift mode is timed. In test mode ``rst_n`` resets every flop directly and the ring cannot reset
anything.
