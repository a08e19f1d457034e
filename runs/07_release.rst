Release runs
============

The base was rebuilt in a clean clone of commit ``220f6f4`` placed beside
the locked limits, with an empty build folder (``make signoff-base``), and
the whole sign-off command was run with ``--record``. Every check passed
but ``rtl``, where the machine ran out of memory while the check read the
RTL (its ``yosys`` was killed). ``rtl`` passed when run again alone on the
same build, and the release run of the base follows.

The poison revision was made in a second clean clone of commit ``eb7bfad``
on the same base build (``make eco``), with the views and the project's
own checks of the revision, which all passed: the scan shift through the
12 chains (1,192 or 1,193 flops), the four-state reset, the layout
targets (clock skew 40.8 ps), the supply-wiring check and its bad case,
and the equivalence proof of the routed netlist against the patched RTL.
