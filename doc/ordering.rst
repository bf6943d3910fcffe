Combiner ordering
=================

The combiner's ordering rules are checked in two small Murphi models before
the RTL. The message model follows bursts, descriptors, slot clears and the
stream-out of one carrier. The pipeline model follows one bank cycle by cycle
with both combiners and the stream-out as requesters. ``make model`` runs both
(``make -C model/murphi`` alone also works). It needs the Debian package
``rumur``, compiles the generated C with ``cc -O2 -mcx16`` and stops a model
that runs longer than five minutes.

Each design rule below is a constant in a model. ``make model`` first checks
both models with every rule in place, then clears each rule in turn and
expects the model to report the counterexample in the table. A rule whose
removal does not fail the model fails the run.

What the models check
---------------------

================= ========================================== ==================================================
Property          Message model                              Pipeline model
================= ========================================== ==================================================
Ownership         The combiner never writes a slot that a     A read and a write never use the macro port in
                  pending stream-out has not read yet.        one cycle, reads only in even cycles, writes
                                                              only in odd cycles.
Data              Each streamed slot holds exactly the        Each stream-out read and each final word holds
                  non-dropped bursts of its own block, each   every update granted before it exactly once.
                  once, and no value of another block.
Order             Descriptors are taken in reception order,   Updates to one word are applied in grant order.
                  and every value belongs to the burst of
                  the current descriptor, in order.
Deadlock          No reachable state is stuck, and the        Every script can complete, and no request waits
                  carrier can always return to idle.          more than 6 cycles for its grant.
================= ========================================== ==================================================

A value that the combiner does not expect in its current state (a value of
another burst or epoch, or a value out of order) is an error in the message
model.

Sizes
~~~~~

The message model has one carrier with two lanes taking bursts in turn, a
registered link stage and a two-entry FIFO per lane, a two-entry descriptor
queue, two IR slots that every block reuses, one value for each RLC block in
a burst (one word a slot), burst numbers modulo 4 and one front-end reset.
Any burst can be dropped, which passes its descriptor on marked empty.

The pipeline model has one bank with two words. Combiner 0 owns word 0 and
clears it, adds 1 and 2, lets the stream-out read it, then clears it again and
adds 4. Combiner 1 owns word 1 and clears it, adds 1, 2 and 4, and the
stream-out then reads it. Each requester may raise its next request in any
cycle from the one in which its previous grant (or the event it waits for) is
seen, so every issue gap and every collision of the three requesters occurs.

Results
~~~~~~~

============== ===================== ================== ==========================
Model          States                Time (3 threads)   Result
============== ===================== ================== ==========================
message        2,555,429             35 s               no error, liveness holds
pipeline       4,394                 below 1 s          no error, liveness holds
============== ===================== ================== ==========================

What the models leave out
-------------------------

- The second carrier in the message model. Its slots are disjoint, so it meets
  the first carrier only at the banks, which the pipeline model covers.
- The scheduler's pairing of slots and descriptors and its mismatch case. The
  model takes the scheduler's output as given: a descriptor per burst in
  reception order, marked empty for a dropped burst.
- The length of the drain after a front-end reset. The model ends the drain
  only after both lanes have taken the abort and their links are empty, which
  the RTL's 32-cycle drain must cover (see Decisions).
- Core reset, BIST and test mode, which restart or bypass the whole path.
- Field layout and saturation. The pipeline model adds small powers of two
  into one value a word, so that no sum saturates.
- Decoder back-pressure and the stream-out's prefetch buffer. The stream-out
  in both models reads as soon as the rules allow.

Decisions
---------

============================ ========================================================================
Rule                         Decision
============================ ========================================================================
PARITY                       Reads are issued only in even cycles and writes happen only in odd
                             cycles, as the specification states.
HELD_FORWARD                 The add takes the held last write when its address matches, as the
                             specification states.
FORWARD_READS                Stream-out reads pass through the same forwarding mux as updates. The
                             stream-out may read a word in the read slot right after the last
                             update to it, whose write is still pending.
CLEAR_THROUGH_ARBITER        Clears are zero-writing updates that win a read slot like any other
                             request, so each reserves its write slot.
WRITE_WAITS_STREAM           The combiner waits before it writes (clears or updates) a slot that its
                             pending stream-out request still names. The request stays up until the
                             stream-out has been granted the last read of both slots.
EMPTY_STILL_CLEARS           A descriptor marked empty still clears its slots when ``newblk`` is set
                             and still starts the stream-out at position 3.
DRAIN_AFTER_ABORT            After ``job_abort`` the combiner drops its descriptor and, for 32 cycles,
                             takes and discards every value on both lane links. A flush of the link
                             FIFO alone misses the values in the boundary registers and those the
                             lane sends before it sees the abort.
============================ ========================================================================

The drain assumes that a lane sends no value of a cancelled burst later than
32 cycles after ``job_abort`` leaves the scheduler. A new burst cannot reach a
lane sooner, because the front end is re-armed only after the core is idle and
then has to write a whole burst.

The stream-out issues its word reads one at a time, at most one every two
cycles, into a four-entry buffer in front of the decoder port. The last of
the 368 word reads of a request of two blocks (370 beats) is therefore granted
at least 734 cycles after the first, while beats can leave the buffer back to
back (*izar-dem specification*, Stream-out).

Counterexamples and tests
-------------------------

======================== ================================================ ==============================================
Rule cleared             Counterexample                                   Test
======================== ================================================ ==============================================
PARITY                   An issue three cycles after another meets that   ``bank_rmw_tb``: same-word updates raised 1, 2
                         issue's write at the macro port (6 steps).       and 3 cycles after the previous issue, with a
                                                                          monitor of read and write cycle parity.
HELD_FORWARD             An update issued in the read slot after another  ``bank_rmw_tb``: same-word updates raised 1
                         one to the same word reads the word before that  cycle after the previous issue.
                         write and drops it from the sum (15 cycles).
FORWARD_READS            The stream-out read right after the last update  ``bank_rmw_tb``: stream-out read raised right
                         returns the word without it (15 cycles).         after the last update.
CLEAR_THROUGH_ARBITER    A clear written into a free write slot waits     ``bank_rmw_tb``: a clear right after the
                         while both combiners keep the write slots busy   stream-out read, and random clears from both
                         (14 cycles); with a longer wait limit, an        combiners with the 6-cycle wait check.
                         update in flight writes the old value back over
                         the clear.
WRITE_WAITS_STREAM       The next block's clear reaches a reused slot     ``comb_tb``: a new block reuses the slots
                         before the stream-out has read it.               while the decoder holds the stream-out.
EMPTY_STILL_CLEARS       A dropped first burst skips the clear, and the   ``comb_tb``: dropped bursts still clear and
                         streamed slot still holds the previous block.    stream, and a block of four drops streams
                                                                          zeros.
DRAIN_AFTER_ABORT        A value of the cancelled burst, still in the     ``comb_tb``: front-end reset in mid-burst
                         link register at the reset, is combined into     with values still in flight.
                         the first burst after it.
======================== ================================================ ==============================================

Counterexample lengths in steps vary from run to run, because the checker
runs three threads.

The unit tests are in ``tests/unit``. ``bank_rmw_tb`` drives one bank with
both combiner ports and the stream-out port against a model updated in grant
order. ``comb_tb`` runs both combiners, the eight banks and the stream-out
against a reference store written from the de-puncturing rule of the
specification, with random lane gaps, drops and decoder ready.
