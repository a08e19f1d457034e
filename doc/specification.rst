Specification
=============

Fiferail-WPQ is the write-pending queue and redo log of a NAND-backed
persistent-memory module controller. Host writes of 64-byte lines are
stamped with a sequence number and a CRC-32, appended to a 1,024-entry
log on the block, mirrored to a log region in DRAM and acknowledged once
DRAM has accepted the mirror. The drain retires the oldest entries to
their home addresses. A lookup walks the hash chain of its line, newest
entry first, and returns the bytes that the log holds with a coverage
mask. After a power loss the replay engine rebuilds the log and its index
from the mirror.

The block is one flat level, top module ``wpq``, on ASAP7 at 900 MHz. It
holds 22 SRAM macros and is planned at about 48,000 placed instances.
What is seen at its ports and registers is specified in
*Interface*. This document describes how the block is built: its units,
memories, pipelines, clocks and floorplan, with the sizes and margins that
follow from them.

Units
-----

Each unit is one module, in a file of the same name. The SRAMs, clock gates and
synchronizers stand behind wrappers.

=====================  ===================  =========================================
Module                 Instance             Function
=====================  ===================  =========================================
``host_write_if``      ``u_hw_if``          Host write link, two-entry skid buffer
``lookup_if``          ``u_lk_if``          Lookup link, two-entry skid buffer
``response_if``        ``u_rsp_if``         Response link, lookup responses ahead of
                                            acknowledgements
``walk_engine``        ``u_walk``           Bucket hash, index read, probe loop,
                                            data reads of each probe
``merge_unit``         ``u_merge``          Newest-first byte merge and coverage mask
``append_seq``         ``u_append``         Sequence stamp, CRC-32, bucket limit, slot
                                            allocation, log and index write
``crc32_unit``         (in ``u_append``     Parallel CRC-32 over one record in two
                       and ``u_replay``)    pipeline stages
``index_ctrl``         ``u_index``          Two index macros, live-count array,
                                            forwarding of in-flight updates,
                                            initialization
``log_bank``           ``u_bank0`` to       One metadata and four data macros with
                       ``u_bank3``          their port multiplexers
``mirror_buffer``      ``u_mirror``         ``MIRROR_DEPTH`` data slots and the header
                                            queue
``dram_write_arb``     ``u_dram_arb``       Mirror data, header, home and checkpoint
                                            beats onto the DRAM write port
``drain_engine``       ``u_drain``          Reads the oldest entry, writes it home,
                                            retires it, requests checkpoints
``replay_engine``      ``u_replay``         DRAM read port, checkpoint and record
                                            checks, log rebuild, header invalidation
``pfail_ctrl``         ``u_pfail``          Power-fail sequence and its checkpoint
``reg_if``             ``u_reg_if``         Register port in the ``reg_clk`` domain
``reg_cdc``            ``u_reg_cdc``        Four-phase handshake between the domains
``csr``                ``u_csr``            Control and status registers, start
                                            commands, state
``sram_256x128``       ``u_meta``,          Wrapper of one ``fakeram_256x128``
                       ``u_data0`` to
                       ``u_data3``
``sram_256x32``        ``u_index0``,        Wrapper of one ``fakeram7_256x32``
                       ``u_index1``
``clock_gate``         (per register bank)  Wrapper of the kit's integrated clock gate
``macro_gate``         ``u_meta_gate``,     Clock gate of one SRAM macro, with its
                       ``u_data0_gate`` to  enable check (stepping B0 only, see
                       ``u_data3_gate``,    `B0 power stepping`_)
                       ``u_index0_gate``,
                       ``u_index1_gate``
``sync_2ff``           ``u_pfail_sync``     Two plain flops
                       and in ``reg_cdc``
``reset_sync``         ``u_rst_sync``,      Two plain flops on a reset pin, bypassed
                       ``u_reg_rst_sync``   in test mode
=====================  ===================  =========================================

``MIRROR_DEPTH`` is the sizing parameter of the block. It is planned at 4
and may be set from 2 to 6. It is chosen after the first synthesis to bring
the placed instance count nearest 48,000, and is then frozen (see
`RTL freeze`_). The first synthesis gave 50,655 cells with 14,963
registers at a depth of 4, and about 61,000 placed cells without taps.
Depth 2 removes about 2,500 cells, so it is the setting nearest the plan,
although the block still lies above 48,000 (see `RTL freeze`_).

Memories and word formats
-------------------------

Log
~~~

The log has 1,024 entries in four banks. Entry ``i`` is held in bank
``i[1:0]`` at row ``i[9:2]``, so consecutive appends fall in different
banks. Each bank contains five ``fakeram_256x128`` macros: the metadata
macro ``u_meta`` and the data macros ``u_data0`` to ``u_data3``. Data macro
``j`` holds bytes ``16j`` to ``16j+15`` of the line, byte ``16j+k`` in bits
``8k+7:8k``. The macros have no write mask, so each write is a full word
and an entry is always written whole.

The metadata word of an entry is packed as follows.

==========  ==========  ==============================================
Bits        Field       Contents
==========  ==========  ==============================================
127:94      ``tag``     Line address
93:30       ``mask``    Byte mask of the write
29:20       ``prev``    Previous entry of the same bucket
19          ``poison``  Poison bit of the write
18:0        ``seq``     Sequence number bits 18:0
==========  ==========  ==============================================

Index and live counts
~~~~~~~~~~~~~~~~~~~~~

The bucket of a line is the 9-bit fold of its address given in
*Interface*, section Latency. The index holds the newest entry of each of
the 512 buckets in two ``fakeram7_256x32`` macros with identical contents.
Word ``w`` holds buckets ``2w`` and ``2w+1``.

==========  ============================================
Bits        Contents
==========  ============================================
9:0         Newest entry of bucket ``2w``
19:10       Newest entry of bucket ``2w+1``
31:20       Zero
==========  ============================================

The number of live entries of each bucket (0 to 8) is held in a 512 by
4-bit array of flops in ``index_ctrl``. The drain changes only this array
and leaves the index macros alone. The load on the index macros therefore does
not depend on how addresses fall into buckets, which matters because a hot
line or a 128-byte stride puts all accesses on one bucket parity (bit 0 of
the bucket is ``a[0] ^ a[9] ^ a[18] ^ a[27]``).

The live entries of a bucket are always the newest ``count`` entries of its
chain, because the drain retires in log order. A pointer to an entry that
is no longer between the drain head and the entry just probed is dead.

Mirror buffer
~~~~~~~~~~~~~

``mirror_buffer`` holds ``MIRROR_DEPTH`` data slots, each one 512-bit line
waiting for its mirror data beat, and a queue of headers. A data slot is
freed when DRAM accepts its data beat. A header waits in the queue until
its beat is accepted, alone or paired with its even or odd neighbour.
The ring addresses, header and checkpoint formats and the CRC are given in
*Interface*, section DRAM write port.

Lookup walk
-----------

Pipeline
~~~~~~~~

The table gives the registered result at each rising edge for a lookup
transferred at edge 0 that starts at once. ``P`` is the number of probes
and probe ``k`` runs from edge ``1 + k`` to edge ``2 + k``.

==========  ===================  ==========================================
Edge        Unit                 Registered result
==========  ===================  ==========================================
1           ``walk_engine``      Index macro address (bucket of the request)
2           ``walk_engine``      Metadata address of probe 1 (the bucket's
                                 newest entry)
``1 + k``   ``walk_engine``      Metadata address of probe ``k``
``2 + k``   ``log_bank``         Data macro address of probe ``k``, taken
                                 from the registered probe pointer
``3 + P``   ``merge_unit``       Merged line and coverage mask
``4 + P``   ``response_if``      Response at the west edge
==========  ===================  ==========================================

The response link then behaves as *Interface*, section Latency gives.

