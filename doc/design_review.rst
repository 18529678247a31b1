DEMMIN-LZS design review
========================

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it.
Rows R1 to R14 are the faults recorded in the DEMMIN-LZS plan review, and rows R15 to R20 were found in a second reading
of the plan. Row R21 came from the first synthesis with scan, where the flop counts of the two levels were known. Rows
R22 and R23 come from the review of the corrections after closure (memory bus loads, the engine's own testbench and
the memory interface clock branch), which was done by reading in the same way. Each
row gives the case that fails, its severity, the fix now in the design (``doc/spec.rst`` and
``doc/interface.rst``) or the reason for none, and the test or run that covers it. A cover stays marked planned until
its run has passed, and the table is updated as tests land.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - After a 180-byte frame the write position is 2 modulo 4. A preload of 32 whole words then sets the window two
       bytes off or takes in two stale bytes, and at W = 192 it fills only 128 of the 192 offsets while the previous
       DLCI's bytes stay marked valid.
     - The preload takes the W newest bytes, W/4 + 1 words back from the word with the newest byte, shifted by the
       write position modulo 4. The valid mask is the smaller of the fill and the bytes preloaded.
     - Bench run with a DLCI change on every frame and frame lengths of all four residues modulo 4, every output
       decoded and compared (passed in bench runs lengths and workload).
   * - R2
     - serious
     - A literal followed by 177 zero bytes makes a 61-bit match token, which overflows the 64-bit accumulator when
       25 bits are already held. A 1,597-byte match makes a 441-bit token.
     - Tokens carry a count of ``1111`` nibbles and the final nibble through a FIFO, and the packer expands them at
       up to 32 bits a cycle.
     - Bench run with runs of 8, 22, 23, 67, 68, 83 and 1,597 equal bytes at 7-bit and 11-bit offsets (passed in bench run runs).
   * - R3
     - serious
     - A core-side reset after the first drain burst leaves the memory copy half new, and the next frame on that DLCI
       is compressed against it with an advancing sequence number. A frame-side reset that zeroes the buffer pointers
       while the engine still reads leaves a pointer gap that no FIFO can close.
     - Each buffer side keeps a committed pointer that moves only at frame boundaries, and a reset rewinds that side
       to it. The core-side reset keeps the slot tags and gives every resident DLCI a reset pending.
     - Bench runs with each soft reset alone and both together, mid-frame on each side and mid-drain, each followed by
       an access in the first cycle after the reset ends (passed in bench runs frame_reset, core_reset and chip_reset).
   * - R4
     - serious
     - In shift mode a 0, 1, 0, 1 pattern through a reset synchronizer's output flop clears every core flop every
       second cycle. A 1 shifted into a ring soft-reset bit does the same.
     - In test mode every asynchronous reset comes from the ``rst_n`` pad through a multiplexer, and the soft resets
       are gated off.
     - Scan shift simulation through all eight chains with alternating and random patterns (make scan-shift-chip passed
       on the routed chip, chains of 778 to 780 flops).
   * - R5
     - serious
     - With frames A, B, B queued, the third request finds B neither active nor draining and loads it from memory
       without the second frame's bytes. With A, B, A the third request is told to keep a slot that is about to drain.
     - One request is outstanding. It is issued at the rotation and judged against the roles its frame will meet.
     - Bench sequences A, B, B and A, B, A and A, B, C, A, and the slot ownership model check (passed in bench run sequences; the model check passed).
   * - R6
     - serious
     - With frames A, A the second request reads the directory before the first frame's sequence number and write
       position are written back, so both frames carry the same sequence number and overwrite each other's history.
     - While a DLCI is resident its tag holds the live entry, which is written back when the slot is released. The
       directory is read only for a DLCI in no slot.
     - Bench run with long same-DLCI runs checking every sequence number, and the directory pipeline model check
       (passed in bench run history).
   * - R7
     - serious
     - A north-edge address bit driven from a controller 2 mm away, against a ``mem_clk`` driver 0.5 mm away, has
       0.17 ns of setup slack, and -0.13 ns with derating on the unshared rising and falling trees.
     - Every memory output comes from a flop beside its pad, and ``mem_clk`` from an inverter on the same leaf level
       followed by about 1 ns of delay cells. The margins are derived from the kit in ``doc/spec.rst``, section
       Budgets. With the memory bus loads of row R22 the delay cells were removed, and the flops and the inverter got
       a clock branch of their own.
     - Sign-off timing of the memory ports at both corners (run chip-signoff-02: address, control and write data met,
       one dq enable 0.086 ns short at slow after the ECO, listed in signoff/pending).
   * - R8
     - serious
     - The directory SRAM powers up with random contents, so a DLCI can have a random enable and fill and be
       compressed against random memory while the peer starts empty.
     - After ``rst_n`` the directory is cleared with 1,024 writes. Frames and ring commands wait until it is done,
       and ``READY`` shows when.
     - Four-state reset simulation, and a bench run that sends a frame in the first cycle that ``READY`` allows
       (passed in bench run lengths).
   * - R9
     - minor
     - A 1,600-byte incompressible frame becomes 1,805 bytes, more than the chip's own input limit.
     - No fallback to an uncompressed frame. The framer must accept output frames of up to 1,806 bytes, as the
       interface states.
     - Bench run with a maximum-length random frame (passed in bench run runs).
   * - R10
     - minor
     - A hash candidate that is not word-aligned needs a second word, and with one lookup a cycle about half the
       lookups are lost. The directory had no write position, so it was lost at the first wrap.
     - The decision stage lags the lookahead by at least 14 cycles. Directory entries hold an 11-bit write position
       and a wrapped flag.
     - Compression figure of the workload run, and a bench run past the 2 KB wrap (passed in bench runs workload and history).
   * - R11
     - minor
     - The frame inputs need about 1.6 ns of added delay to meet 2 ns of hold against 3.5 ns of insertion, not
       1 ns.
     - Three ``sg13g2_dlygate4sd3_1`` cells on each input (1.78 ns at the slow corner).
     - Sign-off hold on ``fin_*`` and ``fout_ready`` at both corners (met in run chip-signoff-02).
   * - R12
     - minor
     - The memory hold margin is about 2.8 ns at the slow corner, not over 4 ns, because the input pad's 0.55 ns of
       duty-cycle distortion moves the inverted edge.
     - The distortion is stated and the fixed delay allowed for it. The derated margins are in ``doc/spec.rst``. With
       13 pF on ``mem_clk`` (row R22) the clock pad itself now gives that delay.
     - Sign-off hold on the memory ports at both corners (met in run chip-signoff-02, after one delay cell on each dq
       enable).
   * - R13
     - minor
     - At 2 ns per 1.5 mm the clock run to slot 0's history takes 3.2 ns against 2.2 ns budgeted, and that bank is
       about 1.6 mm from the engine, not within 1.5 mm.
     - Buffered wire is taken as 0.5 ns/mm and the farthest bank at 1.7 mm, and the insertion budget is split as pad
       0.3, trunk 1.2, branch and gate 1.0 and leaf 0.5 ns.
     - Insertion-delay script (make insertion-delay passed: core_clk 1.79 to 3.28 ns, frame_clk 1.64 to 2.99 ns at slow,
       engine flops included) and the slot paths' sign-off timing.
   * - R14
     - minor
     - A 4 mA output pad gives 14.2 ns from clock to output at 10 pF, over 12 ns.
     - 16 mA pads on every frame and memory output.
     - Sign-off output budgets (frame outputs met in run chip-signoff-02).
   * - R15
     - serious
     - Nothing tells the ``mem_fb_clk`` side which edges carry read data. A read latency tuned for one board delay
       picks the word before or after the right one on a board with another delay.
     - The read FIFO is written on every ``mem_fb_clk`` edge, and the latency is measured with two marker words
       after every reset of the core side.
     - Bench runs at several board delays spread over one clock period, after ``rst_n`` and after ``RESET_CORE``,
       checking every word read (passed in bench run board_delay, seven delays from 0.5 to 9.5 ns).
   * - R16
     - serious
     - A soft reset that asserts asynchronously inside an SRAM's setup or hold window can let a write go through with
       a partly cleared address, for example into the memory copy of a DLCI that is not resident.
     - The soft resets assert synchronously to each domain's clock, and their nets are timed by the recovery and
       removal checks.
     - Bench run with ``RESET_CORE`` in each cycle of a drain burst, checking that no other DLCI's memory changed, and
       sign-off recovery and removal timing (met in run chip-signoff-02).
   * - R17
     - serious
     - A reset request that arrives while a context is loading could be acknowledged on a history that was never
       cleared, so the peer resynchronizes to the wrong bytes.
     - The reset state is sampled again when the slot becomes active, and a set bit starts the frame from an empty
       history with R = 1.
     - Bench run with ``RESET_REQ`` in each cycle of a load, and the slot ownership model check (passed in bench run reset_requests; the model check passed).
   * - R18
     - serious
     - If bytes entered the history at the lookahead stage, the far hash candidates (offsets 2,030 to 2,047) would be
       overwritten before their compare, and the encoder would emit matches that the decoder resolves to other bytes.
     - A new byte enters the history only at the decision stage.
     - Bench run on a wrapped history with matches at offsets 2,030 to 2,047, every output decoded (passed in bench run history).
   * - R19
     - serious
     - The committed buffer pointers jump by a whole frame at a time, so several bits change at once and a Gray-coded
       crossing can deliver a value that was never sent.
     - Each committed pointer crosses as a held word with a toggle handshake.
     - Sign-off clock-domain crossing check, and a bench run of back-to-back 3-byte and 1,600-byte frames with resets
       of each side during transfers (the unit bench of the pointer transfer passed at 40 random clock pairs; a random delay per synchronizer bit is not simulated).
   * - R20
     - serious
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is timed in neither the ``func`` nor the ``shift`` SDC, so
       capture paths, including those between domains, could fail on good parts.
     - A capture SDC at the top (the engine's capture paths are its functional ones), timed by our own flat timing
       script because the locked limits define only func and shift, and hold repaired with ``test_mode`` at 1 in the
       flow's ECO stage.
     - make flat-timing in capture mode: setup met, hold -0.258 ns at slow on one crossing (listed in signoff/pending).
   * - R21
     - minor
     - At W = 192 the engine holds 3,729 flops and the top 2,500. With four engine chains of 932 and four top chains of
       625, the longest chain is 49% longer than the shortest, and no stitching of the top can reach 10% while the
       engine's chains are fixed at 932.
     - The engine brings eight chains of 466 or 467 flops, and the top stitches its own flops in eight segments of 312
       or 313, one behind each engine chain. Every chip chain then holds about 779 flops.
     - The flow's chain report and make scan-shift-chip (passed: eight chains of 778 to 780 flops).
   * - R22
     - serious
     - ``mem_clk`` drives the SRAM's clock pin and the return branch to the board's clock buffer, about 13 pF, not the
       9 pF of a data line. Timed at 9 pF the forwarded edge comes 0.5 to 0.7 ns early at the slow corner, and the dq
       enables, whose turn-off does not depend on load, keep too little hold at the SRAM on the board.
     - The constraints load ``mem_clk`` with 13 pF and every other memory line with 9 pF, and hold at the SRAM is also
       timed with the data lines at their lightest load (4 pF). The forwarded clock lost its two delay cells and the
       enables keep one each, derived in the specification, section Data enables, and every memory pad flop and the
       ``mem_clk`` inverter hang on one clock branch of their own.
     - Sign-off output setup and hold at every memory pin at the slow and fast corners (met in run make-signoff-04,
       release 1.0; on the same database in run mem-branch-04 our one-corner sessions read +0.504 and +0.446 ns at
       slow, +1.010 and +1.840 ns at fast).
   * - R23
     - minor
     - At 9 pF a ``mem_dq`` pad pin carries about 9.3 pF against the 10 pF end of its tables, 0.7 pF of room. A longer
       trace on the board would leave the pad's characterization without anyone noticing.
     - The integration notes give the largest trace and SRAM pin capacitance per memory line.
     - DEMMIN-LZS integration notes, section Context memory (written).

Review of ECO 1 (release 1.1)
-----------------------------

The change request for ECO 1 was reviewed by reading before it was planned (rows E1 to E5). The plan, the
specification's section on ECO 1, was then read against the interface document by a reviewer who had no part in it,
before the layout script was written. The reviewer worked through the counter at a frame's completion, each reset and a
ring read, and checked the clock, scan and frozen figures against release 1.0's database and the patched RTL's netlist
(rows V1 to V5). Each fix is in the plan, and each cover names the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A 102-byte frame (payload 100) whose LZS stream is 97 to 100 bytes leaves as 103 to 106 bytes, longer than its
       102-byte copy, but comparing LZS bytes with payload bytes does not count it. A DLCI whose frames always grow
       by up to 4 bytes reads 0.
     - The count compares the output frame with its copy: LZS bytes + 6 against payload bytes + 2.
     - Every run of the patched testbench compares the register with a count taken from the frames at the pins,
       and sends nine frames from 4 bytes under to 4 bytes over their copy's length (sign-off bench and gatesim of run
       eco1-03). With the comparison at greater or equal, all twelve runs failed.
   * - E2
     - serious
     - The bench skipped every counter from ``PASS_FRAMES`` up once a core-side reset was seen, so a counter wrongly
       cleared by the core-side reset would pass every run, and equivalence would prove the netlist equal to it.
     - The bench counts expanded frames from the pins and compares the register in every run, and test=core_reset
       reads it before and after ``RESET_CORE``.
     - test=core_reset of the patched testbench, which failed, as did both random runs, on a copy whose counter
       the core-side reset clears (sign-off bench of run eco1-03).
   * - E3
     - serious
     - An incremental global route on a database read from disk left the new nets without guides in run eco-01, and
       detailed routing left them open.
     - The changed nets' wires are removed, global routing runs in full, and detailed routing keeps every other wire.
     - Runs eco1-02 and eco1-03: every new net routed, no router violation, and sign-off's routing check passed.
   * - E4
     - serious
     - The record check fails a configuration that has no rows in runs/signoff.csv, so a clean make signoff of
       ``demmin_chip-eco1`` could not pass as first ordered.
     - ECO 1 is signed off once with ``--record`` and its rows are committed before the clean run.
     - Run eco1-03, signed off with ``--record``, whose rows are in runs/signoff.csv, and the release run on its
       build (record 16 of 16).
   * - E5
     - minor
     - One clock gate with one leaf buffer drives at most 15 flops under the fanout limit of 8, and the 16 new reset
       and scan enable pins load their nets the same way.
     - The cells-added bound counts two leaf buffers, a joining buffer where needed, and the reset and scan enable
       drivers.
     - The stage's own fanout check on every pin it adds, and sign-off's electrical check (runs eco1-02 and
       eco1-03).
   * - V1
     - serious
     - ``ev_out_bytes[2]`` has 4 loads in release 1.0, and the synthesized comparison adds 5, which makes 9 against
       the fanout limit of 8. The plan added no buffer, and its bound of 152 cells left no room for one.
     - A release net that the counter's loads take over the limit gets a buffer for them. The bound is 154 with V2.
     - The stage's fanout check, which stopped the first trial on this net (run eco1-01), and sign-off's
       electrical check (runs eco1-02 and eco1-03).
   * - V2
     - minor
     - The select decodes ``address[4]`` = 0 and ``address[8]`` = 0, and both flops already drive 8 loads, so a gate
       on their outputs makes 9.
     - Those terms come, with the opposite value, from inverters that the two flops already drive. The select then
       has 7 gates (three NOR, four AND).
     - As V1 (the second trial of run eco1-01 stopped on ``address[4]``).
   * - V3
     - serious
     - The plan says the goals bound the change, but the sign-off configuration had no goal, so cells added, moved,
       removed and resized and nets rerouted were not checked, and whether filler cells count as removed was not shown.
     - The configuration has a goal for each frozen figure, and a trial run showed how the filler cells are counted.
     - Goals and frozen checks of runs eco1-02 and eco1-03 (154 cells added, none moved, removed or resized).
   * - V4
     - serious
     - The plan named bench and model patches that did not exist yet, and no run compared the counter across
       ``RESET_CORE`` or ``RESET_FRAME``, or at the bound (payload 100: LZS 95 and 96 do not count, 97 does).
     - The bench patch compares the register with a count taken from the pins in every run, with frames on both
       sides of the bound, and test=core_reset reads it around ``RESET_CORE``.
     - As E1 and E2.
   * - V5
     - minor
     - The plan named no ``--record`` run for the new configuration (as E4).
     - As E4.
     - Run eco1-03, signed off with ``--record``, whose rows are in runs/signoff.csv, and the release run on its
       build (record 16 of 16).

