Design review
=============

The plan of the block was checked against concrete cases before design
work began: area and pins against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the hazards of the
design itself. Each fault below comes with a case that fails, and each
fix is part of *Specification*. The runs named are those of the testbench
(``+test=NAME``). Layout and sign-off checks are named as such.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write and a lookup of line A accepted together. The lookup probes
       the write's slot at edge 2, before the write can reach the bank at
       edge 3, and reads the slot's previous occupant (stale bytes, or a
       dead pointer that ends the walk early). The same happens while the
       write waits on a full bucket.
     - High
     - Slot, index word and count are taken in acceptance order. At most
       one allocated entry is unwritten, and a probe of its slot takes
       the word and line from the write register. A lookup of a bucket
       whose earlier write waits for a slot waits before its index read.
     - ``hazards`` (same cycle, one and two cycles apart, full bucket),
       pipeline model
   * - 2
     - With lone headers ranked above home writes, six cycles at full rate
       carry two data beats, two lone headers and two home writes, with no
       spare beat. Each 12-cycle DRAM stall leaves 8 to 10 entries
       undrained for good, and after about 100 stalls the log fills and
       ``hw_ready`` falls inside a stall.
     - High
     - Beats rank as data, paired headers, home writes, lone headers. A
       lone header that has waited eight cycles ranks above home writes.
     - ``stalls`` (``stall_append_interval``, bounded log occupancy)
   * - 3
     - Lookups of one bank every three cycles keep it busy at every edge.
       A write to that bank never gets all five macros, later writes wait
       behind it and the drain stops. The write's grant also depends on
       the loop's next bank, which puts far data macro enables on the loop.
     - High
     - Data macro cycles of writes and the drain are chosen from the
       registered probe pointer. Metadata macros are used only when the
       next probe goes to another bank, decided beside them. After four
       cycles of waiting the next walk start is held one cycle.
     - ``hazards`` (hot bank, bounded wait), routed timing of the loop
   * - 4
     - The index macros carry five accesses per three cycles, met only on
       average. A hot line or a 128-byte stride puts every bucket on one
       parity, giving one write and one lookup per five cycles
       (11.5 GB/s).
     - High
     - Live counts move to a 512 x 4-bit flop array, and the drain no
       longer touches the index macros. Both macros hold the pointers. The write
       reads one, the lookup the other, and the write updates both. About
       6,000 instances more.
     - ``hot_lines`` (``append_interval``, ``lookup_interval``)
   * - 5
     - The drain decrements the count before DRAM accepts the home write. A
       lookup during a DRAM stall reads count 0 and returns cover 0, and
       the host reads the old line from DRAM.
     - High
     - Decrement and head move happen in the cycle DRAM accepts the home
       write.
     - ``hazards`` (lookup of a line whose only entry drains across a
       stall), message model
   * - 6
     - The links open when the index initialization ends. The first write
       takes sequence 0 and overwrites ring slot 0, which replay still
       needs, so replay stops early and acknowledged writes are lost.
     - High
     - The links stay closed until a replay or an empty start has loaded
       the sequence counter.
     - ``replay`` (write offered before the start command)
   * - 7
     - Replayed records have no acknowledgement, the drain retires only
       acknowledged entries, and replay waits on full buckets. Nine
       records of one line after the checkpoint stop replay at the ninth.
     - High
     - A replayed record counts as mirrored once written.
     - ``replay`` (more than eight records of one line, more than 1,024
       records)
   * - 8
     - Asynchronous reset and full scan cannot both hold, because the
       kit's scan flops have no reset pin and its only resettable flop has
       no scan input.
     - Medium
     - Only the synchronizer flops are left off the chains. Every other
       flop is reset synchronously, and minimum reset lengths are counted
       in cycles of a running clock.
     - Scan chain report, scan shift simulation, ``resets``
   * - 9
     - Counting the 786 ps left after macro access, setup and uncertainty
       as logic delay leaves about 13 ps after the 5% derate and clock
       OCV, and the poison revision misses by about 40 ps.
     - Medium
     - The loop gets 740 ps of SS delay before derating, of which 48 ps
       are kept for the poison revision, so about 690 ps for the base loop
       with the forwarding multiplexer.
     - Routed timing of the loop at SS, poison revision sign-off
   * - 10
     - Records written before a power loss beyond the replay's stopping
       point stay valid in the ring. Once new writes reuse part of their
       sequence numbers, a later replay runs past the new records into
       the stale ones and writes them over acknowledged data at home.
     - High
     - Before the links open, the headers of the 2,048 sequence numbers
       from the stopping point on are invalidated, and the whole header
       ring after an empty start.
     - ``replay`` (good records after a torn one, restart, second loss)
   * - 11
     - An empty start writes no checkpoint, so after the next power loss
       replay finds the discarded session's checkpoint and restores it.
     - High
     - An empty start writes both checkpoint slots with the first sequence
       number before the links open.
     - ``replay`` (empty start over an old ring, then a loss)
   * - 12
     - A reset asserted asynchronously into synchronously reset flops
       reaches part of a DRAM write transfer a cycle before the rest and
       issues a write with a torn address, data or byte enables.
     - High
     - Both internal resets are asserted and released through a plain
       two-flop synchronizer, and their distribution is timed as an
       ordinary path.
     - ``resets`` (reset in every cycle of a DRAM transfer), crossing
       check
   * - 13
     - A power fail before the start command writes a checkpoint from the
       unloaded sequence state over the checkpoints that the next replay
       needs.
     - High
     - No checkpoint is written until a replay or an empty start has
       loaded the sequence state.
     - ``power_fail`` (power fail before the start, then replay)
   * - 14
     - Read beats outstanding at a core reset arrive after it and are
       taken as the next replay's checkpoint.
     - High
     - From the end of reset on, read beats are accepted and dropped
       whenever no replay runs. The DRAM side returns each beat within the
       bound of *Interface*, section DRAM read port, which is shorter than
       the initialization.
     - ``resets`` (core reset during replay with reads outstanding)
   * - 15
     - Lookups back to back keep the response link busy, so an
       acknowledgement can wait forever.
     - High
     - An acknowledgement that has waited 16 cycles holds back one walk
       start.
     - ``hazards`` (continuous lookups with writes, bounded acknowledgement
       wait)
   * - 16
     - After power fail the drain starts no home write, but an accepted
       write waiting for a slot in a full bucket needs one retirement. Its
       mirror, the checkpoint and the end of the power-fail sequence never
       come.
     - High
     - After power fail the drain keeps retiring while an accepted write
       waits for a slot.
     - ``power_fail`` (power fail with nine writes to one bucket)
   * - 17
     - A replay of 3,000 records writes no checkpoint. After the restart,
       more than 1,096 new writes reuse the ring slots of the checkpoint's
       first records, and the next replay stops at once, losing the new
       acknowledged writes.
     - High
     - The drain writes its checkpoint every 256 retirements during replay
       too, with replay's next expected sequence number.
     - ``replay`` (long replay, new writes, second loss and replay)
   * - 18
     - A power loss part way through an empty start leaves the old
       checkpoints valid and part of the old header ring intact, so a later
       replay restores part of the discarded session.
     - High
     - An empty start first writes both checkpoint slots invalid, then
       the header ring, then the new checkpoints.
     - ``replay`` (power loss during an empty start, then replay)

