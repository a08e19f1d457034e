Interface
=========

Fiferail-WPQ is seen from outside through three valid/ready links on the
west edge, a DRAM write port and a DRAM read port on the east edge, a
register port and a power-fail input on the south edge, and the test
ports. This document gives everything that is observable at those ports
and registers. A testbench that follows it needs no knowledge of the
block's inside.

Clocks and ports
----------------

Every port except the register port, ``reg_clk``, ``reg_rst_n``,
``pwr_fail`` and ``rst_n`` is synchronous to the rising edge of ``clk``
(1.111 ns). The register port is synchronous to ``reg_clk`` (20 ns),
which is asynchronous to ``clk``. Every output is driven from a register,
and no output depends combinationally on an input.

================  =====  ======  ==========================================
Port              Dir    Width   Function
================  =====  ======  ==========================================
``clk``           in     1       Core clock
``rst_n``         in     1       Core reset, active low, asynchronous
``hw_valid``      in     1       Host write valid
``hw_ready``      out    1       Host write ready
``hw_addr``       in     34      Line address (64-byte line)
``hw_data``       in     512     Line data, byte ``i`` in bits ``8i+7:8i``
``hw_mask``       in     64      Byte mask, bit ``i`` for byte ``i``
``hw_poison``     in     1       Poison bit of the write
``lk_valid``      in     1       Lookup valid
``lk_ready``      out    1       Lookup ready
``lk_addr``       in     34      Line address to look up
``rsp_valid``     out    1       Response valid
``rsp_ready``     in     1       Response ready
``rsp_kind``      out    1       0 acknowledgement, 1 lookup response
``rsp_data``      out    512     Response data
``rsp_cover``     out    64      Bytes of ``rsp_data`` held by the log
``rsp_poison``    out    1       Poison flag (see `Lookup`_)
``dw_valid``      out    1       DRAM write valid
``dw_ready``      in     1       DRAM write ready
``dw_addr``       out    34      DRAM line address
``dw_data``       out    512     Write data
``dw_be``         out    64      Byte enables
``dr_valid``      out    1       DRAM read request valid
``dr_ready``      in     1       DRAM read request ready
``dr_addr``       out    34      DRAM line address to read
``dr_rvalid``     in     1       Read data valid
``dr_rready``     out    1       Read data ready
``dr_rdata``      in     512     Read data
``reg_clk``       in     1       Register clock
``reg_rst_n``     in     1       Register port reset, active low,
                                 asynchronous
``reg_req``       in     1       Register request
``reg_we``        in     1       1 write, 0 read
``reg_addr``      in     8       Byte address of a 32-bit register
``reg_wdata``     in     32      Write data
``reg_ack``       out    1       Register acknowledge
``reg_rdata``     out    32      Read data, valid while ``reg_ack`` is 1
``pwr_fail``      in     1       Power-fail warning, asynchronous
``scan_en``       in     1       Scan shift enable (0 in functional mode)
``test_mode``     in     1       Test mode (0 in functional mode)
``scan_in``       in     12      Scan chain inputs
``scan_out``      out    12      Scan chain outputs
================  =====  ======  ==========================================

Register clock
~~~~~~~~~~~~~~

A register access crosses between ``reg_clk`` and ``clk`` by a four-phase
handshake, with a two-flop synchronizer for the request in the core and
one for the acknowledge in the register domain. No phase or frequency
relation between the clocks is needed beyond the number of ``clk`` rising
edges in each ``reg_clk`` cycle, which must stay within the bounds below
in functional mode. A ``clk`` edge that coincides with a ``reg_clk`` edge
counts in the cycle that this ``reg_clk`` edge ends. At 20 ns and
1.111 ns a cycle holds 18 or 19 edges.

=======  =====================  ==========================================
Bound    ``clk`` edges a cycle  Set by
=======  =====================  ==========================================
Least    2                      A ``reg_rst_n`` pulse during an access
Most     127                    ``rst_n`` alone during an access
=======  =====================  ==========================================

A ``reg_rst_n`` pulse lowers the request at once, whether or not the core
has seen it, and the register side samples the acknowledge for its next
request two ``reg_clk`` cycles later. The core can still raise an
acknowledge for the cut-off access until its synchronizer shows the
request low, two ``clk`` edges after the fall, and this must happen
before that sample. Two ``clk`` edges in each ``reg_clk`` cycle place at
least two edges strictly between those ``reg_clk`` edges. With one edge in
each cycle, the edges can coincide with the ``reg_clk`` edges, which
leaves a single one between them, and the next access then completes on
the acknowledge of the cut-off one.

