engine-bench-01: the engine signed off on its own testbench
===========================================================

Until this run the engine's sign-off bench was the chip bench, with the engine tested where it stands in the chip,
and its unit testbench counted only as an extra bench for coverage and mutants. The chip bench alone caught 25 of 30
random mutants in the engine (runs/mutants-04.rst), one short of the bar that a release counts, and sign-off refused
the engine's port rules as a bind in the chip bench. The unit testbench now is the engine's bench in
designs/lzs_engine.json and the only one that the engine's sign-off counts. The chip bench still tests the engine
inside the chip at the top's level.

The one long sequence of the unit testbench was split into ten named runs, each an existing part of it with every
check it had. A new ``workload`` run compresses 180-byte text frames back to back at the full rate with a context
change on every frame, and prints the window that the power check takes. The bench now also checks the port rules of
the DEMMIN-LZS unit interfaces (section Engine ports) at the engine's own ports, where the unit bench did not already
check them. The engine's configuration lost the extra bench and the three SRAM macros, which only the chip bench
needed (the engine holds no SRAM, and the full run's macros check found no macro in its layout). The corners stay.
The RTL, the layout and the flow are unchanged. The testbench's runs and checks are listed in its README in
tests/unit/engine.

.. code-block:: text

   signoff run signoff/lzs_engine.toml -j 4 --only lock,design,bench,coverage,mutants,gatesim --out .../so_bench -v
   signoff run signoff/lzs_engine.toml -j 4 --record --out .../so_engine_full -v
   signoff run signoff/lzs_engine.toml -j 4 --only lock,design,bench,mutants,coverage --out .../so_ci_engine
   signoff run signoff/lzs_engine.toml -j 4 --only mutants --out .../so_step1_mutants   (before the port rules)
   make engine-unit

The layout is that of make-signoff-03 (6_final.odb sha256 c790f566..., the same as its engine sign-off).

Bench runs
----------

Each run ends with ``BENCH PASS``. The times are those of the bench check in the full run, 2.2 s for all ten
together (``rtl_simulation_s``), against 14.8 s for the chip bench's twelve runs in make-signoff-03.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall
   * - ``+test=workload``
     - 265 us
     - 0.13 s
   * - ``+test=lengths``
     - 23 us
     - 0.01 s
   * - ``+test=runs``
     - 43 us
     - 0.02 s
   * - ``+test=offsets``
     - 814 us
     - 0.35 s
   * - ``+test=edges``
     - 483 us
     - 0.48 s
   * - ``+test=history``
     - 145 us
     - 0.06 s
   * - ``+test=far``
     - 293 us
     - 0.25 s
   * - ``+test=resets``
     - 118 us
     - 0.07 s
   * - ``+test=random +seed=1``
     - 843 us
     - 0.36 s
   * - ``+test=random +seed=2``
     - 834 us
     - 0.47 s

The workload run prints its figures for the 96 frames after the first eight, which give every context a history:

.. code-block:: text

   FIGURE frame_cycles 256
   FIGURE workload_from_ns 18890
   FIGURE workload_to_ns 264900

``make engine-unit`` ran all ten at W = 64, 128 and 192 and each ended with ``BENCH PASS`` (71 s with the three
builds).

A first form of the split bench called the frame task from each run directly. Each call is compiled in place, and the
one coroutine of all the runs then took 4 minutes to compile against about 30 s before. One process now drives every
frame on request, and the bench compiles in about 25 s.

Coverage and mutants
--------------------

.. code-block:: text

   PASS  coverage  lines: 99.509 % (at least 90), 608 of 611 covered; not rtl/engine/bit_packer.v:115, 116, 117
                   branches: 99.574 % (at least 90), 234 of 235 covered; not rtl/engine/bit_packer.v:115 (case)
   PASS  mutants   all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
                   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The draw depends only on the RTL, so it is the one of make-signoff-03, and so_bench and the full run gave the same
verdict for every mutant.

.. list-table::
   :header-rows: 1

   * - Engine benches
     - Random (bar 26 of 30)
     - Control (bar 14 of 20)
     - Run
   * - chip bench alone
     - 25
     - 15
     - ``mut_engine_exact2`` (mutants-04)
   * - chip bench, unit bench as an extra bench
     - 29
     - 17
     - make-signoff-03
   * - unit bench alone, split into runs, without the port rules
     - 29
     - 17
     - so_step1_mutants
   * - unit bench alone, with the port rules
     - 29
     - 17
     - so_bench, so_engine_full

The port rules did not change the count, but twelve mutants now fail on a rule at the port, most of them in the
short ``lengths`` run, where without the rules they failed later on what they did to the frames:

.. list-table::
   :header-rows: 1

   * - Mutant
     - With the port rules
     - Without them
   * - 11 (``stage_valid`` not reset)
     - resets: history write 0 with 0 payload bytes taken
     - resets: frame 17 decodes to 13 bytes for 8
   * - 19 (``stage_byte`` write address)
     - lengths: history write 0 is word 0 mask 0001 byte 00
     - lengths: frame 1 byte 0 decodes to 00
   * - 24, 34 (``lookup_any``)
     - lengths: slot access outside a frame
     - far: only 12 of 60 far repeats could be checked
   * - 29 (``hist_wr_addr[7]`` stuck at 0)
     - runs: history write 169 is word 0, expected word 128
     - runs: slot history byte 1940
   * - 31 (``lookup`` stuck at 1)
     - lengths: slot access outside a frame
     - lengths: 42 reads of an address in the cycle it was written
   * - 97, 98 (``position1``)
     - lengths: head table write 1 is entry 294 data 8101, expected data 8001
     - far: only 0 of 60 far repeats could be checked
   * - 102 (``in_ready``), 106 (``running`` stuck at 1)
     - lengths: outside a frame in_ready 1
     - lengths: payload not taken; resets: no ctl_done
   * - 103 (``slot_hash_valid``)
     - lengths: 0 head table writes for 8 payload bytes
     - history: the hash search found no match
   * - 107 (``in_offered`` inverted)
     - lengths: in_ready 1 2 cycles after the in_last byte
     - lengths: no ctl_done

Each rule was also seen to fail on a fault put into the engine's ports by a shell around an unchanged copy of the
engine, built outside the repository, with ``+fault=NAME`` choosing one fault from the tenth frame of the ``history``
run on. The same build with no fault passed.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - ``preload_none``, ``preload_skip``, ``preload_shift``
     - 0 preload reads with fill 1040; preload read of word 214 after word 212; preload ends at word 260, the newest
       byte 1039 is in word 259
   * - ``copy_read``
     - copied frame accessed the slot
   * - ``idle_read``, ``idle_ready``
     - slot access outside a frame; outside a frame in_ready 1
   * - ``hist_extra``, ``hist_lane``
     - history write 113 with 113 payload bytes taken; history write 4 is word 261 mask 0010, expected mask 0001
   * - ``hist_hold``
     - history write port moved without hist_wr_en
   * - ``head_drop``, ``head_entry``, ``head_data``
     - head table read of entry 199 not followed by its write; head table read of entry 461 not followed by its
       write, then head table write 3 is entry 460, expected entry 461; head table write 3 data 8411, expected 8413
   * - ``busy_late``
     - ctl_busy 0 in cycle 2 of the frame
   * - ``ready_extra``
     - in_ready 1 2 cycles after the in_last byte
   * - ``done_early``
     - ctl_busy 1 in cycle 11 of the frame, then ctl_done before the in_last byte was taken

Survivors
---------

None of the four survivors changes the engine's ports under inputs that the unit interfaces allow, so no test at the
ports can catch them. Each was undecided by the proof within its minute.

- Random 25, ``second_word[10]`` bit 16 stuck at 0. Stage 10's second word is only the unconditional copy of
  ``read_word``. A candidate's first word is always read first, so its second word is read at stage 6 at the
  earliest and lands in stage 11 or later, over the copied value, and a candidate that still lacks a word after stage
  9 is dropped. A candidate on a word boundary does not use its second word.
- Control 100, ``clear`` stuck at 0 for ``tag_valid``. No history read is in flight when a legal ``ctl_start`` is
  taken, because the frame before ended with ``ctl_done`` after its last read and a reset clears the tags. A read in
  flight across the clear needs ``ctl_start`` high in two following cycles, which is not a pulse and starts a frame
  inside a frame.
- Control 104, ``fill4`` without reset. Every frame loads it at its start, and no byte is taken between a reset and
  the next ``ctl_start``, since ``in_ready`` is 0.
- Control 108, ``ones_phase`` without reset. Every frame clears it at its start, and the token FIFO, which is reset,
  takes no token before a start.

Mutants 2, 13 and 96 were set aside by sign-off's rule and 5, 21 and 26 proved equivalent, as in make-signoff-03.

Gate-level simulation
---------------------

.. code-block:: text

   PASS  gatesim  20 of 20 items passed
         synth/test=NAME  passes from seed1, seed2, seed3, ones    (all ten runs)
         final/test=NAME  passes from seed1, seed2, seed3, ones    (all ten runs)

The 80 gate-level runs on files.synth and the final netlist took 66 s of simulation together, 2.8 s at most each.
The unit testbench had not run on the engine's netlists before, since an extra bench takes no part in gatesim.

Power
-----

The full run's power check took the workload run's activity between the two printed times:

.. code-block:: text

   PASS  power  total: 36.43 mW on the run test=workload, mode func, corner typ_1p20V_25C
         note: activity is counted from 18890 to 264900 ns of the run's 264900
   PASS  ir     drop/VDD: 0.099333 % (at most 1), 1.19 mV at clkbuf_5_8__f_u_window/group[4].gated_clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip workload (make-signoff-03)
     - Engine workload (this run)
   * - Run
     - ``test=workload,board_delay_ns=3.0`` of the chip bench
     - ``test=workload`` of the unit bench, 96 frames
   * - Window
     - 445.1 us, the whole run
     - 246.0 us
   * - Engine power
     - 13.76 mW
     - 36.43 mW
   * - of it in the clock network
     - 8.57 mW
     - 18.49 mW
   * - sequential, combinational
     - 5.00 mW, 0.19 mW
     - 15.60 mW, 2.34 mW
   * - Energy in the window
     - 6,123 nJ
     - 8,962 nJ (93.4 nJ a frame)
   * - Static IR drop, worst rail
     - 0.071%
     - 0.099%

In the chip's throughput run the engine is busy for about 256 of the 3,093 cycles between frames, and idles for the
rest. The two figures differ for that reason: the engine's own run is the power of an engine compressing without a
break, and the chip's run is its share at the chip's frame rate. If the chip's 14 frames cost 93.4 nJ each, the
engine's idle power in the chip's run works out at about 12 mW, most of it in the clock network. That is an estimate
from the two runs' figures, not a measurement.

Full sign-off
-------------

.. code-block:: text

   SIGNOFF FAIL lzs_engine (not signed off): 26 passed; failed: lock; not applicable: frozen, macros, rebuilt, levels,
   goals, faults, record
   FAIL  lock    fail files: 1 of 2 locked files are missing or changed: signoff/demmin_chip.limits.toml
   N/A   record  15 figures were written to runs/signoff.csv, not compared

The run took 18.4 minutes with four cores. Every check of the engine passed. The lock check fails on the top's
limits file, which differs from its locked copy in the memory pin loads and which this branch does not touch, so
every run of either level fails it until that file is brought to the locked copy. The run was made with
``--record``, since the new workload moves the engine's power and its bench figure, and runs/signoff.csv now holds
its figures (``power_mw`` 36.4285, was 13.7579; ``bench_frame_cycles`` 256, was the chip's 3,093; and the window's
two times). The other engine figures are those of the same layout and did not move.

The engine's share of the CI sign-off run (lock, design, bench, mutants and coverage) took 3 minutes 9 s with four
cores (so_ci_engine), of which mutants took 188 s.

Not run, and weaknesses
-----------------------

- The release run (``signoff run --release``) was not made. It counts the design's own bench alone, which is now the
  unit bench that caught 29 of 30 here.
- The top was not run. Its power check counts each engine with the power of the engine's own run, so the top's
  total will take 36.43 mW for the engine instead of 13.76 mW. That overstates the chip at its own throughput run by
  about 23 mW, and the top's recorded 108.6 mW will no longer be met by its record check.
- The unit bench decodes every frame and checks match offsets where a test places them (``edges``, ``offsets``,
  ``far``), but does not encode the frame again with a reference of the token choice. The chip bench still does, for
  the engine in the chip.
- Glitch power is left out, as sign-off's note says.