These budgets were recomputed and close: the macro area (28,792 um2) and
the core at 53% utilization, the tiers with their 14 um channels, the loop
wire (about 180 um against 200 um), the DRAM write port at 2.5 beats per
three cycles once fault 2 is fixed, and east-west routing, which the
north-south M7 reservation does not reduce. The standard-cell area was
raised by about 15% over the first figure, to allow for some 13,700 scan
flops.

1 GHz grade
-----------

The plan of the 1 GHz grade (*Specification*, section 1 GHz grade) was
checked in the same way before its limits were fixed. The faults and the
runs that cover them are listed below, numbered on from the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The loop target counted only the path launched by a metadata
       macro. The path from ``u_walk.probe_ptr`` through the forwarding
       select had +108.8 ps in the base and +65.8 ps in the poison
       revision at 900 MHz, so -2.2 and -45.2 ps at 1.000 ns, and gaining
       30 ps on the macro path still left the revision at -15 ps.
     - High
     - The loop is every path into the metadata macros' address pins,
       from their read data and from the probe pointer. The base of the
       grade keeps 48 ps on both start points, the loop's path group holds
       both, the poison edit is tried on the routed 1 GHz base before it
       is frozen, and the ECO's repair margin is set for the grade.
     - Sign-off ``slack`` of ``wpq_1ghz`` and ``wpq_1ghz_poison``, and the
       loop stage tables of both start points in both revisions (run
       record of the 1 GHz closure)
   * - 20
     - Port budgets scaled to 40% and 50% of the shorter period (400 and
       500 ps) are looser than the 445 and 555 ps that the protocol layer
       and the wire across the die leave. The worst port path (``dr_ready``,
       +97.9 ps at 900 MHz) passes at +41.9 ps against 500 ps and misses by
       13.1 ps against 555 ps.
     - High
     - The grade keeps 445 and 555 ps in functional mode, so every port
       path loses the whole 111 ps, and the host and DRAM port buffers are
       held beside their pins.
     - Sign-off ``sdc`` and ``slack`` of both levels of the grade, and the
       port buffer distances in the run record of the 1 GHz closure
   * - 21
     - Nothing bound the grade's poison configuration to the grade's
       limits. A copy of the 900 MHz revision's configuration would have
       passed at 1.111 ns.
     - High
     - A limits file of the grade's poison level, which its configuration
       includes.
     - Sign-off ``lock`` of ``wpq_1ghz_poison``
   * - 22
     - An outline bound by its area alone admits a 240.00 by 303.06 um
       die, which is no drop-in.
     - Medium
     - Goals on die width and height in both limits files of the grade,
       and a frozen comparison of ports, pins, pin order, outline and the
       M8 and M9 supply straps with the routed 900 MHz base.
     - Sign-off ``goals`` and ``frozen`` of ``wpq_1ghz``
   * - 23
     - An RTL change for the grade would rebuild the 900 MHz levels with a
       new tree and new insertion delay under the same cell name, while
       the 900 MHz release was to stay as it is.
     - Medium
     - Release 1.0 stays buildable from its tag. An RTL change gives the
       900 MHz levels new views, listed in *Integration*, and the walk
       pipeline's protocol model is updated and run before the new RTL.
     - The grade closed without an RTL change, and the 900 MHz databases
       rebuilt by the 1.1 scripts are byte-identical to those of release
       1.0 (run record of the 1 GHz closure)
   * - 24
     - In the compact outline the channels are 9.4 um wide and hold no
       rows. With the base's metadata orientation (read data to the band)
       each metadata clock pin stands 85.7 um from the nearest row. A leaf
       buffer driving two such pins on M5 sees about 1.65 kohm and 15 fF,
       about 98 ps of delay and 260 ps of slew against the macro's 227 ps
       limit, so the metadata clocks arrive 55 to 100 ps late and the
       loop's uncommon clock path takes about 12 ps of OCV against the
       10 ps it is allowed.
     - High
     - Every macro, the metadata macros included, turns its clock and
       address pins to the band. The read data then runs up to 84 um up
       the channel, about 15 ps more on the macro start point, within its
       74 ps above the 48 ps reserve.
     - Clock-pin slew and insertion delay of the 22 macros, and the loop
       stage tables of both start points (run record of the compact
       derivative), sign-off ``electrical`` and ``slack`` of
       ``wpq_compact``
   * - 25
     - The compact band has no east-west budget. At the index pair's
       column (42 um of M1 to M4 blocked) it offers 1,047 M4 and 1,233 M6
       tracks after the straps, 2,280 in all, against up to 2,400 bits of
       ingress, mirror, response and DRAM read buses (1,800 if ingress and
       mirror share wires, still above the 1,710 left after the flow's
       0.25 route adjustment). The base had 3,259 tracks there.
     - Medium
     - The column budget is stated in *Specification*, part of the buses
       runs over the tiers on M6 (about 2,240 tracks less the tiers' own
       nets), the index pair stands where the fewest buses cross it, and
       the first global route is judged on that column and the tiers
       before any detailed route.
     - Global-route use across the index column and over the tiers at the
       first placement (run record of the compact derivative), router
       overflow and DRC, sign-off ``routing`` and ``drc`` of
       ``wpq_compact``
   * - 26
     - The planned A1 change (``ack_wait == 15`` becoming
       ``ack_wait == 7``) changes nothing that the bench sees and bounds
       nothing where it acts. With ``rsp_ready`` at 1 the walk's three
       response credits allow three lookup responses in six cycles, so an
       acknowledgement waits about 3 cycles and neither threshold is
       reached, and a mutant of the constant would survive. Under
       back-pressure (a lookup and one ``rsp_ready`` cycle in three) the
       hold-back frees a cycle only when a walk start was due and the
       4-bit counter wraps, so the retries come every 16 cycles: a cycle
       model gave waits of 49 cycles with the planned change against 57
       at A0, and 77 at both with ``rsp_ready`` random at 50%.
     - High
     - After 8 cycles of waiting the acknowledgement takes the response
       output ahead of lookup responses until it is loaded (bit 3 of
       ``ack_wait`` held, ``load_lookup`` and the data select held off,
       ``load_ack`` taken). Its bound is stated against given
       ``rsp_ready`` patterns: transferred by the second ``rsp_ready``
       cycle after 8 cycles of waiting.
     - The bench's ``backpressure`` run, failing on the A0 RTL and passing
       on A1 in both revisions, mutants of the patched design, and the
       rate and latency figures of both A1 levels (run record of the A1
       stepping); sign-off ``bench``, ``mutants`` and ``goals`` of
       ``wpq_a1`` and ``wpq_poison_a1``
   * - 27
     - The ``ID`` legs are limited by slew, which metal alone cannot
       repair. The plan put ``csr`` 110 to 200 um from every spare group,
       with x1 drivers that A1 can neither size nor buffer; an x1 cell
       reaches the 320 ps transition limit at SS at about 27 fF, about
       110 um of M4 or M5 with its loads. The plan also called the path a
       ``clk``-domain path with hold padding, while it runs from
       ``u_reg_if.request_addr`` on ``reg_clk`` to ``u_reg_cdc.rdata`` on
       ``clk`` under a 1,111 ps maximum delay with hold not timed, and the
       poison ECO's planner, which creates a cell beyond 12 um of a spare
       and runs a sweep, filler removal and repairs, would break the base
       layers.
     - Medium
     - Legs and drivers are measured on both A0 databases before the
       edit, outgoing legs from the strongest existing drivers and as few
       as possible, return legs from x2 spares. Slew, capacitance and
       fanout decide whether the change is made, and a miss is listed
       with the leg lengths. The crossing is stated as it is, and the
       metal-only edit is a stage of its own that stops rather than add a
       cell.
     - The leg table of the A1 record (length, driver, load, slew at SS),
       the stage's refusal of the poison patch, sign-off ``electrical``,
       ``frozen`` and ``equiv`` of both A1 levels

