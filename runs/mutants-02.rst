mutants-02: better tests for the survivors of mutants-01
========================================================

Each survivor of mutants-01 got a test; neither the design nor the draw was changed. The bench's SRAM model now checks
setup (3.5 ns) and hold (1.0 ns) of every memory output against mem_clk in real time, which catches an inverted
mem_clk. Ring commands that read (READ_REG of every register, READ_DLCI, NOP, opcodes 8 to 15) are loaded while frames
flow and must cause no soft reset, calibration or lost frame. Designed frames repeat patterns at 400 to 2,048 bytes
and at every window offset, and each repeat within reach must end in a match of its offset. The engine's unit bench
joined the engine level as an extra bench, with window edges at every offset and far repeats at ten distances.

.. code-block:: text

   lzs_engine   all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
                control: 85 % (at least 70), 17 of 20 caught
   demmin_chip  all: 90 % (at least 85), 27 of 30 caught
                control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - mutants-01
     - mutants-02
   * - lzs_engine
     - 17 of 30, 10 of 20
     - 29 of 30, 17 of 20
   * - demmin_chip
     - 23 of 30, 13 of 20
     - 27 of 30, 17 of 20

Both bars are met. With the chip bench alone the engine reaches 21 of 30 and 15 of 20, so its random bar would fail at
a release, where extra benches do not count. The survivors left are a second-word read that needs read-port contention
the plan does not promise, three registers that are reloaded at every frame start before any use (so a lost reset is
not visible), a drainer read-phase delay of one cycle after an abort, and a bank 2 head-table write enable that only
rewrites the engine's own last entry. The bench's runs take about 13.5 s at the chip level and 12.9 s at the engine
level. No design fault was found.