``rst_n`` applied alone clears the core's acknowledge, which the register
side may already have sampled. The register side then completes the
access and lowers its request, and the core must see the request low
before its 256-cycle initialization ends, or it carries out the access a
second time. Two ``reg_clk`` cycles after the release of the core reset
and the two synchronizer edges must therefore fit in the initialization,
which 2 x 127 + 2 = 256 edges do. With a slower ``reg_clk``, or one that
stops during such an access, the acknowledge of the second pass completes
the next access before that access is carried out.

Links
-----

The host write, lookup, response, DRAM write and DRAM read request links
follow one valid/ready rule. A transfer takes place at a rising edge of
``clk`` at which valid and ready are both 1. Once the sender raises valid
it holds valid and the payload unchanged until the transfer, except that
a reset of the sending side may drop valid without a transfer. Ready may
rise and fall freely. The block's ready outputs are registered, so the
block never makes ready depend on valid in the same cycle.

The DRAM read data return (``dr_rvalid``, ``dr_rready``, ``dr_rdata``)
follows the same rule, with the DRAM side as sender.

Host write link
~~~~~~~~~~~~~~~

Each transfer is one append of a 64-byte line. The line address is a
34-bit line address, so the byte address is ``hw_addr`` times 64. Bytes
whose mask bit is 0 carry no data and are ignored. A write with an empty
mask is appended and acknowledged like any other.

The block stamps each accepted write with the next 32-bit sequence
number, which counts up by one per write and wraps at 2^32. Every
accepted write is acknowledged exactly once on the response link, in the
order of acceptance, once DRAM has accepted both its mirror data beat and
its header (see `Mirror ring`_). The acknowledgement means that the write
survives a power loss.

Lookup link
~~~~~~~~~~~

Each transfer is one lookup of a 64-byte line and is answered by exactly
one lookup response. Lookup responses leave in the order of the lookups.

Response link
~~~~~~~~~~~~~

The response link carries both acknowledgements and lookup responses.

==============  ==========================  ==============================
Field           Acknowledgement             Lookup response
==============  ==========================  ==============================
``rsp_kind``    0                           1
``rsp_data``    bits 31:0 hold the write's  covered bytes from the log,
                sequence number, the rest   uncovered bytes 0
                is 0
``rsp_cover``   0                           bit ``i`` is 1 when byte ``i``
                                            comes from the log
``rsp_poison``  0                           0 in the base revision
==============  ==========================  ==============================

Lookup responses have priority over acknowledgements. An acknowledgement
that has waited 16 cycles for the link holds back the start of the next
walk by one cycle, which frees one response cycle for it. A lookup that
has already started keeps its latency.

In stepping A0 (the levels of releases 1.0 to 1.2) an acknowledgement's
wait has no bound once the host holds ``rsp_ready`` at 0 for some cycles,
because the freed cycle helps only when a walk start was due and the
retries come 16 cycles apart. While lookups keep coming, an
acknowledgement can wait until they stop or the host takes more response
cycles.

In steppings A1 and B0, an acknowledgement that has waited 8 cycles takes
the response link ahead of lookup responses and keeps that priority until
it is on the link. Its wait starts three edges after the edge at which the
later of its record's two DRAM beats is accepted, or at the edge at which
the previous acknowledgement is first shown, whichever is later (edge
``W``). It is then transferred at or before the second edge from ``W + 9``
on at which ``rsp_ready`` is 1: 14 cycles after ``W`` when the host takes
one cycle in three. Lookup responses keep their order. With ``rsp_ready``
at 1 no acknowledgement waits 8 cycles, so neither the priority nor the
hold-back acts and the rates and latencies are those of A0.

Lookup
------

A lookup of line ``A`` returns, for each byte ``i``, the value of the
newest entry of line ``A`` whose mask covers byte ``i``, among the entries
appended before the lookup and not retired before the lookup was
accepted. Bytes that no such entry covers have ``rsp_cover`` bit 0 and
data 0. The host merges the uncovered bytes from its own DRAM read.

An entry retired at the edge at which the lookup is accepted takes no
part. One that is retired while the lookup is under way may or may not
contribute its bytes. In either case the host sees the same value,
because the entry is retired only after DRAM has accepted its home write.

Ordering on one line:

* A lookup observes every write accepted before it.
* A write and a lookup accepted at the same edge are ordered write
  first, so the lookup observes the write.
* A lookup never observes a write accepted after it.

