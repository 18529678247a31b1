mutants-03: the token choice settled and checked bit for bit
=============================================================

With the chip bench alone, the engine caught 23 of 30 random and 15 of 20 control mutants (run
``mut_engine_before``, the engine's configuration without its unit bench). The chip bench decoded every frame and
compared the payload, so a mutant that changed which match the engine took, but kept the frame decodable, went
unseen. Of the seven random survivors, two did that: ``lookup`` stuck at 1 in ``lzs_hash`` (head table reads at every
slot, so a byte whose hash equals the byte before's, or a frame's second-to-last byte, could take a stale entry), and
one term of ``lookup_any`` inverted (no candidate read while only the candidates in stages 5 and 6 wait, so some
candidates are dropped under load).

The interface now gives the token choice in a section of its own (DEMMIN-LZS interface, section Token choice): the
hash bits, the head table, the candidate reads on the one history port with their order, when a candidate is
dropped, the hash run, the window set and the rule that picks and ends a token. A frame's stream follows from its
payload, the DLCI's history, its byte count since the last reset and the head table. The one part that depends on
timing is the head table after a reset: a context that stays in its slot keeps its table, and after a core-side
reset a DLCI that was held in a slot may keep entries of the interrupted compression or load.

The scoreboard keeps every compressed frame, and at the end of the run, once ``WINDOW`` has been read, encodes each
one again with a reference encoder of that choice and compares the streams bit for bit. At a frame with R = 1 it keeps
both an empty table and the table the DLCI's last frame left, until a frame rules one out. After a ``RESET_CORE`` or
a frame that did not decode, a difference on a DLCI that may have sat in a slot is counted but not failed. The
``runs`` run gained two frames whose far copies only a lookup the engine must not make can find. The Python model
follows the same choice; replayed on the 494 frames of the twelve runs with an empty table at each R = 1, it
gives the chip's stream for 493, and the one left is the first frame after a ``RESET_CORE`` in ``core_reset``, whose
table the scoreboard had in doubt.

.. code-block:: text

   mut_engine_exact2 (chip bench alone)
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   control: 15 of 20 caught
   31 caught in test=runs:    frame 28 (DLCI 40, 303 bytes): token 2 at byte 51 is match offset 451 length 249,
                              the reference encoder's is literal e1
   34 caught in test=lengths: frame 11 (DLCI 512, 192 bytes): token 28 at byte 110 is literal 63, the reference
                              encoder's is match offset 225 length 8
   chip_after (signoff/demmin_chip.toml --only bench,mutants)
   PASS bench 18 of 18; PASS mutants: 90 % (at least 85), 27 of 30 caught; control 17 of 20

.. list-table::
   :header-rows: 1

   * - Level and benches
     - Before
     - After
     - Run
   * - lzs_engine, chip bench alone, random (bar 26 of 30)
     - 23 of 30
     - 25 of 30
     - ``mut_engine_before``, ``mut_engine_exact2``
   * - lzs_engine, chip bench alone, control (bar 14 of 20)
     - 15 of 20
     - 15 of 20
     - ``mut_engine_before``, ``mut_engine_exact2``
   * - demmin_chip, random and control
     - 27 of 30, 17 of 20 (chip-signoff-02)
     - 27 of 30, 17 of 20
     - ``chip_after``

The random bar is still missed by one with the chip bench alone. The five random survivors change nothing at the
chip's pins, so no chip-level test can catch them:

- ``stage_valid`` never reset: the 14 stages shift in zeros within the 100 cycles of ``rst_n`` and the 16 of a soft
  reset.
- Bit 0 of ``ctl_fill_out`` inverted: the top reads only bit 11 (the wrap flag).
- ``lookup_issue`` without ``!preload_req``: the preload ends before the first payload byte, and no candidate read
  is ever held back by the history write, since a candidate is at least W bytes back.
- ``lookup_any`` stuck at 1: idle reads of history word 0 in the active slot, whose data no candidate uses; the
  crossbar never gives that bank's read port to the drainer at the same time.
- Bit 16 of ``second_word[10]`` stuck at 0: a second word always comes back in stage 10 or later and overwrites it,
  and a candidate that needs one word never uses its second.

The control survivors are as before. ``fill4`` and ``ones_phase`` without reset, the read tags without ``clear``
and ``running`` stuck at 1 are all set again at a frame's start before any use. ``token_valid`` without reset
matters only when a core-side reset lands on the cycle of a frame's end token. The engine reaches the random bar
only with its unit bench, as before: with it the engine's configuration gives 29 of 30 and 17 of 20 (run
``engine_with_unit``), and the tool notes 83.3% and 75.0% for the chip bench alone, the figures above.

The check costs little time: in two passes run back to back, the twelve runs took 17.6 and 21.2 s of CPU with it
against 17.2 and 20.5 s without (the sign-off bench reported 16.7 s while the machine was loaded). The short reset runs of ``make bench-resets`` pass with the
check. A probe outside the repository saw no cycle without a payload byte inside any of the 503 compressed frames
of the twelve runs, which the section's one byte per cycle relies on; that probe was not tried on a broken input.
