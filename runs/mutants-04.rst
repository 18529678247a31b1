mutants-04: the engine's ports checked from the chip bench
==========================================================

With the chip bench alone the engine caught 25 of 30 random and 15 of 20 control mutants (run ``mut_engine_exact2``,
mutants-03), one short of the random bar that a release counts. None of the five random survivors changes the chip's
pins, but three of them change what the engine drives at its own ports: bit 0 of ``ctl_fill_out`` inverted, which the
top never reads; ``lookup_any`` stuck at 1, which reads history word 0 in every idle cycle; and ``stage_valid``
without reset, which moves the history write port during a reset. The control survivor ``running`` stuck at 1 raises
``in_ready`` between frames.

The chip bench now checks the engine's ports where it stands in the chip (``tb/engine_ports.svh``), against the
rules of the unit interfaces, section Engine ports. The rules that the section did not give were added there from the
RTL: what the engine reports with ``ctl_done`` for a compressed and a copied frame, the idle state between frames,
the order and content of the preload, history and head table accesses, and the history write port held between
writes. The checks are bound to the module ``lzs_engine`` rather than reached by a path through ``dut``, because the
chip's gate netlist names the engine's instance ``u_u_core.u_engine`` at its top. Bound by name, the bench verilated
without error against the RTL and against both final netlists, with the commands of the gatesim stage of the last
sign-off run (the gate runs themselves were not repeated).

.. code-block:: text

   mut_engine_2 (engine configuration without its unit bench, --only mutants)
   all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 2 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
   11 caught in test=chip_reset:  engine ports: history write port moved without hist_wr_en
                                  (word 0 mask 0001 data 70707070) during rst_n
   16 caught in test=lengths:     engine ports: ctl_fill_out 41 after 40 payload bytes from fill 0, expected 40
   24 caught in test=lengths:     engine ports: slot access outside a frame (reads 1 0, writes 0 0)
   106 caught in test=lengths:    engine ports: outside a frame out_valid 0 in_ready 1 ctl_busy 0 ctl_done 0
   chip3 (signoff/demmin_chip.toml --only bench,mutants)
   PASS bench 18 of 18; PASS mutants: 90 % (at least 85), 27 of 30 caught; control 17 of 20

.. list-table::
   :header-rows: 1

   * - Level and benches
     - Before
     - After
     - Run
   * - lzs_engine, chip bench alone, random (bar 26 of 30)
     - 25 of 30
     - 28 of 30
     - ``mut_engine_exact2``, ``mut_engine_2``
   * - lzs_engine, chip bench alone, control (bar 14 of 20)
     - 15 of 20
     - 16 of 20
     - ``mut_engine_exact2``, ``mut_engine_2``
   * - demmin_chip, random and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - ``chip_after``, ``chip3``

The draw is the same in both runs, since it depends only on the RTL. Each check was seen to fail once, on a mutant of
``mut_engine_2`` or on a fault put into the engine's ports by a shell around an unchanged copy of the engine, built
outside the repository with ``+fault=NAME`` choosing the fault (``lengths`` or ``sequences``, each fault alone).

.. list-table::
   :header-rows: 1

   * - Check
     - Seen to fail on
   * - ``ctl_fill_out``, ``ctl_wpos_out`` and ``ctl_out_bytes`` against the frame's ``ctl_`` inputs, payload and output
     - mutants 4, 7 and 16 (``ctl_fill_out``), 4 and 7 (``ctl_wpos_out``), 90 and 105 (``ctl_out_bytes``)
   * - history and head table writes: position, word, mask, byte, entry and count
     - mutants 19 and 29 (history writes), 97 and 98 (head table entries), 3 and 103 (counts)
   * - no slot access, ``in_ready``, ``out_valid``, ``ctl_busy`` or ``ctl_done`` outside a frame
     - mutants 24, 31, 34, 102 and 106
   * - the header bytes on ``out_``
     - mutants 1, 90 and 92
   * - ``in_ready`` one cycle after the ``in_last`` byte, then 0; ``ctl_done`` after ``in_last`` and ``out_last``
     - mutants 107, 7 and 105
   * - history write port held between writes
     - mutant 11
   * - ``ctl_busy`` from the second cycle to ``ctl_done``
     - fault ``busy_late`` (``ctl_busy`` one cycle late)
   * - ``out_valid`` after ``out_last``; ``out_bytes`` 1 to 4
     - faults ``extra_word``, ``zero_bytes``
   * - a copied frame's payload, length and no slot access
     - faults ``copy_byte``, ``copy_short``, ``copy_read``
   * - preload reads consecutive, present exactly when f > 0, ending at the word of p - 1
     - faults ``preload_skip``, ``preload_none``, ``preload_shift``
   * - two cycles from the last history write to the preload
     - fault ``write_before_read``
   * - no word read and written in one cycle, history or head table
     - faults ``read_write_same``, ``head_same``
   * - each head table read followed by the write of its entry
     - fault ``head_drop``
   * - no history or head table write beyond the payload
     - faults ``extra_hist_write``, ``extra_head_write``
   * - ``ctl_start`` only outside a frame; no byte taken after ``in_last``
     - faults ``double_start``, ``byte_after_last`` (on the engine's inputs)

The two random survivors left change nothing at the engine's ports under any input that the top can give. With
``lookup_issue`` not blocked by the preload, a candidate read is never requested during a preload (the preload ends
before the first payload byte), and a candidate word is never the word being written, since a candidate lies at least
W bytes back. ``second_word[10]`` with bit 16 stuck at 0 only ever holds a word that a later stage overwrites or
that a candidate on a word boundary does not use. The four control survivors are as in mutants-03 (``token_valid``,
``fill4`` and ``ones_phase`` without reset, the read tags without ``clear``).

The chip level is unchanged because the chip's mutant build flattens the whole chip, so ``lzs_engine`` is no module
there and the port checks are not bound. Those runs print that the checks did not run. The first form of the bench
failed the run when the checks saw no frame, and so failed every run of the chip's mutant build with no mutant on
(run ``chip``), which is why that rule was dropped. A bench in which the bind is lost therefore no longer fails by
itself. The engine's own mutant figure would show it.

The checks cost no time that we could measure: the twelve runs took 17.3 and 15.0 s of CPU with them against 18.0 and
20.2 s without, in two passes on a loaded machine. They compare ``ctl_fill_out`` with the fill that the frame's own
``ctl_fill``, ``ctl_reset`` and payload give, not with the scoreboard's count of each DLCI's bytes. The fault shell
was not committed.

Withdrawn: the sign-off's design check refuses the bind
-------------------------------------------------------

The engine's full sign-off run on the same day failed its design check on these checks:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/engine_ports.svh:303 bind lzs_engine

A bench may watch only the design's own pins, so the bound checks were taken out of the chip bench again
(``tb/engine_ports.svh`` and its include removed). The rules they checked stay in the unit interfaces, section Engine
ports. With the chip bench alone the engine is back at 25 of 30 random and 15 of 20 control mutants (run
``mut_engine_exact2``), one short of the random bar that a release counts. Its normal sign-off, which counts the
engine's unit bench as an extra bench, passes the bar (29 of 30 and 17 of 20). The five random survivors change
nothing at the chip's pins, so no chip-level test can see them; the engine's own bench does.