In the poison revision, a walk that reaches a matching entry whose poison
bit is 1 stops there without merging that entry. The response then has
``rsp_poison`` at 1, ``rsp_cover`` holds the bytes covered by newer
entries, and every byte outside ``rsp_cover`` is to be treated as
poisoned. In the base revision the poison bit is stored and mirrored, and
``rsp_poison`` is always 0.

Latency
~~~~~~~

The walk probes the entries of the line's bucket newest first, one entry
per cycle. The bucket is a fold of the line address,
``A[8:0] ^ A[17:9] ^ A[26:18] ^ A[33:27]``, so entries of other lines in
the same bucket are probed too. The walk stops when every byte of the line
is covered, when it has probed every live entry of the bucket, or when it
meets an entry retired since the lookup started. The number of probes
``P`` is therefore 1 to 8, and a lookup of an empty bucket takes one probe.

A lookup transferred at edge 0 that starts at once has ``rsp_valid`` at 1
from edge ``5 + P``, so the response can be transferred at edge
``6 + P`` at the earliest. A lookup starts at once when no other walk is
under way, no start is held back, no earlier write to the same bucket is
still waiting to be appended, and no earlier lookup response is waiting
for the response link. A waiting acknowledgement does not delay a start
until it has waited 16 cycles. The latency is 6 for a lookup that ends on
its first probe and 13 at most. A walk start is
held back for one cycle when a write or the drain has waited four cycles
for a log bank, or when an acknowledgement has waited 16 cycles.

Log capacity and bucket limit
-----------------------------

The log holds 1,024 entries and a bucket holds at most eight live
entries. A write that finds the log full, or its bucket holding eight
live entries, waits until the drain retires an entry that frees it. Every
later write waits behind it, so ``hw_ready`` falls once the two-entry
input buffer is full.

A lookup starts only once every earlier write to its bucket has been
appended (has taken its log slot, index word and count), because it must
observe those writes. It therefore also waits while such a write waits
behind the append before it, for a free mirror data slot while DRAM
stalls the write port, for room among the queued acknowledgements, or
for a log slot.

Throughput
~~~~~~~~~~

With ``rsp_ready`` and ``dw_ready`` at 1 the block accepts one write and
one lookup every three cycles indefinitely, provided the average walk
takes three probes or fewer and the probes are spread over the banks. A
stream whose walks all probe one bank is bounded by that bank instead,
and its writes then wait at most 20 cycles for the bank. DRAM write stalls of up to
``3 x MIRROR_DEPTH`` cycles (6 cycles at the default depth of 2) do not
lower that rate, and the log occupancy stays bounded, when each stall is
followed by at least six times its length in cycles without a stall
(one beat in six is spare at full rate, so the backlog of a stall of
``S`` cycles takes ``5 x S`` cycles to clear, and one more ``S`` is
margin).

DRAM write port
---------------

The block writes four kinds of beats, all 64-byte lines.

=============  ================================  ===========================
Beat           Address                           Byte enables
=============  ================================  ===========================
Mirror data    ``BASE + (S mod 4096)``           all 64
Header         ``BASE + 4096 + (S mod 4096)/2``  lower 32 for even ``S``,
                                                 upper 32 for odd ``S``,
                                                 all 64 for a pair
Home write     the entry's line address          the entry's mask
Checkpoint     ``BASE + 6144 + k``, slot ``k``   all 64
=============  ================================  ===========================

``S`` is a sequence number and ``BASE`` is the mirror region's line
address, ``RING_BASE`` times 8,192 (see `Registers`_). The region spans
6,146 lines. Ordering rules:

* Mirror data beats leave in sequence order, headers may leave out of
  sequence order (a pair before a lone header). Whether the headers of an
  even and the following odd sequence number share a beat is not fixed.
* A write is acknowledged only after both its data beat and its header
  are accepted, and acknowledgements leave in sequence order.
* The drain writes entries home in sequence order, and only entries whose
  data beat and header DRAM has accepted (replayed entries count as
  accepted). An entry is retired at the first edge after the edge at
  which DRAM accepts its home write, and never before.
* The drain writes a checkpoint after every 256 retired entries, during
  replay too. During replay the checkpoint's next sequence number is the
  one replay expects next. A checkpoint takes the place of the drain's
  next home write, so no home write is offered while a checkpoint waits.
  This also holds while the drain runs after a power fail.

Mirror ring
~~~~~~~~~~~

A header is 32 bytes, in the lower half of its beat for an even sequence
number and in the upper half for an odd one. Bit positions are relative
to the half.

