.. ----------------------------------------------------------------------------
.. r09_signoff.rst  -  whole sign-off on run 08's layout
.. ----------------------------------------------------------------------------

================================
Run 09: whole sign-off on run 08
================================

The sign-off command ran whole on run 08's layout, in both modes and at
every corner, on four cores, with ``--record``. It took 74 minutes and
ended in SIGNOFF PASS, with 28 checks passed and six not applicable. The
lines below are from ``runs/r09_report_excerpt.txt``::

    PASS  slack        42 of 42 items passed, 1803 s
    PASS  ir           2 of 2 items passed, 3395 s
    PASS  gatesim      22 of 22 items passed, 3793 s
    PASS  drc          3 of 3 items passed, 4216 s
    SIGNOFF PASS delavan_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv``. The table compares them
with run 07.

============================  ==========  ==========
Figure                        Run 07      Run 09
============================  ==========  ==========
Setup slack, func SS (ps)     +19.6       +12.4
Setup slack, shift SS (ps)    +121.6      +118.6
Hold slack, worst (ps)        +7.4        +5.7
Static IR drop, VDD           3.68%       1.29%
Static IR drop, VSS           3.63%       1.27%
Power, workload at TT (mW)    159.1       159.2
DRC markers beyond stock      0           0
Placed cells                  89,809      89,474
============================  ==========  ==========

The project's own checks ran on the same layout and passed, except the
size check (89,474 placed cells against about 50,000, the one pending
row): clock skew and insertion (core_clk 75.8 and 260.2 ps at SS, the
largest), the Gray buses (266.4 ps and 50.0 ps of skew, the largest), the
SLVT share (13.58%), the floorplan targets, the four-state simulation of
the RTL, the synthesized and the stitched netlist, and the scan shift
through all 22 chains.

1 What the run left unchecked
=============================

The command's notes name what it did not judge. Those that matter here:

- DRC ran on 69 of the die's 345 windows of 10 um, the command's sample for
  a die of this size. Two more draws of 69 windows each on the same layout
  (``--only drc --seed 2`` and ``--seed 3``) also passed; windows that no
  draw took stay unchecked by the deck. The router's own check covered the
  whole die.
- The SRAMs are black boxes with typical views only, so their timing,
  power and IR figures are estimates.
- The RTL check rests 1,076 of 51,990 compare points, the combiner's
  scaled sums among them, on 20,000 random cycles rather than a proof.
- One control mutant survives: bit 5 of the lane reader's settle counter
  stuck at 1 after a release, which starts overflow detection 32 cycles
  early (95 cycles after the release instead of 127) and releases the
  read pointer's Gray copy 32 cycles early. No test tells them apart,
  because a lane's fill at a release is under 64 words and a word comes
  every 12 core cycles, so no overflow can arise in that window. The
  survivor is listed, not cured.