In probe ``k`` the metadata macro of the probed bank delivers its word, and
in the same cycle the walk selects that bank's word, compares the 34-bit
tag, updates the coverage mask and chooses the next metadata address. The
next address is the entry's ``prev`` pointer, or the first address of the
next lookup when this walk stops. A walk stops when all bytes of the mask
are covered, after ``count`` probes (``count`` read when the walk starts),
or at a dead pointer. The data macros of the probed bank are read one cycle
after each probe, matched or not, from the registered probe pointer, so no
data macro address or enable depends on the loop. The merge takes the
bytes that a matching probe holds and that no newer probe covered.

A lookup waits before its index read until every earlier append to its
bucket has taken its log slot, index word and count.

Port priority on the log banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walk has priority on all macro ports. Appends and drains use the data
macros of a bank in cycles chosen from the registered probe pointer, which
gives the walk's data reads one cycle ahead. They use a metadata macro only
in a cycle whose next probe goes to another bank, a choice made beside the
metadata macros from the next address. An append or drain that has waited
four cycles holds back the start of the next walk by one cycle. A walk
under way is not held, so the wait is bounded by one walk of at most
eight probes.

Forwarding
~~~~~~~~~~

Appends take their log slot, index word and count increment in acceptance
order. At most one allocated entry is unwritten at a time. Its metadata
word and line stand in the append's write register until both are in the
bank, and a probe of that slot takes them from the register. The select is
a compare of the registered probe pointer with the slot, made a cycle
early, so the forwarding adds one multiplexer to the loop. The index
macros' in-flight updates are forwarded in ``index_ctrl`` in the same way,
so a lookup accepted with or after an append sees the append's entry. A
slot freed by the drain is not allocated again for 16 cycles, so a walk
cannot read a slot that is being rewritten.

Loop timing
~~~~~~~~~~~

The loop runs from the metadata macro clock through its read data, the
forwarding multiplexer, the bank select, the tag compare, the coverage
test and the next-address select to the address pins of the four metadata
macros. Its budget at SS is derived below.

=====================================================  ===========
Item                                                   ps
=====================================================  ===========
Clock period                                           1,111
Setup uncertainty                                      -30
Macro access, 218 ps typical with 10% derate           -240
Macro setup                                            -55
Clock OCV on the uncommon clock paths, allowed         -10
Left for logic and wire, derated                       776
Logic and wire delay at SS before the 5% derate        740
Kept for the poison revision                           -48
Base loop, forwarding multiplexer included             about 690
=====================================================  ===========

The clock OCV is an allowance. The sign-off path report of each loop
path takes its launch and capture macro clock arrivals from the tree as
built, derated, so the loop's sign-off slack already counts the skew and
OCV between them.

The loop's wire is budgeted at 200 um from read-data pin to address pin.
The per-bank tag compare sits in the metadata pin channels next to the
read-data pins, and the bank select and next-address select sit between
the two channel mouths (see `Floorplan`_). At the planned outline the
longest loop wire is estimated at about 180 um. The figure is confirmed on
the first placement and in the routed timing at SS.

Append
------

A write is accepted when the skid buffer of ``host_write_if`` has room.
``append_seq`` stamps the next sequence number and starts the CRC-32 over
the record. In acceptance order it then checks the log's free count and
the bucket's live count, takes the next log slot, reads the bucket's word
from ``u_index0``, writes the updated word to both index macros and
increments the count. The new entry's ``prev`` field is the bucket's
previous newest entry. If the log is full or the bucket holds eight live
entries, the append waits and later appends wait behind it.

The entry is then written to its bank, data and metadata possibly in
different cycles, as the port priority allows. The record enters the
mirror buffer when its CRC is ready.

Mirror and acknowledgement
--------------------------

Each record becomes two DRAM writes: the line, written with all byte
enables as a mirror data beat, and a 32-byte header. The headers of an
even sequence number and the following odd one share a beat and are
written together when both wait. ``dram_write_arb`` ranks the beats as
follows, highest first.

#. Mirror data beats.
#. Header beats holding a pair.
#. A lone header that has waited eight cycles.
#. Home writes of the drain, and checkpoint beats, which the drain issues
   in place of its next home write.
#. Other lone headers.

Acknowledgements are queued in ``response_if`` in write order once both
beats of a record are accepted. Lookup responses have priority on the
response link. An acknowledgement that has waited 16 cycles holds back the
start of the next walk by one cycle, which leaves the link free for one
cycle.

In stepping A0 (releases 1.0 to 1.2, all six levels) an acknowledgement's
wait has no bound once the host applies back-pressure (*Interface*,
section Response link). The hold-back frees a response cycle only when a
walk start was due in the next cycle, and the 4-bit wait counter wraps,
so the retries come 16 cycles apart. With ``rsp_ready`` at 1 the walk's
three response credits allow at most three lookup responses in six
cycles, no acknowledgement waits 8 cycles, and the hold-back never fires.
Stepping A1 bounds the wait (`A1 metal stepping`_).

DRAM write port load
~~~~~~~~~~~~~~~~~~~~

At the full append rate two appends need, in six cycles, two mirror data
beats, one header beat for the pair and two home writes. That is 2.5 beats
every three cycles, and one beat in six is spare.

During a DRAM write stall the appends go on at one every three cycles,
and each fills a data slot. The data slots are therefore full after
``3 x MIRROR_DEPTH`` cycles, which is the longest stall that the host link
does not feel, provided the slots were empty when it began. Because data
beats rank first, the slots empty about ``1.5 x MIRROR_DEPTH`` cycles
after a stall ends.

The stall also leaves the headers and home writes of its cycles behind,
``2.5 x MIRROR_DEPTH`` beats in all, and the drain falls
``MIRROR_DEPTH`` entries behind. The spare beat works this off at one
every six cycles, which takes ``15 x MIRROR_DEPTH`` cycles of an
accepting port (30 cycles at a depth of 2). Stalls of
``3 x MIRROR_DEPTH`` cycles can therefore recur once every
``18 x MIRROR_DEPTH`` cycles, start to start, at the full append rate,
with nothing to spare. The specification asks for six times the stall
length between stalls (``21 x MIRROR_DEPTH`` start to start), because at
exactly the break-even spacing the occupancy still creeps up by a fraction
of an entry per stall, as the register-transfer runs showed. If stalls
come more often, the log's occupancy grows with each stall until the log
is full and ``hw_ready`` falls.

Drain
-----

``drain_engine`` takes the oldest entry once its record is acknowledged,
or at once for a replayed entry, reads its metadata word and line through
the bank's port priority, and offers the home write with the entry's mask
as byte enables. The bucket's count is decremented and the head moves
once DRAM has accepted the home write, in the cycle after the transfer
edge, and never before, because a lookup that finds the entry retired
reads those bytes from DRAM.

After every 256 retired entries the drain writes a checkpoint
(*Interface*, section Checkpoint). It does so during a replay too, with
the replay's next expected sequence number as the next sequence number,
so that the newer valid checkpoint lags the head by no more than 512
retirements (see `Replay`_).

Load and throughput
-------------------

The block takes one append and one lookup every three cycles. At 900 MHz
that is 300 million 64-byte writes a second, or 19.2 GB/s of write data.
The load on each resource at that rate is given below for ``P`` probes per
lookup.

=============================  =========================================
Resource                       Load per three cycles
=============================  =========================================
Host write link                1 transfer
Lookup link                    1 transfer
``u_index0``                   Append read and append write (2 of 3
                               cycles)
``u_index1``                   Lookup read and append write (2 of 3
                               cycles)
Live-count array               2 reads, 1 increment, 1 decrement
Metadata macros (4)            ``2 + P`` accesses (append write, drain
                               read, probes)