========  ========  ==========================================
Bits      Field     Contents
========  ========  ==========================================
31:0      seq       Sequence number
63:32     crc       CRC-32 of the record
127:64    mask      Byte mask
161:128   addr      Line address
162       poison    Poison bit
175:163   zero
191:176   magic     ``16'h5750`` for a valid header
255:192   zero
========  ========  ==========================================

The CRC is the CRC-32 of IEEE 802.3 (polynomial ``04C11DB7``, reflected,
initial value ``FFFFFFFF``, final inversion, as computed by zlib) over an
81-byte record: the 64 data bytes (byte 0 first), the 8 mask bytes (mask
bits 7:0 first), the 4 bytes of the sequence number (least significant
first), and 5 bytes holding ``{poison, 5'b0, addr[33:0]}`` least
significant byte first. A record is valid when its header has the magic
value, its sequence number equals the expected one, and the CRC over the
data beat and the header fields equals the header's CRC.

An invalid header is written as 32 zero bytes.

Checkpoint
~~~~~~~~~~

========  ==============================================
Bits      Contents
========  ==============================================
31:0      Oldest live sequence number
63:32     Next sequence number
79:64     Magic ``16'h434B``
95:80     Zero
127:96    CRC-32 (as above) of bytes 0 to 11 of the beat
511:128   Zero
========  ==============================================

A checkpoint is valid when its magic and CRC match. Of two valid
checkpoints the newer is the one whose oldest live sequence number is
larger in serial-number arithmetic (their difference taken modulo 2^32 is
below 2^31). When neither is newer, replay may take either, since it uses
only the oldest live sequence number, and the next checkpoint may go to
either slot. The block writes each checkpoint to the slot that does not
hold the newer one, so a torn checkpoint leaves the previous one valid.
After an empty start both slots are written and the next checkpoint goes
to slot 0.

DRAM read port
--------------

The read port is used only by replay. Each read request returns exactly
one beat, and beats return in request order. The DRAM side must return
each beat within 200 cycles of the request's transfer, counting only
cycles in which ``dr_rready`` is 1. Whenever no replay runs, from the end
of reset on, the block holds ``dr_rready`` at 1 and discards every beat.
Beats that were outstanding at a reset are therefore drained during the
256-cycle initialization.

Starting up
-----------

After ``rst_n`` is released, the block clears its index and bucket counts
for 256 cycles. The host links, the lookup link and the register port
stay closed (ready and acknowledge at 0) until this initialization ends.
The host write and lookup links then stay closed until software gives one
of two start commands in ``CONTROL``:

* Replay: rebuild the log from the mirror ring (see `Replay`_).
* Empty start: discard the mirror ring and start with the sequence number
  in ``FIRST_SEQ``. The block first writes both checkpoint slots as zero
  (invalid), then an invalid header to every header beat of the ring
  (2,048 beats), then both checkpoint slots with the oldest live and next
  sequence numbers equal to ``FIRST_SEQ``, and opens the links once DRAM
  has accepted all of these writes. A power loss at any point of this
  sequence leaves the old session whole (before both slots are cleared),
  no valid checkpoint, or a finished empty start, so a later replay never
  restores part of the discarded session.

A write offered before the links open is not accepted. A start command
given in any state other than ``IDLE`` or ``NO_CHECKPOINT`` is ignored.

Replay
------

Replay reads both checkpoint slots, takes the newer valid one, and reads
records from its oldest live sequence number upward, each as one header
beat and one data beat. If neither slot is valid, replay ends in state
``NO_CHECKPOINT`` with the links closed, and software may then give an
empty start.

Each record is checked against the expected sequence number. The first
record that fails ends the replay, and ``REPLAY_STOP`` records why. Each
good record enters the log like a write with the stamped sequence number
of its header, but without a new mirror write or acknowledgement. It
counts as mirrored, so the drain retires it in order. A record whose home
write had already been made before the power loss is written home again
with the same data, which leaves DRAM as it was. Replay waits on full
buckets like any write, so it may replay any number of records.

When replay ends at expected sequence number ``E``, the block writes
invalid headers for the 2,048 sequence numbers ``E`` to ``E + 2047``.
These are 1,024 header beats, or 1,025 when ``E`` is odd. In that case
the first beat is written with the upper 32 byte enables only, because
its lower half holds the last good record, and the last beat also clears
the header of ``E + 2048``. The
sequence counter is loaded with ``E``, and the links open once DRAM has
accepted the invalidation writes. This keeps records written before the
power loss, beyond the stopping point, from being taken by a later replay
after new writes have reused part of their sequence numbers.

Power fail
----------

``pwr_fail`` is sampled through a two-stage synchronizer, so a pulse must
last at least three ``clk`` cycles to be seen. Once seen, it is held until
the next core reset, whatever the pin does. The block then:

#. lowers ``hw_ready`` and ``lk_ready`` within 16 cycles of the pin's
   rise and accepts no new write or lookup after that,
#. completes every write and lookup already accepted, including the
   mirror writes and the acknowledgements,
#. starts no new home write once no accepted write is waiting for a log
   slot (the drain keeps retiring while one waits, so that the write can
   complete, and a home write already offered stays offered until DRAM
   accepts it),
#. writes a checkpoint with the oldest live and next sequence numbers,
   once every accepted write's mirror is accepted (the oldest live
   sequence number may still count the entries whose home writes DRAM
   accepts at the edge from which the checkpoint is offered and at the
   edge before it, and a replay writes them home again), and
