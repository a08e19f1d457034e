Release build
=============

The frozen RTL (commit ``536a3b8``, ``MIRROR_DEPTH`` 2) was rebuilt from a
clean checkout, with the flow of commit ``6738b26``, from synthesis to the
hand-off views in 5 minutes, and the whole sign-off command was run on
the result at 6 cores. Every check passed except ``record``, because
``runs/signoff.csv`` holds no row yet. ``lock`` was not applicable in that
checkout, which had no locked limits beside it; ``make ci`` checks it on
every landing.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Synthesized cells          49,955 (SLVT 1.4%)
Placed cells (no taps)     62,819, with 5,722 taps 65,443 instances
Die, core                  246.24 x 295.38 um, 244.08 x 293.22 um
Utilization                52.94% at the floorplan, 54.9% routed
Setup slack, SS            +88.9 ps, extracted
Hold slack, FF             +9.6 ps, extracted
Clock skew, latency        28.4 ps, 296 ps; clock-pin slew 30.7 ps
Port register skew         16.0 ps
Router violations          0
Power, workload            141.2 mW (macros 120.6 mW at the limits'
                           figures)
Static IR drop             1.04% (7.3 mV), limit 2%
Bench figures              append 2.42, lookup 2.44, stall append
                           3.00 cycles; latency 6 and 13
=========================  ==========================================

The verdict lines of the run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    7 of 7 items passed, 147 s
    PASS  grid         7 of 7 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  coverage     3 of 3 items passed, 530 s
    PASS  equiv        6 of 6 items passed, 718 s
    PASS  placement    4 of 4 items passed, 833 s
    PASS  bench        13 of 13 items passed, 854 s
    PASS  parasitics   3 of 3 items passed, 964 s
    PASS  electrical   13 of 13 items passed, 965 s
    PASS  slack        36 of 36 items passed, 969 s
    PASS  corners      11 of 11 items passed, 972 s
    PASS  macros       11 of 11 items passed, 1004 s
    PASS  power        4 of 4 items passed, 1200 s
    PASS  gatesim      18 of 18 items passed, 1330 s
    PASS  rtl          7 of 7 items passed, 1376 s
    PASS  drc          3 of 3 items passed, 2165 s
    PASS  mutants      2 of 2 items passed, 2254 s
    PASS  exceptions   3 of 3 items passed, 2351 s
    PASS  clocks       16 of 16 items passed, 2351 s
    PASS  constrained  19 of 19 items passed, 2352 s
    PASS  sdc          21 of 21 items passed, 2353 s
    PASS  ir           2 of 2 items passed, 2455 s
    PASS  routing      6 of 6 items passed, 2715 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL wpq (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Notes that the run printed and that bear on these figures: the SRAM
timing views are typical only, so paths through the macros are estimates;
the macro power is the limits' figure per macro, so power and IR drop are
estimates; the DRC deck ran on 150 of the die's 750 windows; 105 of 47,061
compare points of the RTL check (all in the record CRC) rest on 20,000
random cycles rather than a proof. Four mutants survived within the bars:
the append's bank-wait hold-back (7), a read-data select on register
writes (19, which the bench engineer judges equivalent), one bit of a
bucket count (28) and the drain's power-fail slot wait (90). Each still
needs a test, and they are listed as open in the README.

The placed instance count is above the planned 48,000 at every legal
depth. Depth 2 is the nearest, and the specification records the miss.