B0 power stepping
-----------------

The plan of stepping B0 (*Specification*, section B0 power stepping) was
checked in the same way before its limits were fixed, against the
released RTL, constraints and run records and the kit's Liberty files. No
flow or simulation was run for this check. The faults and the runs that
cover them are listed below, numbered on from the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The plan made the gate the macro's leaf driver, and ``clock_gate``
       fixes an ICGx1. At the macro's 25 fF clock pin an ICGx1 gives about
       180 ps of delay and 357 ps of slew at SS before any wire, against
       the macro's 227 ps limit and the 27 to 29 ps of the A0 leaves, so
       the slew check fails on all 22 macros.
     - High
     - The gate is a node of the tree, not its leaf driver. The macro
       gates have a wrapper of their own (``macro_gate``, with
       ``ICGx4_ASAP7_75t_L``), the tree may add buffers after the gate,
       and the pin's slew limit and the gate's own transition limit are
       met at SS.
     - Slew and arrival at each macro clock pin with each gate's place
       (``make macro-clocks``), sign-off ``electrical`` of ``wpq_b0`` and
       ``wpq_poison_b0``
   * - 29
     - The plan took later macro clocks as a gain for setup, while the
       55.6 ps skew target covers the macro pins. In the A0 base the macros arrive at
       311.5 to 333.2 ps and the registers at 299.6 to 344.7 ps, so the
       latest macro has about 22 ps of room against about 66 ps for one
       gate stage. Every path that a macro launches loses the lateness,
       including the stop logic's register endpoints
       (``u_walk.probe_ptr``, ``probe_valid``, the merge's take and the
       revision's poison flag), which lie outside the loop group and its
       48 ps reserve. A gate per metadata macro also puts two gates on the
       uncommon clock path of each loop path, where the A0 pairs share a
       leaf.
     - High
     - The tree balances the gated macro pins with the registers and takes
       the gate's delay out ahead of the gate. The 48 ps reserve holds on
       every path launched by the metadata read data. One gate may serve a
       metadata pair, judged by the loop's slack and by the power.
     - Skew and macro arrivals (``make macro-clocks``), the paths from the
       metadata read data to every endpoint in both revisions
       (``make meta-paths``), sign-off ``slack`` of both B0 levels
   * - 30
     - The power estimate left out the macros' input-pin energy (2.1 mW,
       which gating does not remove) and put the index macros at half
       duty, while each append reads and writes the index and each lookup
       reads it (about 82%). Corrected, the gates alone give about
       114.3 mW at 80% metadata duty and 115.3 mW at 90%, so the 115 mW
       target is met by less than 1 mW or missed.
     - High
     - The estimate is restated with those terms, and the duty of each
       enable is measured on the A1 workload trace before layout. The
       metadata start term is taken per bank from the index read. A data
       macro is read only when the probe matches and still has bytes to
       give in that macro's quarter, a lever planned from the start.
     - Duty of each enable on the workload trace with each lever's gain
       (``make b0-duty``), sign-off ``power`` and ``goals`` of both B0
       levels, with the power split by group for A0 and B0
   * - 31
     - The plan let B0 edit the sources in place. Every released level builds
       from ``rtl/``, so the gates and the new ``ID`` would reach all eight
       released databases, and the A1 patch, which changes lines that B0
       carries, would no longer apply.
     - High
     - B0 is a patch in ``eco/b0/``, applied to a copy of the sources after
       the A1 patch, and after the poison and A1 patches for the revision.
     - Checksums of the eight released levels' databases in the release
       record of 1.4
   * - 32
     - The enable checks were planned in the testbench, which is locked,
       has no hierarchical references and also runs on netlists whose
       internal names differ. For the data and index macros the enable is
       ``ce`` itself, so a mutant of their sources can never fire such a
       check.
     - Medium
     - The check that ``ce`` implies the enable stands in the RTL of
       ``macro_gate`` and runs in the RTL simulations, and the netlists are
       proved equivalent to the RTL. A mutant that drops a source of a
       metadata enable must fire it. Mutants of the data and index ``ce``
       sources must be caught by the testbench's functional checks.
     - Mutants of each kind of enable with the run that catches each
       (``make b0-mutants``, with its bad case ``make b0-mutants-bad``),
       equivalence of both B0 netlists with their RTL (sign-off ``equiv``
       of both B0 levels)

The same check found these sound: every macro access is covered by its
planned enable, the poison patch adds no term to a gate enable, and the
design never relied on macro read data changing in a cycle without an
access, so read data that holds while its clock is gated does no harm.
Replay, power fail, index initialization, scan shift, the ``ID`` encoding
and static IR drop, which takes the limits' macro figures, were found
sound as well. Two points were left unchecked: how clock tree synthesis
treats a gated net with a single sink, and the exact A0 slack of the paths
from the macros to registers.