#. enters state ``PFAIL_DONE`` when DRAM has accepted the checkpoint.

No checkpoint is written if power fails before the sequence state has
been loaded by a replay or an empty start, so the checkpoints of the
previous session stay intact. The block then enters ``PFAIL_DONE`` at
once. A power fail during replay or during the header invalidation stops
it where it is, with no checkpoint, because the mirror then still holds
everything the next replay needs. The block enters ``PFAIL_DONE`` once
DRAM has accepted any beat it had already offered.

Resets
------

Both reset pins are asynchronous inputs. Each passes through a two-flop
synchronizer without asynchronous clear, so assertion and release both
act on a clock edge of its own domain. A reset therefore needs its clock
running. In test mode (``test_mode`` at 1) the synchronizers are bypassed
and the pins act directly as synchronous resets.

===============  ================  ======================================
Reset            Minimum low       Clears
===============  ================  ======================================
``rst_n``        8 ``clk``         Every register of the core domain: the
                 cycles            log (its entries are lost, not
                                   retired), index, counts, sequence
                                   state, mirror buffer, acknowledgements
                                   not yet sent, pending lookups, all
                                   registers of `Registers`_, and the core
                                   half of the register crossing
``reg_rst_n``    4 ``reg_clk``     The register port and the
                 cycles            register-domain half of the crossing
===============  ================  ======================================

``hw_ready``, ``lk_ready`` and ``dr_rready`` are 0 at the fourth ``clk``
edge after ``rst_n`` falls, counting the first edge after the fall as the
first, and at every later edge until the reset has been released. No
write, lookup or read beat is therefore transferred from that edge on. It
is the fifth edge when the fall comes too close to the first edge for the
synchronizer to take it there. In test mode, with the synchronizer
bypassed, it is the second edge. ``rsp_valid``, ``dw_valid`` and
``dr_valid`` are 0 within 6 ``clk`` cycles of the fall. ``hw_ready``,
``lk_ready`` and the three valids stay 0 until the reset has been released
and the initialization has ended. ``dr_rready`` is 1 again from the fifth
``clk`` edge after ``rst_n`` rises (the sixth when the rise comes too
close to the first edge), so that beats still outstanding are discarded
during the initialization. A transfer offered by the block when the reset arrives is
withdrawn. A write that was accepted but
not acknowledged may or may not be in the mirror ring, and a replay
recovers it only if both its data beat and header were accepted.

In test mode the registers of each domain sample their reset pin at every
rising edge of its clock. The tester changes ``rst_n`` and ``reg_rst_n``
within one cycle of the pin's clock at the block, no sooner than 445 ps
after a rising edge and at least 489 ps (374 ps in the 1 GHz grade)
before the next, which takes the change in every register. Sign-off
times neither bound; both rest on figures of the sign-off runs of all
ten levels at SS. Sign-off holds the paths from both pins only to one
``clk`` period (1.111 ns, 1 ns in the 1 GHz grade); the end is that
period less their least slack, with the register's setup, in shift mode
(``wpq_b0``, and ``wpq_1ghz`` in its grade), counted to the edge at the
block, which reaches each register later. The paths have no hold check;
the start lies above the latest clock arrival at a register, 374 ps for
``clk`` with the late derate (``make macro-clocks``) and 149 ps for
``reg_clk``, so the edge before has been taken when the change arrives.

Resetting one domain alone:

