Fiferail-WPQ
============

Fiferail-WPQ is the write-pending queue and redo log of a NAND-backed
persistent-memory module controller, built flat on ASAP7 at 900 MHz.
It is described in four documents.

====================  ==========================================================
Document              Contents
====================  ==========================================================
*Interface*           Ports, links, ordering, DRAM formats, start-up, replay,
                      power fail, resets and registers, as seen from outside
*Specification*       Units, memories, pipelines, clocks, floorplan, clocking,
                      poison revision, verification and RTL freeze
*Integration*         Clocks, resets, pins, port budgets, M7 reservation, power,
                      scan and hand-off views for the chip team
*Design review*       Faults found in the plan, their fixes and the runs that
                      cover them
====================  ==========================================================