Data macro banks (4)           ``2 + P`` bank accesses
DRAM write port                2.5 beats
Response link                  1 lookup response and 1 acknowledgement
=============================  =========================================

The walk probes one entry a cycle, so the lookup rate holds while the
average walk is three probes or fewer, which is the case for the
workload's spread of addresses. With ``P = 3`` each bank is busy in 5 of
12 bank cycles on average. The index load does not depend on the
addresses, and the live counts are flops with no port limit.

Replay
------

``replay_engine`` owns the DRAM read port. It reads both checkpoint
slots, takes the newer valid one and reads records upward from its oldest
live sequence number, one header beat and one data beat each. A second
``crc32_unit`` checks each record. Good records enter ``append_seq``
like writes, carrying the sequence number of their header, with no mirror
write and no acknowledgement, and are marked as mirrored when written so
that the drain can retire them. They wait on full buckets like any append,
so a replay of any length cannot lock on its own records.

The first record that fails ends the replay at expected sequence number
``E``. The block then invalidates the headers of ``E`` to ``E + 2047``
before the links open, as *Interface*, section Replay gives. The width is
derived from the newest record that the lost session can have written. The
replay starts from the newer valid checkpoint, which is at most 512
retirements old, because a checkpoint is written every 256 and only the
last one can be torn. The log holds at most 1,024 entries beyond the head,
and the skid buffer and mirror slots add fewer than 10. All records of
the lost session therefore lie below ``E + 1,550``, and 2,048 leaves about
500 numbers of margin. Records above that, from earlier laps of the ring,
carry sequence numbers 4,096 away from the expected ones and fail the
sequence check. An empty start cannot bound the old session this way, so
it invalidates the whole header ring and writes both checkpoint slots
before the links open.

The window must also stay clear of the records that the newer checkpoint
still needs. This holds when the ring is at least the window plus the log
plus the checkpoint period plus one power-fail checkpoint in flight
(4,096 against 2,048 + 1,024 + 256 + 1). A change of ring size, window or
checkpoint period must be checked against this rule, because the message
model finds a lost write as soon as it is broken. For the same reason a
checkpoint takes the place of the drain's next home write, and the drain
offers no home write while its checkpoint waits, also when it runs after a
power fail.

Whenever no replay runs, ``replay_engine`` holds ``dr_rready`` high and
drops all beats, from the end of reset on. Beats still outstanding from
before a core reset therefore cannot be taken as checkpoints. The DRAM
side's response bound (*Interface*, section DRAM read port) is shorter
than the 256-cycle initialization, so all such beats have returned before
a start command can be given.

Power fail
----------

