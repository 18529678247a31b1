mutants-01: first mutation runs at both levels
==============================================

signoff run --only mutants at both levels on the RTL at W = 128, about 400 s each, side by side.

.. code-block:: text

   lzs_engine   all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent, 3 set aside)
                control: 50 % (at least 70), 10 of 20 caught
   demmin_chip  all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
                control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

Both levels miss the bar. The engine's survivors are mostly in the hash search (lane and candidate selection, the
continuation read) and in reset values; a mutant that only loses a match still decodes correctly, so the bench, which
checks decoding, cannot see it. The chip's survivors include an inverted mem_clk at its pad (the bench's SRAM model
sampled at the edge without checking setup and hold), a READ_REG that also raises a frame-side reset request, and
several loader and drainer controls. Better tests are being added (timing checks in the SRAM model, side-effect checks
on ring commands, required matches on designed frames, the engine's unit bench as an extra bench); until the bars are
met, both items stand in signoff/pending with these figures.
