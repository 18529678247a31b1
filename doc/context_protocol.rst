Context protocol
================

The context manager keeps every DLCI's state in two places. The directory (1024 x 32) holds the entry of each DLCI
that is in no slot. Each of the three context slots has a tag in flops that holds the DLCI, the slot's role and a
copy of that DLCI's entry. While a DLCI is resident in a slot, its tag is the only live copy of the entry: frames and
ring commands change the tag, and the directory entry is stale until the tag is written back when the slot is
released. The directory is read only for a DLCI that is in no slot, and a load only reads the memory copy of such a
DLCI, so neither ever sees data that a slot holds newer.

An entry holds the enable, the reset state (a pending reset request and a pending resynchronization after a
core-side reset), the sequence number of the next compressed frame, the history write position and the wrapped flag.
Below, "reset pending" means either reset state bit.

Slot roles
----------

.. list-table::
   :header-rows: 1

   * - Role
     - Meaning
   * - free
     - no DLCI, the tag is invalid
   * - loading
     - the loader is filling the slot for the next frame (history and head table from memory, or a head table clear)
   * - ready
     - the next frame's context is in place (loaded, cleared or revived)
   * - active
     - the engine's slot, from activation until the next activation in another slot
   * - draining
     - waiting for the drainer or being drained to memory
   * - reviving
     - a drain in progress is being stopped because the next frame needs this DLCI