Review of release 1.2
---------------------

The two mends of release 1.2 (the specification's section Release 1.2) were reviewed against the interface document
by a reviewer who had no part in them, by reading the patch cycle by cycle and with a pin-level bench of the
reviewer's own on the release 1.1 and 1.2 RTL. That bench showed both faults on release 1.1 (19 frames lost to
``RESET_FRAME``, 28 ``READ_DLCI`` results that no order gives) and neither on release 1.2, over frame-side and
core-side resets aimed at the last input byte, the activation, the commit and ``frame_commit`` edges, and 215 reads
during traffic. It found no fault in the RTL. The four rows below are faults in the documents, each fixed there.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - minor
     - With the input buffer empty and ``fin_valid`` at 1, ``fin_ready`` is 0 for 20 cycles around a 16-cycle
       frame-side reset (three edges before it and one after), while Frame input said it is 0 only during the reset.
     - Frame input gives the 20 cycles and refers to section Resets.
     - The reviewer's bench (fall at edge 2047, reset from 2050 to 2066, next byte at 2068).
   * - M2
     - minor
     - With ``fout_ready`` held at 0 until both buffers are full, ``fin_ready`` is already 0 when ``RESET_FRAME``
       begins and never falls, so a reset timed from the fall of ``fin_ready`` has no start.
     - Resets, the integration notes and the specification time it from the reset's first edge, the last edge at
       which a byte can be taken.
     - Reading. Nothing is lost in that case, since no byte can be taken.
   * - M3
     - minor
     - The Resets table kept frames whose last byte was taken before ``fin_ready`` fell, and the text below it kept
       those taken up to the fall, which can be read as one edge apart.
     - Both say "at or before the reset's first edge".
     - test=frame_reset of the patched testbench, which reaches edges -1 and -2 against the first edge with
       ``fin_ready`` at 0 and requires each such frame sent and counted.
   * - M4
     - minor
     - The unit interfaces omitted ``frame_hold``, and the context protocol's activation table gave the models'
       order of tag updates without pointing to the RTL's.
     - ``frame_hold`` is listed with its test-mode behaviour, and the protocol points to its list of departures.
     - Reading.
