DEMMIN-LZS integration notes
============================

DEMMIN-LZS sits between a Frame Relay framer and the rest of an access router's line card. It takes frames from the
framer on one 8-bit bus, compresses the frames of enabled DLCIs with FRF.9 LZS, and returns them on a second 8-bit bus.
Its only other companions are a 2M x 16 synchronous SRAM for the per-DLCI histories and a serial register ring for
configuration. These notes cover what the board, the system software and the tester must provide. The pins, frame
formats, ring commands and register map are specified in the DEMMIN-LZS interface, and every pad with its cell,
position and timing is listed in the DEMMIN-LZS pad list.

Pins and package
----------------

The die has 91 pads for a 100-lead QFP. The memory pads are on the north (address) and east (data, controls and both
memory clocks) sides, the frame input and ``frame_clk`` on the west, and the frame output, ring, ``core_clk``,
``rst_n``, ``test_mode`` and ``scan_en`` on the south. Each side has one core pair (VDD, VSS) and one I/O pair (IOVDD,
IOVSS). Every output is a 16 mA pad. The frame bus and ``ring_out`` are timed at a load of 10 pF, the memory lines at
9 pF and ``mem_clk`` at 13 pF (section Context memory). Each further picofarad adds about 0.17 ns to an output at the
slow corner (the kit's table of ``sg13g2_IOPadOut16mA``).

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
     - Duty cycle 45 to 55% and an edge of 0.5 to 1.0 ns at the pin. Both errors move the memory clock edge.
   * - ``frame_clk``
     - 50 MHz
     - The clock that the framer also uses for both frame buses, with the same delay to the framer and to the chip.
   * - ``ring_clk``
     - 10 MHz at most
     - Shared by every device of the ring.
   * - ``mem_fb_clk``
     - 100 MHz
     - ``mem_clk`` returned from the SRAM's clock pin over the board.
   * - ``mem_clk`` (output)
     - 100 MHz
     - ``core_clk`` inverted on the memory clock branch inside the chip, driving its pad directly with no fixed delay,
       for the SRAM's clock pin.

``core_clk``, ``frame_clk`` and ``ring_clk`` are asynchronous to each other, and no phase between them is required.
``mem_clk`` rises shortly after each falling edge of ``core_clk`` at the pins, which puts the SRAM's edge half a cycle
after the chip launches its address and write data. ``mem_fb_clk`` has the frequency of ``core_clk`` and any phase,
since the chip measures the read latency after every reset of its core side (section Context memory). Every clock
input must also meet the input edge of section Board timing.

In test mode every flop runs on ``core_clk``. The ``frame_clk``, ``ring_clk`` and ``mem_fb_clk`` pins are then not
used, and may run or stand still.

Board timing
------------

Times are at the chip's pins, against the rising edge of the reference clock, at the board loads of section Context
memory for the memory lines and 10 pF elsewhere. The figures are those of the constraints, and the DEMMIN-LZS pad list
repeats them for every pad.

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
     - 0 to 60 ns after the edge

Every data input pad must see an edge of at least 0.5 ns and at most 2.0 ns, 10 to 90%, at the pin, and the four clock
pads (``core_clk``, ``frame_clk``, ``mem_fb_clk``, ``ring_clk``) an edge of 0.2 to 1.0 ns. This holds in functional and
in test mode, and the constraints time the chip for exactly these ranges (the DEMMIN-LZS specification, section Board
edges). A board driver into a long trace can be slower than 2.0 ns, so the
SRAM's outputs on ``mem_dq``, the framer's outputs and ``frame_clk``, the ring master, the tester and the reset source
must each be checked. ``mem_fb_clk`` needs particular care, because the chip's own ``mem_clk`` pad driving its 13 pF
is slower than 1.0 ns at every corner. The return branch therefore needs a clock buffer on the board.

The frame bus is system-synchronous, so the framer and the chip must receive ``frame_clk`` with the same delay.

The ring figures leave a gap between two DEMMIN-LZS chips in one ring: ``ring_out`` is timed to be valid 60 ns after
the edge (40 ns before the next edge), while ``ring_in`` is timed for data that are valid 40 ns after the edge. The
constraints alone do not cover that hop, so a ring of several of these chips needs the ring master's own timing
analysis with the chip's actual ``ring_out`` delay. Run chip-signoff-02, which still timed ``ring_out`` to be valid
40 ns after the edge, met that requirement.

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
DLCI's words only after it has written them. The chip is timed with these loads on the memory lines, and the board must
stay within them.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Pins
     - Load on the board
     - Largest
     - Smallest
   * - ``mem_addr``, ``mem_dq``, ``mem_ce_n``, ``mem_we_n``, ``mem_oe_n``
     - one SRAM pin (7 pF at most) and its trace (2 pF at most)
     - 9 pF
     - 4 pF
   * - ``mem_clk``
     - the SRAM's clock pin (7 pF), the trace to it (2 pF), the return branch (2 pF) and the input of the board's
       clock buffer (2 pF)
     - 13 pF
     - 13 pF

The smallest load of a data line (an SRAM pin of 3 pF and 1 pF of trace) is used for hold at the SRAM, since a light
line switches early against the heavier forwarded clock. Note that the kit characterizes the bidirectional pads only
up to 10 pF on the pad pin, and a ``mem_dq`` pin already carries the pad's own 0.27 pF and the wire to the package,
about 9.3 pF at the largest load. A longer trace or a second SRAM on the bus leaves the pad's tables, and its timing is
then not known.

The board's clock buffer on the return branch sits beside the SRAM's clock pin, where the trace from ``mem_clk`` forks.
Its output drives the return trace to ``mem_fb_clk``. The board must meet three rules:

1. Route ``mem_addr``, ``mem_dq``, ``mem_ce_n``, ``mem_we_n`` and ``mem_oe_n`` to the SRAM with the same delay as
   ``mem_clk``. The chip is timed to give 3.5 ns of setup and 1.0 ns of hold at its pins, and every 0.1 ns of
   mismatch on the board moves 0.1 ns from one to the other. Duty-cycle error and slow edges on ``core_clk`` take
   from the same margins.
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

1. Apply both supplies and start ``core_clk``, ``frame_clk``, ``ring_clk`` and with it ``mem_fb_clk``, with
   ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least 1 us with every clock running.
3. Release ``rst_n``. The chip clears its DLCI directory (10.24 us) and calibrates the memory read path. Meanwhile
   ``fin_ready`` is 0, ``fout_valid`` is 0, and the memory sees only the calibration accesses.
4. Read ``STATUS`` over the ring, or watch bit 31 of any response word, until ``READY`` is 1. Our reset simulation
   saw ``READY`` 10,333 ns after ``rst_n`` rose (run own-checks-01).
5. Send ``ENABLE`` for every DLCI that is to be compressed. Each enabled DLCI's first frame starts an empty history and
   carries the reset-acknowledge flag with sequence number 0. Frames of DLCIs that are not enabled pass unchanged.
6. Start traffic.

The ring can also reset each side alone. The chip times these resets itself, so the ring master only sends the command
and waits for ``READY``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Length
     - What follows
   * - ``rst_n``
     - 1 us low at least, every clock running
     - directory clear and read calibration, ``READY`` about 10.3 us after the release
   * - ``RESET_FRAME``
     - 16 ``frame_clk`` cycles, from the third edge after the reset's first edge, after which ``fin_ready`` is 0
     - the output frame that was cut off is sent again in full, and the input frame that was being received is lost;
       a frame whose last byte was taken at the reset's first edge or before is kept
   * - ``RESET_CORE``
     - 16 ``core_clk`` and 16 ``mem_fb_clk`` cycles
     - read calibration (about 45 core cycles), then ``READY``; every DLCI held on the chip answers its next frame
       with a reset acknowledge

A ``RESET_REQ`` from the peer is passed on with the ring command of that name, and the DLCI's next frame carries the
acknowledge. Commands sent before ``READY`` wait and show ``BUSY``.

Ring programming
----------------

The ring master shifts a 32-bit command into the chip, most significant bit first, on 32 rising edges of ``ring_clk``
with ``ring_load`` at 0. On the next edge it holds ``ring_load`` at 1 for one cycle. The chip then takes the command
and loads its register with the response word, which leaves on ``ring_out`` while the next command shifts in. A
command takes at most 2 us, and a 32-bit shift at 10 MHz takes 3.2 us, so the response loaded with a command always
reports the command before it: its address in bits 25 to 16 and its read data in bits 15 to 0. Bit 31 of every
response is ``READY``. With several devices in the ring the master shifts 32 bits for each device before the common
load, and the response of the device that drives the master's input comes out first.

The command word holds the opcode in bits 31 to 28 and the DLCI or register address in bits 25 to 16. The examples
below are for one chip in the ring.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Step
     - Command
     - Response loaded at the same edge
   * - ``READ_REG`` of ``STATUS`` (0x000)
     - 0x1000_0000
     - whatever the command before reports
   * - ``ENABLE`` of DLCI 100 (0x064)
     - 0x2064_0000
     - 0x8000_8000 once ready: ``READY``, address 0x000, ``STATUS`` data with ``READY`` (bit 15)
   * - ``READ_REG`` of ``WINDOW`` (0x001)
     - 0x1001_0000
     - 0x8064_0000: ``READY``, DLCI 100 enabled, no data
   * - ``READ_DLCI`` of DLCI 100
     - 0x5064_0000
     - 0x8001_00C0: ``READY``, address 0x001, a window of 192 bytes
   * - ``NOP``
     - 0x0000_0000
     - 0x8064_A000 before DLCI 100's first frame: enabled (bit 15), reset pending (bit 13), sequence number 0

A ``NOP`` only collects the last response and never counts as a command, so a master that has nothing to send can
shift zeros. A command loaded while the one before is still busy is dropped and sets ``OVERRUN``, which a read of
``STATUS`` shows and clears. Other examples are ``RESET_REQ`` of DLCI 37 (0x4025_0000), ``DISABLE`` of DLCI 37
(0x3025_0000) and ``READ_REG`` of ``TX_FRAMES`` (0x1003_0000).

Power and IR drop
-----------------

The figures below are those of release 1.0 (run make-signoff-04) at the typical corner. The top's activity is that of the chip
testbench's throughput run, and the engine counts with the activity of its own testbench's workload run, which
compresses without a break. The engine's share of the chip's own throughput run was 13.8 mW (run engine-bench-01), so
the total overstates the chip at the DS3 rate by about 23 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Total power
     - 131.4 mW
     - make-signoff-04
   * - of it in the pads
     - 78.8 mW
     - make-signoff-04
   * - of it in the engine (from the engine's own workload run)
     - 36.4 mW
     - make-signoff-04
   * - of it in the top's clock trees
     - 10.9 mW
     - make-signoff-04
   * - Worst static IR drop of the top, VDD and VSS
     - 4.07 mV and 3.98 mV (0.34%)
     - make-signoff-04
   * - Worst static IR drop of the engine
     - 0.10%
     - make-signoff-04

The budget is 3% per rail, which is 36 mV on the 1.2 V core supply, shared as 2% for the top and 1% for the engine.
The pads take most of the power. No figure for the drop on the I/O supply was made.

Test modes
----------

On a system board ``test_mode`` and ``scan_en`` are tied to 0. A tester sets ``test_mode`` to 1 and clocks every flop
from ``core_clk`` at 25 MHz (a 40 ns cycle). In test mode ``rst_n`` resets every flop directly and the ring cannot
reset anything.

There are eight scan chains. Chain i enters at ``fin_data[i]`` and passes the pad's three delay cells, then a gate
that ``test_mode`` holds at 0 in functional mode, then engine chain i, then the top's segment i, and leaves through
the ``fout_data[i]`` multiplexer. The chains are 780, 779, 779, 779, 778, 778, 778 and 778 flops long for chains 0 to
7, of which 467 or 466 are the engine's (make scan-shift-chip and scan-shift-engine in run make-signoff-04).

A test pattern is applied as follows:

1. Hold ``rst_n`` at 1 and set ``test_mode`` to 1, with ``core_clk`` stopped low.
2. Set ``scan_en`` to 1 and shift for 780 cycles, the longest chain. Data on ``fin_data`` must be valid from 2 to
   10 ns after each rising edge, and the chip's scan outputs are valid 30 ns after the edge at the latest (an output
   delay of 10 ns in the 40 ns cycle).
3. With ``core_clk`` low, set ``scan_en`` to 0 and give one or more capture cycles.
4. Set ``scan_en`` to 1 again and shift the result out while the next pattern shifts in. Chains 1 to 3 are one flop
   and chains 4 to 7 two flops shorter than chain 0, so their patterns lead with one or two bits that fall out of the
   chain before the capture.

The constraints hold ``scan_en`` at a constant in each mode, so no path from it is timed. The tester therefore
changes it only while ``core_clk`` is low. The other pins keep the tester timing of the pad list in both modes (inputs
valid 2 to 10 ns after the edge, outputs timed against the 40 ns cycle), and the memory outputs still follow
``mem_clk``, which in test mode is the inverted scan clock.

Sign-off times the shift and capture modes at the slow, typical and fast corners. In run make-signoff-04 setup is met by
2.85 ns and hold by 0.030 ns in both, and our flat timing across both levels agrees. Each clock multiplexer takes the
test clock from its own buffer chain off the ``core_clk`` pad, so the port registers of every domain stand within
0.63 ns of their mean in shift mode.
