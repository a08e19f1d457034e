Protocol models
===============

Two Murphi models check the protocol of the block before its RTL is final.
The message model follows the writes, acknowledgements, lookups, mirror
records, home writes, checkpoints, power fails, resets and replays between the
host, the block and DRAM, one message at a time. The pipeline model follows the
index, walk, append and drain pipeline cycle by cycle. Both are checked
exhaustively by Rumur at the smallest sizes at which requests collide.

Running the models
------------------

``make model`` checks both models and fails if either reports an error, runs
out of its time or cannot run. ``make model-faults`` builds each fault variant
(see `Fault variants`_) and passes only if the checker finds a counterexample
in every one of them. Neither target is part of CI.

Each model is translated by ``rumur`` (Debian package ``rumur``), compiled with
``-O2 -mcx16`` and run on 4 threads under a limit of 300 s. The files are
placed in ``build/model/``, one log per model or variant. A run that reaches
the limit, a verifier that stops without a result and a missing tool all count
as failures.

==================  =====================================================
Target              Passes when
==================  =====================================================
``model``           Both models report no error
``model-faults``    Every variant reports an error with its trace
==================  =====================================================

Message model
-------------

``model/messages.m`` holds the host, the block and DRAM. The block has the
states of ``STATUS`` (``INIT`` to ``NO_CHECKPOINT``), an input buffer, the log,
the acknowledgement counter, the drain, replay and the header invalidation.
DRAM holds the home lines, the data ring, the header ring and both checkpoint
slots. The block offers one DRAM write beat at a time and keeps it offered
until DRAM accepts it, so a power loss can find a beat half written.

Every step is a message or an event that the receiving state must expect.
Power fail, power loss and reset can occur in any state. A power loss tears the
beat that is offered at that moment: a data beat becomes a word with a bad
CRC, a header half or checkpoint becomes invalid, and a home line becomes
unreadable. Software gives the replay command after every reset and an empty
start after ``NO_CHECKPOINT``. After the first power event it may also give an
empty start in ``IDLE``, which discards a valid ring. The old session counts
as discarded once neither checkpoint slot is valid. DRAM may start from a blank state or from a ring
full of valid records of an earlier use.

The model checks the following.

* Data: a lookup returns the newest value written before it, and a miss leaves
  the host a home line that is at least as new. After a replay, each line holds
  the newest acknowledged value or the value of a write that was not yet
  acknowledged. ``NO_CHECKPOINT`` is reached only when no acknowledged write is
  lost.
* Order: acknowledgements leave in sequence order, and home writes leave in log
  order.
* Ownership: every record from the oldest live number of the checkpoint that
  replay would take up to the next number has its own ring slot.
* Progress: the block is never stuck, a power fail with enough hold-up time
  always reaches ``PFAIL_DONE``, and once no further power event comes the
  block can always return to an empty log with every acknowledgement sent.

Two reductions keep the state count down without losing a case. Every sequence
number is rotated by an even amount (which keeps the header pairs) so that the
oldest live number is 0 or 1, and the log is rotated so that its head is slot
0. Only one write in a run carries the value 1 and all others carry 0. An error
that returns an older value instead of a newer one is then still found, in the
run where one of the two is the marked write.

=========================  ======  =============================================
Constant                   Value   Full design
=========================  ======  =============================================
``LOG_SIZE``               2       1,024 entries
``BUCKET_LIMIT``           2       8 live entries
``LINES``                  1       34-bit line address
``RING``                   6       4,096 records
``SEQ_MOD``                12      2^32
``WINDOW``                 2       2,048 invalidated headers after replay
``CHECKPOINT_PERIOD``      1       256 retired entries
``ACK_LIMIT``              3       2^31 outstanding acknowledgements
``POWER_EVENTS``           2       unlimited
=========================  ======  =============================================

The ring is the smallest that meets the sizing rule of the mirror ring, which
the model broke when the ring was smaller. The invalidation window must cover
every record that can have been written beyond the stopping point, which is at
most the log size. The ring must hold the window plus every record that the
newer checkpoint still needs, which is the log size plus the checkpoint period.
For the design this is 2,048 >= 1,024 and 4,096 >= 2,048 + 1,024 + 256.

The message model leaves out byte masks and poison (every write covers the
whole line), the mirror buffer depth, the arbiter rank beyond the ordering
rules (the model tries every order that the rules allow), all timing including
the 200-cycle read return and the acknowledgement hold-back, register accesses
other than the start commands, and sequence numbers that wrap more than once
around the ring without a replay.

Pipeline model
--------------

``model/pipeline.m`` has one rule, the clock. In each cycle the environment
may offer a write and a lookup and may accept an offered home write. The model
holds the host write buffer, the lookup buffer, the two index words with their
forwarding register, the live counts, the log with one metadata word and one
data word per slot in two banks, the append write register, the front end of
the walk (index read and a waiting first pointer), the probe loop, the data
read one cycle behind each probe, the drain, and the reuse delay of freed
slots.