* ``rst_n`` alone: the register port stays up, and a register access in
  flight is carried out once. If the core had already acknowledged it, it
  was carried out before the reset, which clears its effect, and the
  register side completes it on that acknowledge. Otherwise it is carried
  out on the reset state once the initialization ends, and its
  acknowledge follows.
* ``reg_rst_n`` alone: the core keeps running. ``reg_ack`` is 0 during
  the reset. An access in flight when the reset arrives may or may not be
  carried out, but never partly or twice, and returns no acknowledge.
  After the release, the first request waits until the core has finished
  any access of the crossing that was under way.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Unlisted
addresses read as 0 and ignore writes. Writes to read-only registers are
ignored. Every access is acknowledged.

A request is presented by raising ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and is completed at the
``reg_clk`` edge at which ``reg_req`` and ``reg_ack`` are both 1.
``reg_ack`` is 1 for exactly one cycle per access, and ``reg_rdata`` is
valid in that cycle (0 for a write). The requester may present the next
request in the following cycle. While the core is running, an access
completes within 12 ``reg_clk`` cycles of its request. Accesses are carried out in the
order given.

=======  ================  ======  ========  ===================================
Offset   Name              Access  Reset     Contents
=======  ================  ======  ========  ===================================
0x00     ``ID``            RO      see text  Block identification
0x04     ``CONTROL``       WO      0         Bit 0 empty start, bit 1 replay
                                             (write 1 to start, bit 0
                                             wins), reads as 0
0x08     ``STATUS``        RO      0         Bits 2:0 state, bit 8
                                             ``pwr_fail`` seen, bit 9
                                             power-fail checkpoint accepted
0x0C     ``RING_BASE``     RW      0         Bits 20:0: mirror region line
                                             address bits 33:13
0x10     ``FIRST_SEQ``     RW      0         First sequence number of an
                                             empty start
0x14     ``NEXT_SEQ``      RO      0         Next sequence number to stamp
0x18     ``OLDEST_SEQ``    RO      0         Sequence number of the oldest
                                             live entry
0x1C     ``LIVE_COUNT``    RO      0         Bits 10:0: live log entries
0x20     ``REPLAY_COUNT``  RO      0         Good records replayed
0x24     ``REPLAY_STOP``   RO      0         Bits 1:0: 0 none, 1 bad magic, 2
                                             wrong sequence number, 3 bad CRC
                                             (of several failed checks, the
                                             first in that order)
=======  ================  ======  ========  ===================================

``ID`` gives the stepping in its low byte and is the same in both
revisions.

========  =======================================  ==============
Stepping  Levels                                   ``ID``
========  =======================================  ==============
A0        the six levels of releases 1.0 to 1.2    ``0x57505101``
A1        ``wpq_a1``, ``wpq_poison_a1``            ``0x57505102``
B0        ``wpq_b0``, ``wpq_poison_b0``            ``0x57505111``
========  =======================================  ==============

A level on which the A1 ``ID`` change could not be made on metal keeps
``0x57505101`` and says so in its release record. Stepping B0 gates the
clocks of the SRAM macros inside the block. Apart from ``ID``, nothing
changes at its ports and registers: the ports, port timing, registers,
reset values, rates, latencies and acknowledgement bound are those of A1.
Its scan chains are those of its own synthesis and
layout, with the ports and balance given in `Test`_.

``NEXT_SEQ``, ``OLDEST_SEQ`` and ``LIVE_COUNT`` may trail the link by the
up to three accepted writes that wait in the input buffer and the stamping
stage, and a checkpoint's next sequence number likewise.

``RING_BASE`` and ``FIRST_SEQ`` can be written only in states ``INIT``,
``IDLE`` and ``NO_CHECKPOINT``; other writes to them are ignored.

======  =================  ==========================================
Value   State              Meaning
======  =================  ==========================================
0       ``INIT``           Clearing after reset
1       ``IDLE``           Waiting for a start command
2       ``REPLAY``         Reading checkpoints and records
3       ``CLEAR``          Invalidating headers, writing checkpoints
4       ``RUN``            Links open
5       ``PFAIL``          Power fail seen, finishing accepted work
6       ``PFAIL_DONE``     Stopped until the next reset
7       ``NO_CHECKPOINT``  Replay found no valid checkpoint
======  =================  ==========================================

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode
both are 1 and ``clk`` and ``reg_clk`` run at 100 MHz. The scan flops form
12 chains between ``scan_in[k]`` and ``scan_out[k]``, balanced within one
flop. The flops of the reset synchronizers and the ``pwr_fail`` and
register-crossing synchronizers are not on the chains.