At any time at most one slot is active and at most one is loading, ready or reviving (the next frame's slot). With
two slots draining the drainer takes them one at a time.

Normal operation
----------------

Only one context request is outstanding. The parser presents the request for frame k + 1 and holds it, and the
context manager takes it right after it activates frame k. The request is judged against the roles that frame k + 1
will meet.

.. list-table::
   :header-rows: 1

   * - The next frame's DLCI is
     - Action
   * - in the active slot
     - keep: the slot stays active for the next frame and nothing moves
   * - in a draining slot whose drain has not started
     - revive: the slot leaves the drain queue and becomes ready
   * - in a draining slot that the drainer is on
     - revive: a stop goes to the drainer, the slot becomes reviving, and it is ready when the drainer answers
   * - in no slot
     - wait for a free slot, then read the directory into its tag and start the loader
   * - in a loading, ready or reviving slot
     - cannot happen with one request outstanding

When a free slot is claimed, the directory entry decides what the loader does. An enabled DLCI with no reset pending
is loaded from memory (1,536 words). A disabled DLCI, or one with a reset pending, is not loaded. Its head table is
cleared (512 writes on port B) and its fill is set to zero.

A frame is activated when its slot is ready, the engine is idle and the output buffer has room for its largest
output. At activation the enable and the reset state are sampled once more from the live tag, and they decide the
frame's mode. The table and the commit below give the models' order of tag updates. The RTL writes a compressed
frame's sequence number at activation instead (see the departures at the end of this section).

.. list-table::
   :header-rows: 1

   * - Live tag at activation
     - Mode
     - Output
     - Tag update at activation
   * - disabled
     - passthrough
     - frame copied unchanged
     - none
   * - enabled, reset pending
     - reset
     - R = 1, sequence 0, empty history
     - both reset state bits cleared, sequence 0
   * - enabled, no reset pending
     - compress
     - R = 0, the tag's sequence number, the slot's history
     - none

At activation the previously active slot, if it is another slot, becomes draining. When the engine reports the frame
done, the frame is committed, and a compressed or reset frame advances the tag's sequence number, fill and write
position. A passthrough frame changes neither the entry nor the history.

When the drainer has written a draining slot back in full, the slot is released: the tag's entry is written to the
directory and the tag is invalidated in the same cycle.

Directory pipeline
------------------

The directory's read data (7.5 ns clock to data) is registered before it is used, so a directory operation spans three
cycles. Tag compares and tag updates take one cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lookup for a request
     - Ring command
   * - t
     - compare the DLCI with the three tags, and if it is in none, read port A
     - compare the DLCI with the three tags. If it is resident, update or read the tag and finish. Otherwise read
       port A
   * - t + 1
     - the word is on the SRAM outputs
     - the word is on the SRAM outputs
   * - t + 2
     - the word is in the read register and is written into the claimed tag
     - the word is in the read register. ``READ_DLCI`` returns it. The others write the changed word on port B and
       finish

A release drives the tag's entry on port B in the cycle the drain completes, or later if it has to wait. Requests and
ring commands are held until the clear after ``rst_n`` has written every word, so no read meets a clear write.

The plan gives no other stall or bypass, and the model shows that the pipeline needs these:

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - A ring command's directory read waits while a lookup is between its read and its claim.
     - Otherwise the command sees the DLCI in no slot, changes the directory, and the claim copies the old word into
       the tag, so the command is lost.
   * - A lookup's directory read waits while a ring command is between its read and its write, including any wait
       for port B.
     - Otherwise the lookup reads the old word, or reads in the cycle of the write and gets undefined data.
   * - Port A serves one read and port B one write in a cycle. When two users want one port, either may go first.
     - The model checks both orders.
   * - A release waits one cycle if a ring command updates that slot's tag in the same cycle.
     - Otherwise the old entry goes to the directory and the tag is freed, so the command is lost.
   * - A ring update and an activation or commit of the same tag in the same cycle are merged. The ring command's
       fields are applied to the entry after the activation's or commit's change.
     - A single write port with priority loses the ring command. With the merge, a reset request in the activation
       cycle stays pending for the next frame.
   * - A request that matches a draining slot in the cycle its drain completes revives the slot, and the write-back
       is not done.
     - The request has already chosen that slot.

Special cases
-------------

Ring commands
~~~~~~~~~~~~~

``ENABLE``, ``DISABLE`` and ``RESET_REQ`` change the tag when their DLCI is resident and the directory entry
otherwise. ``ENABLE`` also sets the reset request bit. ``READ_DLCI`` returns the tag or the directory entry in the same
way, and in an activation cycle it returns the entry before the activation.

A reset request that arrives while the context is loading, or while the slot is ready, still applies to that frame,
because the reset state is sampled at activation: the frame starts from an empty history with R = 1, whatever the
loader has brought in. A reset request that arrives after activation waits for the next frame of that DLCI. A
reset frame after a load that ran in full starts with a head table read from memory, so the engine must drop every
candidate at or beyond the fill, as it does for any candidate.

The enable behaves the same way. A frame whose DLCI is disabled during its load is copied. A frame whose DLCI is
enabled while it waits is compressed from an empty history with R = 1, because ``ENABLE`` sets a reset pending.

Core-side reset
~~~~~~~~~~~~~~~

The tags are on the hard reset and survive a core-side reset, while the rest of the context path loses its state. On
the reset every valid tag gets a resynchronization pending, because the slot and the memory copy may be half
written, and every valid slot becomes draining. No request is outstanding afterwards, and a ring command that was not
finished runs again from its tag compare (every command can safely be applied twice). The parser presents the first
frame that was not committed again, and the ordinary rules apply: the frame that was being compressed finds its DLCI
in a draining slot, revives it and is compressed again with R = 1. Slots that were loading or active are drained like
any other before they are reused. Their data is not needed, but the drain keeps one path for freeing a slot.

Note that the frame that was being compressed may already have consumed the reset pending at its activation. The
resynchronization that the core-side reset sets is what makes it carry R = 1 again.

The active slot keeps its DLCI until another slot is activated. When the chip is idle and its drains have finished,
only the last frame's DLCI is resident, so a core-side reset between frames gives a resynchronization to that DLCI
alone.

Stop and drain completion
~~~~~~~~~~~~~~~~~~~~~~~~~

A stop can cross the drain's completion. The context manager must take a completion for a slot in the reviving role
as the answer to its stop: the slot becomes ready, the memory copy is complete, and the tag is not written back
because the DLCI stays resident. The drainer must drop a stop that finds it idle or on another slot. The context
manager starts the next drain only after the stop has been taken, so a late stop never meets a new drain.

Decisions
---------

The plan leaves these points open, and this document settles them:

* a disabled DLCI takes a slot like any other, with a head table clear instead of a load;
* a passthrough frame changes neither the entry nor the history, and leaves any reset pending in place;
* ``ENABLE`` sets the reset request bit (bit 13 of the ``READ_DLCI`` data);
* a core-side reset turns every valid slot into a draining one;
* a stop that crosses the drain's completion is answered by the completion, and a late stop is dropped;
* a request wins over a drain completion for the same slot in the same cycle;
* the directory pipeline has the stalls and the tag merge of the table in "Directory pipeline".

The RTL of ``context_manager`` departs from the model in four places. Each keeps the properties above, but the
models do not cover them, so the chip-level bench carries them:

* a disabled DLCI that is in no slot takes no slot and is copied at once, so an ``ENABLE`` that lands between its
  lookup and its activation leaves that frame copied (an order that the interface, section Where requests meet, leaves free);
* a compressed frame's activation advances the tag's sequence number as well as clearing its reset bits, and its
  commit writes only the fill and write position, so ``READ_DLCI`` during a frame returns the state after its
  activation;
* after a core-side reset the active slot stays active, and a loading or draining slot is released with a write-back
  of its tag (which now holds a reset pending) and no drain;
* a released DLCI that is disabled or has a reset pending is written back but not drained, because its memory copy
  is never read before the next reset empties it.

Model checking
--------------

Two Murphi models in ``model/murphi`` check the protocol at the smallest size where requests collide: two DLCIs and
three slots. ``make model`` runs both with rumur on 4 threads and writes the logs to ``build/model``. It is not part of
CI.

``slot_ownership.m`` is the message-level model. The parser's frames (up to two queued), the context manager, the
loader, the drainer and the engine exchange messages, and a message that a state does not expect is an error. Ring
``ENABLE``, ``DISABLE`` and ``RESET_REQ`` and the core-side reset can arrive at any step. A model of the peer's
decoder checks every committed frame. The properties are:

* ownership: a DLCI is in at most one slot, at most one slot is active, the drainer and the engine never share a
  slot, the directory is never read for a resident DLCI, and a load never reads the memory copy of a DLCI that a slot
  holds or that is being drained;
* data: a compressed frame uses a history equal to the peer's, and a reset frame has R = 1 and sequence 0;
* order: frames are committed in arrival order, and sequence numbers follow the peer's count;
* reset requests: the first compressed frame activated after a reset request, ``ENABLE`` or core-side reset carries
  R = 1;
* progress: from every state all queued frames can be sent (a liveness property, which also rules out deadlock).

``dir_pipeline.m`` is the cycle model of the directory and the tags. One rule is one ``core_clk`` cycle, with at most
one new event in it (a ring command, a request, a load done, an activation, a commit or a drain done) while the
pipeline stages all advance. It includes the directory clear after ``rst_n``, the SRAM read latency, undefined data
for a read and a write of one word in one cycle, and the core-side reset. A reference entry for each DLCI is changed
at the point where each command or frame takes effect. The properties are that the live copy (the tag of a resident
DLCI, the directory word otherwise) always equals the reference, that ``READ_DLCI`` returns it, that no undefined word
is used, and that from every state all ring commands and requests can finish.

Both models were cut down to run in under five minutes:

* sequence numbers are counted modulo 2, so a sequence error by an even number is not seen;
* the history is one value for each copy (stale, current, or ahead of the peer by one uncommitted frame), and the
  fill and write position are not modelled apart from the sequence number, because they change together;
* in ``slot_ownership.m`` the loader runs a command in one step, so a ring command can meet a load only while the
  command waits, and a drain or a frame is a start and an end step with other events between them;
* in ``dir_pipeline.m`` the two reset state bits are one bit, loads, drains and frames may end after any number of
  cycles (which allows more than the chip does), and the drainer's stop is not modelled.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Run time
   * - ``slot_ownership.m``
     - no error, liveness proved
     - 8,336,969
     - 268 s
   * - ``dir_pipeline.m``
     - no error, liveness proved
     - 577,872
     - 41 s

The run times are from ``make model`` on 4 threads. About half of each is the liveness check.

Counterexamples
~~~~~~~~~~~~~~~

The message model first failed on a stop that crossed the drain's completion. The plan does not cover it, and the
rules in "Stop and drain completion" are the fix. One early failure of the cycle model was the model's own: it
required ``READ_DLCI`` in an activation cycle to return the entry after the activation, which the interface leaves
free. The check now accepts the entry from before the activation.

``dir_pipeline.m`` has two switches that give the pipeline as the plan states it (``INTERLOCK`` and ``TAG_MERGE``
set to 0). With the switches at 0 the model fails in three ways, and with the write-back stall alone removed it fails
in a fourth.

.. list-table::
   :header-rows: 1

   * - Failure
     - Trace
   * - ``ENABLE`` lost
     - A lookup reads DLCI 1 at cycle t. ``ENABLE`` 1 finds no tag at t + 1 and reads too. The lookup claims a slot
       with the old word at t + 2, and ``ENABLE`` writes only the directory at t + 3.
   * - undefined word used
     - ``ENABLE`` 1 reads at t. A lookup for DLCI 1 reads at t + 2, in the cycle that ``ENABLE`` writes the word.
   * - ``ENABLE`` lost
     - ``ENABLE`` on a resident DLCI in the cycle that its frame is activated. The activation's tag write overwrites
       the enable and the reset pending.
   * - ``ENABLE`` lost
     - After a core-side reset, ``ENABLE`` on DLCI 0 in the cycle its slot's drain completes. The old entry goes to
       the directory and the tag is freed.

Four variants of ``slot_ownership.m`` were also run to show that its properties can fail. Each fails within
2,000 states:

.. list-table::
   :header-rows: 1

   * - Change
     - Property that fails
   * - the core-side reset sets no reset pending
     - data: a frame whose R = 1 activation was cut by the reset goes out again with R = 0
   * - the reset state is taken from the directory at the claim only
     - reset requests: a reset request during a load is not answered
   * - no revive, a draining DLCI is loaded again
     - ownership: one DLCI in two slots
   * - the core-side reset keeps the slot roles
     - ownership: the next request finds its DLCI in a loading or ready slot that no request owns

Bench cases
-----------

Each line is one test, for the context manager's unit bench or the chip bench. Where the bench cannot place a ring
command in an exact cycle, it sweeps the command's timing across the window and checks that every frame's outcome is
one that the interface allows.

* Frames A, B, A with the third frame's request taken as the drainer finishes A's slot: the third frame is compressed
  against A's history with the next sequence number, and A's entry is written to the directory once, later.
* ``ENABLE`` of a disabled DLCI while its frame's lookup is in progress: the frame is copied or compressed with R = 1,
  and every later frame of that DLCI is compressed.
* ``RESET_REQ`` of a DLCI in no slot, then a frame on it that arrives during the read-modify-write: the frame or the
  next one carries R = 1, and ``READ_DLCI`` before that frame shows the reset request.
* ``ENABLE`` and ``RESET_REQ`` on a resident DLCI in the cycle its frame is activated, and in the cycle of its commit:
  a later frame carries R = 1 and ``READ_DLCI`` shows the DLCI enabled.
* ``ENABLE`` on a DLCI in the cycle its slot is released (after a core-side reset, or after A, B, C): ``READ_DLCI``
  shows it enabled and its next frame carries R = 1.
* ``RESET_REQ`` and then a core-side reset while the frame with R = 1 is being compressed: the frame is sent again
  with R = 1 and sequence 0.
* ``RESET_REQ`` while the context is loading: that frame carries R = 1. ``RESET_REQ`` just after activation: that
  frame carries R = 0 and the next one R = 1.
* ``DISABLE`` while the context is loading: the frame is copied. ``ENABLE`` while a disabled DLCI's frame waits: the
  frame is compressed with R = 1.
* A core-side reset during a load, during a drain and during a revive: every DLCI that was resident carries R = 1 on
  its next frame, and no frame is lost or sent twice.
* Frame sequences A, B, B and A, B, A and A, B, C, A with long and short frames: every frame decodes with the
  peer's history and the sequence numbers count up by one.