A lookup is hashed in the cycle it is accepted and reads its index word and
bucket count together in the next. Its first probe follows at once if the
probe loop is free and no start is held back, otherwise the first pointer
waits in the front end until the running walk stops. An append takes its slot,
index word and count in acceptance order. It writes the index word in the next
cycle and writes the metadata and data words in any later cycles whose bank
the walk leaves free. Once the append has waited four cycles for a bank, the
next walk start is held back by one cycle.

The model checks the following.

* Data: every lookup returns, for each byte, the newest entry of its line among
  those written before it and not taken home by DRAM before it was accepted. A
  byte is left uncovered only if no such entry exists or its home write was
  accepted while the lookup was under way.
* No walk reads a slot rewritten since its pointer was taken, and no data read
  returns a word other than the one that its probe matched.
* Bounded waits: an append gets its banks within 10 cycles, and a lookup
  leaves the lookup buffer within 10 cycles unless an earlier write to its
  bucket has no slot.
* Home writes leave in log order, and no bucket exceeds its limit.

The clock rule is always enabled, so the pipeline cannot stop. The wait bounds
stand for its progress, which the message model checks at the level of
messages.

The sequence numbers are rotated so that the drain head has number 0, and the
slots by an even amount so that the head is slot 0 or 1.

=====================  ======  ================================================
Constant               Value   Full design
=====================  ======  ================================================
``LOG_SIZE``           4       1,024 entries
``BANKS``              2       4 banks
``LINES``              2       one line in each of two buckets of one index word
``BYTES``              2       64 bytes
``BUCKET_LIMIT``       2       8 live entries
``SEQ_MOD``            16      19 bits in the metadata word
``REUSE_DELAY``        4       16 cycles
``HOLD_WAIT``          4       4 cycles
``WAIT_BOUND``         10      one walk after the hold-back
=====================  ======  ================================================

Only line 0 is looked up, and it is written with a mask of byte 0 or of both
bytes. Line 1 is written with both bytes and keeps at most one entry live.
Its entries only place the entries of line 0 in one bank. The pipeline model
leaves out the response link and the acknowledgement hold-back, DRAM write
stalls longer than the environment chooses, mirror and acknowledgement timing
(the drain may take any written head entry), the bank waits of the drain (its
reads use the macro cycles that the walk and the append leave free), tag
compares between lines that share a bucket, and empty masks. The drain's
progress is therefore not checked here. Because line 1 keeps one entry live,
the log never fills in the passing run, so the reuse delay is exercised only by
its fault variant. These limits keep the run under five minutes.

Decisions
---------

The models take the choices below. The first three are stated in the
Interface (sections Power fail, DRAM write port and Checkpoint), and the
message model shows that each is needed. The others are open in the
specification.

* A write that waits for a slot when power fails is still appended. The drain
  keeps retiring while such a write waits, and a periodic checkpoint that falls
  due is written before the next home write. Without this the power-fail
  sequence cannot finish (see fault 7 of the message model).
* A checkpoint beat takes the place of the drain's next home write, so the
  drain offers no home write while its checkpoint waits.
* When both checkpoints hold the same oldest live number, replay may take
  either, and both choices are checked.
* A lookup ignores every entry whose sequence number is not below the number
  of the first write accepted after the lookup. The metadata word carries the
  low 19 bits for this. Without it, a lookup that waits in the lookup buffer
  observes a later write to its line (fault 6 of the pipeline model).
* The next lookup reads its index word and count while the running walk still
  probes, so that walks follow each other without a gap. Its first pointer is
  protected by the reuse delay and by the count read with it.
* The bucket count is read in the same cycle as the index word, through the
  same forwarding of an append whose index write is pending.
* An append that needs a bank in the same cycle as the drain goes first.
* Metadata and data words of an append are written in separate cycles when the
  walk leaves only one of them free.

Results
-------

The figures are from ``make model`` on 4 threads. The wider pipeline run
allows two live entries of line 1, so that the log fills and the reuse delay
of 4 cycles is exercised. It is not part of ``make model`` because it takes
longer than five minutes.

=====================  ===========  ========  ==============================
Model                  States       Time      Result
=====================  ===========  ========  ==============================
Messages               10,188,070   147 s     no error
Pipeline               10,472,189   264 s     no error
Pipeline, wider run    18,891,231   460 s     no error
=====================  ===========  ========  ==============================

Every fault variant reports its counterexample within 6 s and after at most
1.7 million states. Because the verifier runs on 4 threads, the trace that it
prints can differ between runs.

Fault variants
--------------

Each model has a constant ``FAULT``. The value 0 is the specified protocol,
and every other value removes one rule. ``make model-faults`` runs all of them.