``pwr_fail`` enters through ``u_pfail_sync`` and is latched in
``pfail_ctrl`` until the next core reset. ``pfail_ctrl`` closes the host
write and lookup links and lets ``append_seq``, the mirror and the
response link finish the accepted work. The drain starts no further home
write, except while an accepted write waits for a log slot, because that
write can only be mirrored once the drain has freed its slot. Once all
accepted records are mirrored and ``hw_ready`` has fallen, ``pfail_ctrl``
requests the checkpoint from ``dram_write_arb``. ``hw_ready`` is a
register, so a write can still be transferred in the cycle after the
links close, and the checkpoint must count it. It writes no checkpoint until the sequence state has
been loaded by a replay or an empty start, so a power fail before the
start command keeps the previous session's checkpoints. The sequence is
given in *Interface*, section Power fail.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` (1.111 ns) clocks all units except ``reg_if`` and the register
side of ``reg_cdc``, which run on ``reg_clk`` (20 ns, asynchronous). A
register access crosses by a four-phase handshake. The request passes
through ``sync_2ff`` and the address, data and read data are held stable
until the other side has seen it. All paths between the two clocks are
therefore bounded to one ``clk`` period in the constraints rather than
timed, and hold is not checked on it. ``pwr_fail`` crosses into the core
domain through ``sync_2ff`` in the same way.

Register banks with an enable are clocked through ``clock_gate``,
whose test enable is ``scan_en``. In stepping B0 every SRAM macro is also
clocked through a gate (`B0 power stepping`_).

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Each pin passes through a ``reset_sync``, two plain flops with no
asynchronous clear, so both assertion and release are synchronous to the
domain's clock. All other flops are reset synchronously from that
output, because no scan flop of the kit has a reset pin. The reset reaches
the core's units through ordinary pipeline registers, timed like any
other path, and the ports reach their reset values within the bound that
*Interface*, section Resets gives. Each unit clears its logic one edge
after its reset input falls, so the ready registers of the host write,
lookup and DRAM read links are cleared from the reset input itself. They
are then 0 at the edge that clears the logic behind them. An asynchronous assertion would let the
reset reach some flops of a DRAM write transfer a cycle before others and
could issue a write with a torn address or data, so no asynchronous reset
is used anywhere in the block.

In test mode the synchronizers are bypassed and the reset pins act
directly as synchronous resets. The flops of ``reset_sync`` and
``sync_2ff`` are the only ones left off the scan chains.

After a core reset, ``index_ctrl`` clears both index macros and the
live-count array in 256 cycles, one index word a cycle in both macros.

Modes
~~~~~

==========  ==============================  ===========================
Mode        Clocks                          Settings
==========  ==============================  ===========================
``func``    ``clk`` 1.111 ns,               ``scan_en`` 0,
            ``reg_clk`` 20 ns               ``test_mode`` 0
``shift``   ``clk`` and ``reg_clk`` 10 ns   ``scan_en`` 1,
            from the tester                 ``test_mode`` 1
==========  ==============================  ===========================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, in both modes,
with 5% OCV on cells and nets, 10% on the typical-only macros, 30 ps of
setup uncertainty and 8 ps of hold uncertainty.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.2 times as tall as it is wide, filled to 53%
by standard cells and macros together. The macro area is fixed, and the
standard-cell area is measured on the first synthesized netlist, with
each flop counted as its scan twin. Until then the planned figure below
is used, which allows for some 13,700 scan flops. The measured figure
replaces it at `RTL freeze`_.

==================================================  =================
Item                                                Value
==================================================  =================
Large macros, 20 x 16.72 um x 84 um                 28,090 um2
Index macros, 2 x 8.36 um x 42 um                   702 um2
Macro area                                          28,792 um2
Standard cells, planned                             11,500 um2
Core area at 53%                                    76,020 um2
Core width, square root of area over 1.2            251.7 um
Core height                                         302.0 um
==================================================  =================

The floorplan script rounds the width to eight placement sites and the
height to eight rows, which gives a core of 251.86 um by 302.40 um at the
planned area, and adds a 1.08 um margin for the pins on each side. The
outline is fixed at RTL freeze from the measured area.

Tiers and channels
~~~~~~~~~~~~~~~~~~

The 20 large macros stand upright in two tiers of ten, flush with the
north and south core edges. All their signal pins lie on one long edge in
M4, so each tier is five pairs that face each other across a pin channel,
and the pairs stand back to back. The metadata macros turn their
read-data pins to the center band and the data macros their clock and
address pins. In the north tier the metadata macros are placed in MY and
R0 orientation and the data macros in R180 and MX, and in the south tier
the data macros are placed in MY and R0.

==========  ============================  ============================
Pair        North tier (banks)            South tier (banks)
==========  ============================  ============================
1 (west)    Data quarter 0 (0, 1)         Data quarter 0 (2, 3)
2           Metadata (0, 1)               Data quarter 2 (0, 1)
3           Metadata (2, 3)               Data quarter 2 (2, 3)
4           Data quarter 1 (0, 1)         Data quarter 3 (0, 1)
5 (east)    Data quarter 1 (2, 3)         Data quarter 3 (2, 3)
==========  ============================  ============================

The four metadata macros form pairs 2 and 3 of the north tier, next to
its middle, so the walk's loop stays within them and the strip of band
below. The sixteen
data macros are grouped by line quarter, so that the ingress fanout and
the merge select of a quarter stay local to its four macros. Quarters 1, 2
and 3 stand together in one tier. Quarter 0 is split between the two west
pairs, one above the other, closest to the host links.

A channel narrower than 14 um gets no rows, because its cells would have
no taps. The three data channels of a tier are 10.8 um wide and hold no
rows, so they serve routing alone. The channels of pairs 2 and 3 take
what is left after a setback of at least 3.0 um on each side, 16 to 20 um
each, and hold rows. In the north tier these are the metadata channels,
whose rows carry the per-bank tag compare. The widths are derived below
at the frozen outline.

===================================================  ===========
Item                                                 um
===================================================  ===========
Core width                                           244.08
Ten macros, 10 x 16.72                               167.20
Three data channels, 3 x 10.8                        32.40
Setbacks, 3.0 rounded up to whole sites              2 x 3.02
Two metadata channels, half the rest each            2 x 19.22
===================================================  ===========

The south tier takes the same channel widths, so the pairs of both tiers
line up. The setbacks and the data channels hold no rows, and no cell is
placed in them.

Center band
~~~~~~~~~~~

The band between the tiers is 302.40 - 2 x 84 = 134.4 um tall at the
planned outline, 130.1 um of rows after the 2.16 um macro halos. It
carries the east-west buses: the 600-bit ingress from the west edge to the
data macros and the mirror buffer, the mirror and home write paths to the
east edge, and the 600-bit response path to the west edge. On M4 and M6
the band has about 4,900 tracks for these.

The west part of the band holds the host link registers, the CRC of
``append_seq`` and the merge output stage. The east part holds the mirror
buffer, the DRAM write arbiter, the drain's output and the replay input.
The two index macros stand back to back just below the junction of the two
metadata pairs, 6.48 um below the north tier, with their pins facing the
two metadata channel mouths. The bank select, the next-address select and
the walk control sit between those mouths and the index macros. The
live-count array, ``append_seq`` and ``index_ctrl`` lie below them, and
the register units, ``pfail_ctrl`` and the reset synchronizers at the
middle of the band's south side, near their pins.

Pins
~~~~

================  ===========================  =======  ============
Edge              Ports                        Pins     Layers
================  ===========================  =======  ============
West              ``hw_``, ``lk_``, ``rsp_``   1,229    M4 and M6
East              ``dw_``, ``dr_``             1,162    M4 and M6
South, middle     ``reg_``, ``pwr_fail``,      106      M5
                  ``clk``, ``rst_n``, scan
================  ===========================  =======  ============

Within the band's 134 um of the west edge, pins at two-track spacing fit
1,400 on M4 (0.096 um) and 1,050 on M6 (0.128 um). Both layers are used,
so the 1,229 west pins fit with margin even where the pins of one bus are
kept together. The west and east pins are held within the band's span.
The south pins take a 14 um span at the middle of the south edge, which
falls on the mouth of the central south channel, and reach the band
through it and over the macros on M5.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7. Routes that leave a tier use M5 and M6 over the
macros, which block M1 to M4. A routing blockage covers every third M7
track over the whole die (1,283 of them in the release build) for the controller's DRAM
data bus, which runs north-south over the block. East-west routing is not
reduced by it.

M8 and M9 carry the power grid, in 1.6 um straps, a VDD and a VSS strap
every 10.8 um on each layer. The
standard-cell rows have M1 and M2 rails, joined to the grid through M5, M6
and M7 straps. On M7 the straps stand only on tracks that the block keeps.
Over the macros, via stacks go down to the macros' M4 supply stripes. The
static IR drop must stay within 2% of the supply on each rail, with each
``fakeram_256x128`` taken at 3.0 mW and each ``fakeram7_256x32`` at
1.2 mW, which is 62.4 mW of macro power with all of them active.

Clocking
--------

``clk`` enters at the middle of the south edge. The clock tree stage
builds one tree, through the clock gates, to the flops and the 22 SRAM
clock pins by standard tree synthesis with sink clustering (24 sinks a
cluster, a 30 ps skew target, BUFx4, BUFx8 and BUFx12f buffers, a BUFx12f
root, wires estimated on M5). The macros are balanced with the flops on
the same tree rather than on a separate one, to keep the hold repair on
macro inputs small. Turning the data macros' clock and address pins to
the band (`Tiers and channels`_) keeps their clock pins near the band's
rows, since the data channels have none.

The walk loop is launched and captured by metadata macros, whose clock
pins are sinks of the tree like any other, so the skew and OCV between
its launch and capture clocks are those of the tree as built (see
`Loop timing`_ for how they are counted).

The port budgets count from the mean clock arrival at the port registers,
so the insertion delay is not charged to them, but the spread of arrival
among the registers of one edge is, up to 25.5 ps in the release build
(sign-off run of release 1.0). ``reg_clk`` has a small separate tree at
the middle of the south band.

The tree is held to a skew of at most 5% of the period (55.6 ps) over the
flops and the SRAM clock pins at the slow corner, with extracted wires,
and its insertion delay is reported without a bound. The release build
has 41.4 ps of skew (sign-off run of release 1.0) and 267 to 307 ps of
insertion delay (layout-target check of release 1.3, whose A1 levels keep
that tree).

Scan
~~~~

The flops are swapped for scan flops after the floorplan and stitched into
12 chains by location after the first global placement. Where a chain
passes from the ``reg_clk`` tree to the ``clk`` tree, a lockup latch is
inserted, because the constraints bound the paths between the two clocks
and check no hold on them. ``scan_en`` is distributed by a buffer tree.
At 100 MHz and 1,192 flops a chain (release build), a full load takes
about 11.9 us.

Poison revision
---------------

The base revision stores the poison bit in the metadata word and the
mirror header and ties ``rsp_poison`` low. The revision stops a walk at a
poisoned matching entry and raises ``rsp_poison``, as *Interface*, section
Lookup gives. It changes three things:

* A new stop term, tag match and ``poison``, joins the walk's stop logic
  in the loop. The 48 ps kept in the loop budget are for it.
* The stopping probe carries a poison flag, registered with the probe, that
  keeps ``merge_unit`` from taking its bytes.
* The flag travels with the merged line to the response register and
  drives ``rsp_poison``.

The revision is made after netlist freeze as an ECO on the routed base
database. The frozen RTL and scripts stay as they are, and the RTL change
is a patch applied to a copy. Macros, pins, clock tree and power grid are
frozen, and at most 300 instances are added or moved. New flops join
existing clock gate leaves and the shortest scan chains, so the chains
stay balanced within one flop. To make this possible, the base places
spare gates beside the walk and response logic and keeps room in the rows
along ``rsp_poison``'s path. The patched netlist is proved equivalent to
the patched RTL and signed off with the same limits as the base.

1 GHz grade
-----------

The block is also built as a faster grade with ``clk`` at 1.000 ns, in
both revisions. The RTL, ``MIRROR_DEPTH``, modes, clock names, port names,
``reg_clk`` (20 ns) and the shift clock (10 ns) are those of 900 MHz, and
so are the uncertainty, derates, corners, IR drop limit, layers, reserved
M7 tracks, SLVT cap, rates and latencies in cycles, and the 300-instance
bound of the poison ECO. The grade is a drop-in for the 900 MHz block. It
keeps the outline, the pin shapes and their order, the supply pins and the
power grid, so the chip's floorplan takes either grade unchanged.

=================================  ====================  ====================
Item                               900 MHz               1 GHz
=================================  ====================  ====================
``clk`` period                     1.111 ns              1.000 ns
Host link delay, in and out        445 ps                445 ps
DRAM port delay, in and out        555 ps                555 ps
Register crossing bound            1.111 ns              1.000 ns
Shift budgets, host and DRAM       4.005 and 4.995 ns    4.450 and 5.550 ns
Walk loop reserve                  48 ps                 48 ps
Host and DRAM port buffers         placed freely         beside their pins
=================================  ====================  ====================

The port delays are those of the protocol layer and of the wire across
the die, which do not get faster with the block, so every port path loses
the whole 111 ps of the shorter period. In shift mode the budgets stretch
with the tester's clock.

The walk loop is every path into the metadata macros' address pins, from
their read data and from ``u_walk.probe_ptr`` through the forwarding
select. The base of the grade keeps the 48 ps reserve for the poison
revision's stop term on both start points, so the repairs of the layout
take the metadata macros' clock pins with 48 ps of setup uncertainty more
than the constraints give. The grade's pins are placed from the 900 MHz
floorplan's pin plan, and the buffers of the host and DRAM ports are held
beside their pins, so that the long wire from each port to its logic is
driven by the block. SLVT cells are free to synthesis and repair within
the cap of 35% of the cells.

Compact derivative
------------------

The 900 MHz block is also built in a smaller outline for a chip that has
less room for it, in both revisions. The RTL, ``MIRROR_DEPTH``, modes,
clocks, ports, constraints, limits and targets are those of 900 MHz. The
outline is 1.2 tall by 1 wide at 65% starting utilization, counted as at
RTL freeze over the frozen 9,098 um2 of cells and 28,792 um2 of macros,
and rounded as the base's floorplan rounds.

=================================  ====================  ====================
Item                               900 MHz base          Compact derivative
=================================  ====================  ====================
Starting utilization               53%                   65%
Core                               244.08 x 293.22 um    220.32 x 264.60 um
Die                                246.24 x 295.38 um    222.48 x 266.76 um
Die area                           72,734 um2            59,349 um2
Tier setbacks                      3.0 um or more        3.02 um
Data pin channels                  10.8 um, no rows      9.40 um, no rows
Metadata pin channels              16 to 20 um, rows     9.40 um, no rows
Band between the tiers             121 um of rows        92.3 um of rows
West pins per um of band           10.2                  13.3
=================================  ====================  ====================

The ports keep their edges and their order along each edge, so the
protocol layer and the DRAM controller keep their bus order. The pin
positions are new. Each edge's pins are spread over the band in the order
that the 900 MHz floorplan gives them, on every second M4 and M6 track
(1,682 slots for 1,229 west and 1,162 east pins). The south pins keep
their shapes and are moved by whole M5 tracks to the middle of the new
edge. The host and DRAM port buffers are held beside their pins.

Ten 16.72 um macros take 167.2 um of the 220.32 um core, which leaves
53.1 um for two setbacks and five pin channels of 9.40 um. No channel can
hold rows, because a row under 14 um gets no tap. The metadata macros
therefore lose their widened channels, and the walk's per-bank compare
moves into the band below the metadata pair. Every macro, the metadata
macros included, turns its clock and address pins to the band, so that
each macro clock pin is about 3 um from the band's rows instead of 86 um.
A leaf buffer driving two metadata clock pins at the far end of a 9.4 um
channel would see about 1.65 kohm and 15 fF of M5, about 260 ps of slew
against the macro's 227 ps limit. The metadata read data then leaves the
macro 47 to 84 um up the channel, which lengthens the loop's macro start
by about 15 ps and shortens its address wire.

The east-west buses are the routing budget. The ingress and mirror,
response and DRAM read buses can put up to 2,400 bits across one column.
At the index pair's column the band offers about 1,050 M4 and 1,230 M6
tracks after the M6 straps, because the pair blocks M1 to M4 over 42 of
its 92 um, and the tiers offer about 2,240 more M6 tracks over the
macros, less their own nets. The router takes the share of the buses that
the band cannot hold over the tiers on M6. The index pair stands, as in
the base, back to back below the edge between the two metadata pairs.
There the global route puts the fewest nets through the band at the
pair's column and exceeds the adjusted capacity on the fewest gcell edges
of the three places tried (``runs/``, compact derivative).

The base of the derivative keeps the 48 ps reserve for the poison
revision's stop term on both start points of the walk loop, as the 1 GHz
grade does. The poison ECO is the same script on the routed compact base,
with its repair margin set from the compact base's loop slack less 48 ps.
The paths into and out of the registers that the ECO adds are held to
the base's 5 ps hold margin, with delay cells ahead of any register input
on them that misses it. The ECO judges hold on placement estimates, which
read a chain neighbour's clock about 10 ps early against the extracted
tree, so its target on them is 15 ps.

A1 metal stepping
-----------------

Stepping A1 is a metal-only change of both 900 MHz revisions. The routed
databases of release 1.0 are stepping A0. A1 changes the metal and via
layers alone: every cell of the routed A0 database keeps its master, place
and orientation, taps, end caps, fill and spares included, so that the A0
base-layer masks are reused. It is two levels, ``wpq_a1`` made on the
routed ``wpq`` and ``wpq_poison_a1`` made on the routed ``wpq_poison``,
each with the 900 MHz limits, constraints, modes, clocks, ports and outline
of ``wpq``. The 1 GHz grade and the compact derivative stay at A0.

=================================  ==========================  ==========================
Item                               A0                          A1
=================================  ==========================  ==========================
Waiting acknowledgement            after 16 cycles of waiting  after 8 cycles of waiting
                                   the next walk start is      the acknowledgement takes
                                   held back by one cycle;     the response output ahead
                                   the 4-bit counter wraps     of lookup responses until
                                                               it is loaded
``ID`` register                    ``0x57505101``              ``0x57505102``, the low
                                                               byte being the stepping
=================================  ==========================  ==========================

The change
~~~~~~~~~~

The RTL change is ``eco/a1/rtl.patch``, applied to a copy of the sources
after the poison patch for the poison revision. The A0 sources, scripts
and databases stay as released.

* ``ack_wait`` counts the cycles in which an acknowledgement is pending and
  not loaded, as before, but bit 3 is held once reached:
  its next value is ``ack_wait[3] | &ack_wait[2:0]`` until the
  acknowledgement is loaded or none is pending, and bits 2:0 count on.
* While bit 3 is set, the queue of lookup results counts as not ready.
  ``load_lookup`` and the output data select are then held off, and
  ``load_ack`` is taken whenever the output register is free.
* ``ID`` reads ``0x57505102``: bit 0 loses the address-0x00 term and bit 1
  gains it.

The one-cycle walk hold-back of A0 stays. It fires only when an
acknowledgement has waited 15 cycles, which at A1 means that the host has
given fewer than two ``rsp_ready`` cycles in the seven since the
acknowledgement took priority; the held-back start then delays a lookup
response that would in any case queue behind the acknowledgement, so it
neither helps nor harms the bound. Removing it would change a register's
input for no gain, and with ``rsp_ready`` at 1 neither the hold-back nor
the priority fires, so the rates and latencies of the targets are those
of A0.

The bound
~~~~~~~~~

An acknowledgement joins the queue of ``response_if`` three edges after
the edge at which the later of its record's two beats is accepted on the
DRAM write port. Its wait starts at that edge, or at the edge at which the
previous acknowledgement is first shown on the response link
(``rsp_valid`` at 1 with ``rsp_kind`` at 0), whichever is later; call it
edge ``W``. At A1 it is transferred at or before the second edge from
``W + 9`` on at which ``rsp_ready`` is sampled at 1: priority is taken at
edge ``W + 8``, the first such edge transfers any lookup response that
holds the output register and loads the acknowledgement, and the second
transfers it. With one ``rsp_ready`` cycle in every three the bound is 14
cycles after ``W``; with ``rsp_ready`` random at 50% it depends on the
draw (24 cycles in the cycle model's case). The bench run ``backpressure``
checks the bound on given ``rsp_ready`` patterns, each with lookups at the
full rate and writes behind them, and the A0 RTL fails it.

Metal-only rules
~~~~~~~~~~~~~~~~

New logic comes only from the spare gates that A0 placed in three groups
(``walk``, ``merge`` and ``response``, at the middle of ``u_walk``,
``u_merge`` and ``u_rsp_if``, 36 gates each: four NAND2, four NOR2, three
AND2 x2, three OR2 x2, two each of AOI21, OAI21, AO21, OA21 x2, AO22,
AOI22 and XOR2, four INV and four BUF x2, with a TIELO cell), whose inputs
are taken off their tie cell, and from rewiring inputs of existing cells,
including cells that the change leaves without a function. The poison
revision has used three spares of the ``walk`` group. No cell is added,
removed, moved or resized; a tie cell that loses its loads stays. No
sweep, filler removal, placement or repair step runs. The changed nets are
routed incrementally, on M1 to M5 where they reach, and every other wire
stays. The clock tree, scan chains, pins, outline, M8, M9 and the kept M7
tracks are unchanged. The stage that makes the edit stops with a message
rather than add a cell, so a change that needs a register, or a gate that
no spare provides, cannot pass it.

Setup, hold, slew and capacitance are met by the choice of spares and by
routing alone, with a spare buffer as delay where hold needs it, and are
timed on the extracted parasitics of the routed result. The ``ID`` path
runs from ``u_reg_if.request_addr`` in the ``reg_clk`` domain to
``u_reg_cdc.rdata`` in the ``clk`` domain under the register crossing's
1,111 ps maximum delay; its hold is not timed.

A leg is a wire between a cell near ``csr`` and a spare group. The plan
put ``csr`` on the south side, 110 to 200 um from every spare group, with
x1 cells as the only drivers there; an x1 cell reaches its 320 ps
transition limit at SS at about 27 fF, about 110 um of M4 or M5 with the
net's own loads, so slew and capacitance, not delay, decide whether the
``ID`` change can be made. The legs are therefore measured on both A0
databases before the edit, with their drivers, sizes, loads and the slew
each would give at SS. Outgoing legs are taken from the strongest existing
drivers and are as few as possible, and every return leg is driven by an
x2 spare. If no arrangement meets the slew, capacitance and fanout limits,
the ``ID`` change is not made on that level, ``ID`` stays ``0x57505101``,
and the miss is listed with the leg lengths and what the next all-layer
stepping needs. Neither a new cell nor a relaxed limit makes it.

The routed netlist of each A1 level is proved equivalent to its patched
RTL, and the masks that differ from A0 are listed from a layer-by-layer
comparison of the A0 and A1 GDS files.

The edit
~~~~~~~~

The same edit serves both revisions, since the poison ECO kept the base's
names (``eco/a1/metal.tcl``).

* A ``walk`` spare ``OR2x2`` takes the lookup queue's empty term and bit 3
  of ``ack_wait`` and drives what that term drove, so ``load_lookup``,
  ``load_ack`` and the data select (in the poison revision the
  ``rsp_poison`` select too) see the queue as empty while bit 3 is set.
* Two inputs of the ``AO33`` that computes the next bit 3 move, so that it
  gives ``bit 3 | carry`` in place of ``bit 3 ^ carry``.
* The ``AO32`` of ``ID`` bit 0 takes its own A2 net in place of the
  address-0x00 term.
* A ``merge`` spare ``OR2x2`` adds the address-0x00 term, with its access
  enable, to the last AND term of bit 1's multiplexer, whose other input is
  the same enable.

The ``csr`` read multiplexer stands in the band, 44 to 89 um from the
spare groups rather than the 110 to 200 um of the plan. Every leg meets
the slew, capacitance and fanout limits, so the ``ID`` change is made on
both levels. The stepping changes M2 to M5 and V1 to V4.

B0 power stepping
-----------------

Stepping B0 is an all-layer stepping of both 900 MHz revisions that gates
the clocks of the SRAM macros to cut the block's power. It is two levels:
``wpq_b0``, a new synthesis and layout of the A1 function with the gates,
and ``wpq_poison_b0``, the poison ECO made on the routed ``wpq_b0``. Each
level has the limits, constraints, modes, clocks, ports and outline of
``wpq``, and in addition a power target on the ``workload`` run and the
targets of the A1 acknowledgement bound. B0 is a drop-in for A0 and A1,
with the same outline, pin positions and order, supply pins and M8 and M9
grid. The eight released levels stay as released, and the 1 GHz grade and
the compact derivative stay at A0.

=================================  ==========================  ==========================
Item                               A1                          B0
=================================  ==========================  ==========================
Waiting acknowledgement            priority after 8 cycles of  the same function,
                                   waiting, made with spares   synthesized
                                   on the A0 layout
Clock of each SRAM macro           a leaf of the tree, every   through a separate gate,
                                   cycle                       enabled in the cycles in
                                                               which the macro may be
                                                               accessed
``ID`` register                    ``0x57505102``              ``0x57505111``
=================================  ==========================  ==========================

In the low byte of ``ID`` the high nibble is the all-layer revision (0 for
A, 1 for B) and the low nibble is the metal revision plus one.

Macro clock power
~~~~~~~~~~~~~~~~~

The macros' Liberty charges 1.345 pJ on each rise and each fall of the
clock pin whatever ``ce`` is, which is 2.42 mW per macro at 900 MHz. A
macro that is clocked and not accessed therefore costs as much as a busy
one. The A0 power on the sign-off workload is 141.1 mW (est., release run
of 1.0), made up of three terms.

=================================  ========
Term                               mW
=================================  ========
Limits' macro figures              62.4
Macros' Liberty                    58.2
Standard cells                     20.5
Total on the ``workload`` run      141.1
=================================  ========

The limits' macro figures (20 x 3.0 + 2 x 1.2 mW) are added by sign-off
to every macro instance whatever its activity, so gating leaves them as
they are. Of the 58.2 mW in the macros' Liberty, 53.2 mW is the clock pin
charge of the 22 macros, 2.9 mW their leakage (0.13 mW each) and 2.1 mW
the energy of their other input pins. Gating acts on the clock pin charge
alone, in the cycles in which a macro is not accessed.

Gate enables
~~~~~~~~~~~~

Each of the 22 macros is clocked through a separate ``macro_gate``,
whose test enable is ``scan_en`` as for the register gates. The enable of
a gate must be 1 in every cycle in which its macro's ``ce`` is 1, and it
must be known early enough that the gate's setup does not stand on the
walk loop.

In A0 and A1 a probe reads all four data macros of its bank at the edge
after the metadata read, whether or not it matched. In B0 a probe reads a
data macro only if the probe matches and still has bytes to give in that
macro's quarter of the line. ``walk_engine`` computes this as
``walk_quarter``, whose bit ``q`` is 1 when the tag matches and some byte
of quarter ``q`` is in the probe's mask and not yet covered. A data
macro's ``ce`` is its bank's walk select (``walk_data_sel``, from the
registered probe pointer) with its bit of ``walk_quarter``, or an append
write or drain read request to the bank, and its gate takes that ``ce`` as
the enable. The reads that are removed are those whose bytes the merge
would discard. The ``walk_quarter`` path starts at the metadata read data
and ends at the data macros' ``ce`` pins and gate enables. It is not on
the loop, although it loads the loop's tag compare and coverage test.
``walk_quarter`` is built from the match and the mask rather than from the
bytes that the merge takes, so a revision that takes fewer bytes still
reads a superset of them.

The index macros' gates also take their macro's ``ce`` as the enable.
The index controls of ``index_ctrl`` come from its pipeline registers, so
these enables are early.

The metadata macros' ``ce`` holds the walk's stop decision
(``walk_continue``), the last signal of the loop, and an enable taken from
it would put the gate's setup on the loop. The metadata gates therefore
take a superset of ``ce`` that is known from registers and the index read
data. The enable of bank ``b`` is 1 in any of these cases:

* A walk is in progress (``walk_active``, which is the registered
  ``probe_valid``).
* A walk starts in bank ``b`` (``walk_start_sel``). The start bank comes
  from the index read, off the loop.
* An append write (including a replayed record) or a drain read requests
  the metadata macro of bank ``b``.

Every metadata ``ce`` falls under one of these, because the walk can
continue into a bank only from a probe in progress (``walk_continue``
implies ``probe_valid``).

Enable check
~~~~~~~~~~~~

A gate that suppresses an edge at which its macro's ``ce`` is 1 loses a
read or a write without a sign at that moment, and the error may show only
many cycles later. ``macro_gate`` therefore checks at each rising edge of
the ungated clock that ``ce`` implies the enable, and the simulator
reports an error when ``ce`` is 1 and the enable is 0 or unknown. The
check stands in the RTL, outside synthesis, because the testbench also
runs on netlists whose internal names differ. The netlists are proved
equivalent to the RTL.

For the metadata macros the enable is a separate term, and a mutant that
drops one of its sources must fire the check. For the data and index
macros the enable is ``ce`` itself, so the check cannot fire, and a mutant
of their ``ce`` sources must be caught by the testbench's functional
checks. ``make b0-mutants`` runs mutants of each kind of enable, and
``make b0-mutants-bad`` is its bad case.

Gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

The macro gate is a node of the clock tree, not its leaf driver. An
ICGx1, the cell of ``clock_gate``, at the macro's 25 fF clock pin would
give about 180 ps of delay and 357 ps of slew at SS before any wire, against the macro's 227 ps slew limit and the
27 to 29 ps of the A0 leaves. ``macro_gate`` therefore uses
``ICGx4_ASAP7_75t_L``, and the tree may add buffers after it. Repair
sizes each gate to its load, and where the macro's pin lies along a
channel the gate drives one clock buffer at the mouth of the channel. The slew at
every macro clock pin and the gate cell's own transition limit must be met
at SS, and ``make macro-clocks`` reports the slew and arrival at each
macro clock pin with the place of each gate.

The 55.6 ps skew target covers the macro clock pins as well as the flops.
In the 900 MHz base the macros arrive at 311.5 to 333.2 ps and the
registers at 299.6 to 344.7 ps (run record of the compact derivative), so
the latest macro has about 22 ps of room, while one gate stage is about
66 ps. The tree therefore balances the gated macro pins with the
registers and takes the gate's delay out ahead of the gate. A macro clock
must not arrive later than that window allows, because every path that
the macro launches would lose the difference.

Each data macro's gate stands at the band edge, at the mouth of its
macro's pin channel, and its gated clock runs up the channel. A bank's
four data macros stand apart along the tiers, since the macros of one line
quarter stand together, and the data channels hold no rows for a gate. The
floorplan, macro places, pins, grid and spare groups of A0 are kept unless
a budget calls for a change. Because a gate's clock pin is ahead of its
macro's clock pin by the gate stage, an enable path has about that much
less time than the macro's ``ce`` path.

Each metadata macro also has a separate gate, so a loop path from one
metadata macro to another has both gates on the uncommon part of its
clock path, with about 5% of each gate's delay as OCV on each side. One
gate for a metadata pair, enabled by the OR of both enables, is the
alternative, and the choice is judged by the loop's slack and by the
power.

In the base, the 48 ps reserve for the poison stop term holds on both
start points of the loop (the metadata read data and ``u_walk.probe_ptr``)
and on every other path launched by the metadata read data, whose register
endpoints include ``u_walk.probe_ptr``, ``probe_valid`` and the merge's
take. ``make meta-paths`` reports the paths from the metadata read data
to every endpoint of a sign-off run, in either revision.

Power estimate
~~~~~~~~~~~~~~

The plan's estimate comes from the workload's rates. With one append,
one lookup and one drain every 2.43 cycles and 1.69 probes to a lookup, a
data macro is accessed in about 38% of cycles before the quarter select,
since every append, drain read and probe uses all four data macros of a
bank. A metadata gate is enabled in about 80 to 90% of cycles, because a
walk is in progress in about 70% of them and walk starts, appends and
drain reads add to that. An index macro is clocked in about 82% of
cycles, because each append reads and writes the index and each lookup
reads it. The macros' Liberty power then falls from 58.2 mW to about 31
to 32 mW, and the workload power to about 114 to 115 mW before the
gates' own power. That leaves no margin against the power target, so the
quarter select of the data macros is taken from the start.

The duty of each enable is measured on the A1 workload trace before
layout, with the gain of each lever (``make b0-duty``). The power target
is 115 mW or less on both B0 levels, on the same ``workload`` run as A0
with the same window and macro figures, and the power is split by group
(macros, registers, clock tree and gates, buffers and inverters, other
logic) for A0 and B0. Any other lever, such as gating wide register
banks, is taken only with its measured gain.

==============================================  ========================  ==========================
Figure                                          Plan's estimate           Measured, sustained
                                                                          (whole run)
==============================================  ========================  ==========================
Data macro clock duty, without quarter select   about 38% of cycles       34.4 to 35.1% (25.1 to
                                                                          25.5%)
Data macro clock duty, with quarter select      not estimated             27.4 to 28.3% (20.3 to
                                                                          20.9%)
Metadata macro clock duty                       80 to 90% of cycles       78.7 to 79.7% (55.8 to
                                                                          56.8%)
Index macro clock duty                          about 82% of cycles       82.4 to 82.8% (59.7 to
                                                                          60.9%)
Macros' Liberty power                           31 to 32 mW, without      20.4 mW
                                                quarter select
Workload power, ``wpq_b0``                      114 to 115 mW, before     103.5 mW (est.)
                                                the gates' own power
Workload power, ``wpq_poison_b0``               not estimated             103.5 mW (est.)
==============================================  ========================  ==========================

The duties come from ``make b0-duty`` on the ``workload`` run, whose
whole run is the window of the power check and whose sustained window is
that of the bench's rates. The power figures come from sign-off ``power``
of each level (B0 run record, and the mend's for the revision, on
``test=workload,poison``). The plan's figures were taken at the
sustained rates, so the whole run, which includes start-up and the drain
at its end, gives lower duties and is what the power figure reads.

Every other target of the 900 MHz block holds on both B0 levels: setup at
SS and hold at FF, the port budgets, skew, IR drop, the SLVT cap, layer
use and the kept M7 tracks, the 12 balanced chains, the rates and
latencies, and the A1 acknowledgement bound.

Sources and testbench
~~~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/b0/rtl.patch``, applied to a copy of the sources
after ``eco/a1/rtl.patch``, and for the poison revision after the poison
and A1 patches. It adds ``macro_gate`` and changes ``log_bank``,
``index_ctrl``, ``walk_engine``, ``wpq``, ``csr`` and the file list. The
sources in ``rtl/`` are unchanged, so all eight released levels still
build from the same checkout to the same databases. An edit of ``rtl/``
in place would reach all eight and stop the A1 patch from applying.

B0 is a new synthesis and layout, so the testbench runs in full on both
B0 levels. The locked testbench files stay as they are. The B0 testbench
is the A1 testbench with the ``ID`` of B0, as a separate patch in
``eco/b0/``.

Poison revision
~~~~~~~~~~~~~~~

The poison ECO is made on the routed ``wpq_b0`` under the rules of the
A0 revision: at most 300 instances added or moved, with macros, pins,
clock tree and power grid frozen. Its stop term changes
``walk_continue``, which reaches the metadata ``ce`` but no gate enable.
A data enable built from the base's match and mask stays a superset of
what the revision reads, because a read whose bytes are not taken does no
harm, so the ECO need not touch it. Any enable logic that the ECO does
change counts in its 300 instances. The gates are cells of the clock
tree, which the ECO keeps frozen, so they stay as they are.

Verification
------------

A self-checking testbench (``tb/wpq_tb.sv``) drives all ports and checks
all outputs against a SystemVerilog reference model that runs in lockstep
with the RTL. The model is written from *Interface* and this document. It
holds the log's contents, the DRAM image of the mirror ring, the
checkpoints and the home addresses, and predicts each response,
acknowledgement and DRAM beat as the RTL transfers it, over long random
streams of writes, lookups, stalls and resets. The method follows the
cross-level comparison of an RTL design with a reference model over
endless random streams in *Towards Comprehensive Verification of Hardware
and Software for RISC-V based Embedded Systems* (section 2, Cross-Level
Processor Verification), and the per-step state comparison against a model
in *A formal-based approach for efficient RISC-V processor verification*
(section 3.1, An end-to-end approach).

The bench selects a run with ``+test=NAME``.

================  ================================================================
Run               Contents
================  ================================================================
``workload``      Sustained random writes and lookups at full rate over a
                  spread of addresses, with activity for power
``stalls``        Repeated DRAM write stalls of ``3 x MIRROR_DEPTH`` cycles at
                  the spacing derived in `DRAM write port load`_, with the log
                  occupancy checked to stay bounded
``hazards``       Writes and lookups of one line in the same cycle and one and
                  two cycles apart, on full buckets, on hot banks, across a
                  drain held by a DRAM stall, and lookups every cycle against
                  pending acknowledgements
``hot_lines``     A single hot line and a 128-byte stride at full rate
``latency``       Lookups with an idle walk engine, each timed against
                  ``5 + P`` cycles, for one to eight probes and empty buckets
``resets``        Each reset alone and both together at their minimum length,
                  in mid-traffic, in every cycle of a DRAM transfer and of a
                  register crossing, from a random start state, with an access
                  in the first cycle after each reset ends
``replay``        Power loss, replay and restart, including torn records, more
                  than eight records of one line, more than 1,024 records, an
                  empty start, and repeated losses
``power_fail``    Power fail in each state, including before the start command
                  and during replay and header invalidation
``registers``     All registers, access rules by state, and resets of one
                  domain during an access
``directed``      Every bucket taken from 0 to 8 live entries and back, each
                  level checked by slot, walk latency and a waiting ninth
                  write; a bank kept busy by walks through a DRAM stall, with
                  exactly ``MIRROR_DEPTH + 2`` writes accepted; and the drain
                  around a power fail, with a home write due never left idle
                  for more than 16 cycles while a write waits for a slot
``poison``        Poison revision only: poisoned entries met first, behind
                  partial and full cover, on another line of the chain, on the
                  seventh and eighth probe, in the append write register, and
                  after replay
``backpressure``  Steppings A1 and B0 only: acknowledgements behind lookups
                  at the full rate under ``rsp_ready`` back-pressure, each
                  checked against the bound of `A1 metal stepping`_, for one
                  ``rsp_ready`` cycle in every three and for ``rsp_ready``
                  random at 50%; with ``rsp_ready`` at 1 nothing waits
                  8 cycles
================  ================================================================

The poison revision runs every run with ``+poison``, which switches the
model to the revision's lookup rule (*Interface*, section Lookup). The
sign-off command takes at most 12 runs a bench, so the three directed
cases share one run, each after a core reset and an empty start.

Mutation analysis leaves one survivor, in ``reg_if``: a write's
acknowledgement that carries the read data of the access instead of 0.
A formal miter of the mutated and the unchanged register path (``reg_if``,
``reg_cdc`` and both reset synchronizers) proves ``reg_ack`` and
``reg_rdata`` equal at every cycle from the reset state of both domains,
under the clock relation that *Interface*, section Register clock, states
(2 to 127 ``clk`` edges in each ``reg_clk`` cycle) and resets of at least
4 ``reg_clk`` and 8 ``clk`` cycles (*Interface*, section Resets). It also
takes two properties proved separately on the RTL, which are that ``csr``
returns 0 on a write and that the crossing stays closed during the
256-cycle initialization (*Interface*, section Starting up).

``abc pdr`` in SymbiYosys gives no answer on the miter with an upper bound
on the ratio of 64 or 130 edges, so the proof is split in two
(``make proof-reg-mutant-relation``, about 2 minutes). The miter assumes
the least number of edges and that ``reg_clk`` makes two edges before
``clk`` edge 255 after a core reset, and a lemma proves that window from
the ratio of 2 to 127. Each part fails as it must with one edge fewer, a
window one edge longer, or a ratio of 128. The earlier proof with 2 to 20
edges (``make proof-reg-mutant-clocks``) still passes. With both clocks
free the mutant differs (``make proof-reg-mutant``, which fails): a
``clk`` that makes no edge for 3 ``reg_clk`` cycles breaks the stated
relation, and the mutant is then seen at the ports. Both grades lie
inside the relation, with 18 or 19 edges at 900 MHz and 20 at 1 GHz.

The runs print these figures, which are held to the targets of the
specification's limits.

===========================  ============================================  ======
Figure                       Meaning                                       Target
===========================  ============================================  ======
``append_interval``          Mean cycles between accepted writes,          3.0
                             ``workload``
``lookup_interval``          Mean cycles between accepted lookups,         3.0
                             ``workload``
``stall_append_interval``    Mean cycles between accepted writes through   3.0
                             stalls of ``3 x MIRROR_DEPTH`` cycles
``first_probe_latency``      Largest latency of a lookup that ends on its  6
                             first probe and starts at once
``lookup_latency``           Largest latency of a lookup that starts at    13
                             once
===========================  ============================================  ======

Two Murphi models check the protocol ahead of the walk and append RTL:
one of the messages (write, acknowledgement, lookup, mirror, drain, power
fail and replay), and one of the index, walk and drain pipeline cycle by
cycle with its forwarding and stalls. ``make model`` runs them. Each
counterexample they give becomes a case of the bench.

RTL freeze
----------

The RTL is frozen at commit ``536a3b8``. The outline and the sizing
parameter were fixed then from that commit's synthesis and placement at 53%
utilization of a 1.2 by 1 rectangle, and the floorplan now takes the
frozen core instead of computing it. After freeze an RTL change needs a
reason from a report, a review or a failing test. The frozen figures are
those of the release build of ``runs/`` (flow of commit ``6738b26``).

=============================  ======================  ======================
Item                           Planned                 Frozen
=============================  ======================  ======================
RTL commit                                             536a3b8
``MIRROR_DEPTH``               4                       2
Synthesized cells              ..                      49,955
Standard-cell area             11,500 um2              9,098 um2
Placed instances               48,000                  65,443 (5,722 taps)
Core                           251.86 um x 302.40 um   244.08 um x 293.22 um
Die                            254.02 um x 304.56 um   246.24 um x 295.38 um
=============================  ======================  ======================

The measured placed size replaces the plan's 48,000 instances as the
corrected planned size of the block. It is taken from the whole sign-off
run on a clean clone of commit ``220f6f4``, after the hold repair was
reworked (``runs/05_closure.rst``).

=================================  ============
Item                               Instances
=================================  ============
Planned                            48,000
Standard cells, sign-off's count   62,021
SRAM macros                        22
Taps and end caps                  5,737
Corrected planned size             67,780
=================================  ============

Of the standard cells, 48,945 come from synthesis (14,311 of them
registers), 2,494 are port buffers, 7,045 timing repair cells, 2,430 hold
buffers, 934 clock tree buffers, and the rest clock gates, lockup
latches, spare and tie cells (``make cell-classes``).
