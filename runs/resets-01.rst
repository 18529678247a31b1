resets-01: reset and crossing runs of the chip bench
====================================================

The reset runs of the chip bench (tb/reset_runs.svh) were run against the frozen RTL with ``make bench-resets-long``,
in the plain probe build and in the random-delay build at Verilator seeds 1, 2 and 3. The random delay was then an
option in ``rtl/lib/sync_bit.v``; sign-off's design check refuses a system task in the RTL, so the same model now
lives in the bench as ``tb/sync_bit_random_delay.v``. No run found a
design fault. Every reset kept its minimum length, no port took anything while the logic behind it was in reset,
and after every reset the traffic decoded in order with no loss beyond the frame that a ``RESET_FRAME`` cuts.

The first long pass failed four sweeps, all in the same way, and none of them on a check of the chip:

.. code-block:: text

   FAIL  17.2 s  +test=sweep_core_reset +board_delay_ns=6.1 +watchdog_us=20000 +verilator+seed+1
         ERROR 3411297.8 ns: RESET_CORE over the output commit: 2 offsets inside the handshake never reached

The sweep places the frame on ``fin`` so that the crossing's request edge falls a given number of cycles before the
reset, but the output commit comes only after the frame has crossed three times, and with the random delay the
request moved by up to ten cycles from trial to trial. The compressed length also changed with each random text
payload. We now hold the frame on ``fout`` and time the output commit from the release of ``fout_ready``, add one
``frame_clk`` cycle for each byte of the held frame, and move missed start cycles one cycle per attempt. The second
pass reached every start cycle inside every handshake.

.. list-table::
   :header-rows: 1

   * - Runs (make bench-resets-long)
     - First pass
     - Second pass
   * - plain build, six runs
     - 6 pass
     - 6 pass
   * - random delay, nine runs at each of three seeds
     - 23 of 27 pass (4 sweeps missed start cycles)
     - 27 of 27 pass
   * - total time, both builds already made
     - 4 min 38 s
     - 3 min 50 s

Times of the second pass, plain build: ``reset_alone`` 2.2 s, ``reset_minimum`` (28 rounds) 8.9 s,
``sweep_frame_reset`` 3.8 s, ``sweep_core_reset`` 6.5 s, ``sweep_chip_reset`` 26.9 s. In the random-delay build
``sweep_chip_reset`` took 28 to 44 s. Both passes ran the seven-round ``reset_minimum`` in the plain build as well,
which the list has since left to the 28-round run. The short list that ``make test`` runs took 73 s from a clean build, 51 s of
it for the build.

Lines from the second pass (plain build):

.. code-block:: text

   SWEEP RESET_FRAME over the input descriptor: 8 trials, offsets reached -2:0 -1:1 0:1 1:1 2:1 3:1 4:1 5:1
   SWEEP RESET_CORE over the output commit: 31 trials, offsets reached -2:2 -1:3 0:3 1:1 2:3 3:3 4:2 5:3 6:2 7:4 8:1
   SWEEP rst_n over the frame reset handshake: handshake 390.0 ns, rst_n at 0 to 42 core_clk cycles after the request, 43 trials

The frame-side reset measured 16 ``frame_clk`` cycles and ``fin_ready`` stayed low for 17 framer samples. The
core-side reset measured 21 ``core_clk`` cycles, since the core side waits for the 16 ``mem_fb_clk`` cycles of the
other side. The random delay lengthened the handshakes by up to 30 ns on the pointer transfers and 110 ns on the
ring.

Each of the new checks was seen to fail on a copy of the RTL with one fault, built outside the repository:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - frame-side reset of 11 cycles (``frame_count`` loaded with 10)
     - reset_alone
     - frame-side reset lasted 11 frame_clk cycles, 16 at least
   * - core side released without the ``mem_fb_clk`` acknowledge
     - reset_alone
     - core side released before the mem_fb_clk side had finished its reset
   * - output buffer's frame-side pointers on the soft reset instead of ``rst_n``
     - sweep_frame_reset
     - frame 2 (DLCI 50, 89 bytes in, 40 out): address 0c 2b, sent 0c 2d

Still not swept:

- the read data FIFO's Gray pointer (``mem_fb_clk`` to ``core_clk``), the counter event toggles and the ready bit
  into ``frame_clk`` meet resets only at the random starts, not cycle by cycle, and the counters that a frame-side
  reset leaves uncertain are not compared;
- a soft reset cannot be placed in a ring handshake, because it is itself a ring command and the next command is
  3.2 us away, so only ``rst_n`` is swept over the ring words, and the two soft resets never overlap;
- ``rst_n`` is swept from the request edge on, not in the cycles before it;
- in the soft-reset sweeps the DLCI stays in the active slot, so no load or drain is in flight;
- ``make test`` takes one start cycle in two or three, and then the start cycles reached are printed but not checked;
- the random delay holds a bit back by one cycle and never gives it a wrong value;
- the sweeps need the probe build, whose hierarchical names follow the frozen RTL;
- the interface does not say when the ring takes its first bit after ``rst_n``, so the command after ``rst_n``
  starts to shift at the first ring edge after the ring logic leaves reset, and an earlier start is not tested.