=====  ===================================  ===================================================
Value  Rule removed (message model)         Counterexample found
=====  ===================================  ===================================================
1      Links closed until a start command   A write accepted in ``IDLE`` is stamped 0 and
                                            acknowledged, and the next replay stops before it
2      Retire when DRAM accepts the home    A lookup misses the entry whose home write is still
       write                                offered and the host reads the old line
3      Invalidation after replay            A stale record written before the first power loss
                                            is replayed after the second one, over an
                                            acknowledged write
4      No power-fail checkpoint before the  A power fail while an empty start clears the ring
       sequence state is loaded             writes a checkpoint at ``FIRST_SEQ``, and the next
                                            replay takes records of an earlier use
5      Replayed records count as mirrored   Replayed entries are never retired and the
                                            power-fail checkpoint waits for them for ever
6      Empty start clears the header ring   A record of an earlier use of the module is
                                            replayed as a new one
7      The drain keeps serving a waiting    Power fail with a full log and a write waiting for
       write after power fail               a slot never reaches ``PFAIL_DONE``
8      Read beats outstanding at reset      A new replay takes a beat requested before the
       drain during initialization          reset as its first record
9      Empty start zeroes both checkpoint   A reset cuts short an empty start that discards a
       slots first                          valid ring, and the next replay restores the
                                            discarded session
=====  ===================================  ===================================================

=====  ===================================  ===================================================
Value  Rule removed (pipeline model)        Counterexample found
=====  ===================================  ===================================================
1      Probe of the unwritten slot takes    A lookup accepted after an append of the same line
       the append write register            probes the new slot before it is written and reads
                                            the previous occupant
2      Lookup waits for an earlier write    A lookup of a full bucket returns the older byte
       that has no slot                     while the newer write still waits
3      Reuse delay                          A freed slot is taken by the next append while a
                                            waiting first pointer still refers to it
4      Walk start held back after four      Back-to-back walks of one bank keep an append
       cycles                               waiting past the bound
5      Retire when DRAM accepts the home    A lookup leaves uncovered a byte whose home write
       write                                DRAM has not accepted
6      Sequence filter of the walk          A lookup waiting in the lookup buffer returns the
                                            bytes of a write accepted after it
7      Index forwarding of a pending        A write and a lookup of one line accepted at the
       append                               same edge, and the lookup misses the write
=====  ===================================  ===================================================

Testbench cases
---------------

Each counterexample becomes a case of the testbench. The case gives the
stimulus at the ports and the outcome that the testbench checks.

#. Reset, then a write offered before any start command. The write is not
   accepted until replay has ended and the links are open.
#. One write, then its lookup while DRAM holds ``dw_ready`` low on the home
   write. The lookup covers the line from the log until DRAM accepts the home
   write.
#. Write ``N`` whose data beat is withheld by DRAM while the header of ``N + 1``
   is accepted, then power fail and reset. Replay stops at ``N``, invalid
   headers are written for ``N`` to ``N + 2047`` before the links open, and a
   second power fail and replay after a new write ``N`` never return the old
   ``N + 1``.
#. Power fail during ``INIT``, during ``IDLE`` with a torn checkpoint from
   the previous session, and during the ring clearing of an empty start. No
   checkpoint beat is written, and replay afterwards recovers every
   acknowledged write and takes no record of an earlier use.
#. Replay of more than eight records of one line and of more than 1,024
   records. Replay ends and every record reaches its home line.
#. Empty start with ``FIRST_SEQ`` equal to the sequence number of valid
   records already in the ring, then a torn write and replay. Replay stops at
   the torn write and takes none of the old records.
#. Empty start in ``IDLE`` over a valid ring, with a reset after each of its
   beats in turn (both checkpoint clears, header beats, both checkpoints).
   Each later replay either restores the old session whole (reset before both
   slots are cleared), ends in ``NO_CHECKPOINT``, or finds the finished empty
   start, and never restores part of the old session.
#. Power fail with the log or a bucket full and a write waiting in the input
   buffer. ``PFAIL_DONE`` is reached and the waiting write is acknowledged
   (the outcome depends on the settlement of the power-fail rule).
#. Reset with replay read requests outstanding, and DRAM returning them as
   late as allowed. No beat requested before the reset is taken by the next
   replay.
#. Append and lookup of one line accepted at the same edge, one and two cycles
   apart, and while the append waits for a full bucket. The lookup returns the
   append's bytes.
#. Lookup of a line while an earlier write to its bucket waits for a slot. The
   lookup returns the newer write's bytes.
#. Two-probe walks of one bank back to back with an append and the drain
   needing that bank. The append and the drain get the bank within one walk of
   the hold-back.
#. Lookup held in the lookup buffer behind a running walk while a later write
   of its line is accepted. The lookup does not return the later write's
   bytes.
#. Lookup whose bucket's oldest entry is drained and its slot reused while the
   lookup's first pointer waits for the running walk. The lookup returns the
   newest bytes and no stale slot.
