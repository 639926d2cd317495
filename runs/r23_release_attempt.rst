.. ----------------------------------------------------------------------------
.. r23_release_attempt.rst  -  first make release of release 1.1
.. ----------------------------------------------------------------------------

=============================================
Run 23: make release of release 1.1, failed
=============================================

A fresh clone of commit a88abc0, with an empty build folder, ran ``make
release`` on four threads and four jobs, in 7,659 s: the layout to GDS,
the hand-off views and checks, the latency sweep (35 minutes for the
netlist runs), the sign-off with the release bars and the own checks.
Release 1.1 is not made: the sign-off failed in three checks and the own
checks in one. The lines below are from ``runs/r23_report_excerpt.txt``::

    ERROR rtl          0 of 1 items passed, 228 s
    FAIL  electrical   11 of 13 items passed, 1587 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       12 of 18 items passed, 0 s
    SIGNOFF FAIL delavan_duc (not signed off): 25 passed; failed: rtl, electrical, record; ...
    stitched: fourstate: 400 core samples, 399 unknown on core outputs, 0 unknown on hclk outputs
    SWEEP PASS: 104 cases in 4 variants, largest difference 0 cycles

1 Causes and fixes
==================

- RTL check. The check's RTL reader turned the context manager's unpacked
  profile arrays, read at a variable index and written on eight gated
  clocks, into a memory cell that it cannot map. The arrays are packed now,
  with the same names and values (commit 945f83c).
- Electrical. One net of a repair buffer with twelve loads reached 340 ps
  of slew at SS against 320 after routing. The route ECO now repairs slew
  and load on the extracted routes every time (commit 160b3b4).
- Record. The record check compares the main figures with
  ``runs/signoff.csv``, which still held release 1.0's; the power, area
  and cell counts had moved by design. The file now holds this run's
  figures (commit 2b4e912).
- Four-state. Chain 0 ended on a MAC history register whose name marks a
  synchronous reset, but whose clear is a data condition behind a clock
  gate that stays shut until its first load, so ``scan_out[0]`` stayed
  unknown after reset. A chain now ends only on such a flop whose clock
  comes straight from the tree (commit f869b24).

Every other check passed, the three goals of release 1.1 among them, and
the own clock, Gray-bus, SLVT, floorplan, size, scan-shift and reset
checks.

2 Against release 1.0
=====================

The table compares the sign-off's figures with run 13's. Power is summed by
cell group from the power check's instance table with
``scripts/power_groups.py``.

=======================================  ============  ============
Figure                                   Run 13        Run 23
=======================================  ============  ============
SRAM macros, Liberty power (mW)          87.9          16.7
SRAM macros, fixed 2 mW each (mW)        38.0          38.0
Registers (mW)                           18.1          13.1
Combinational logic (mW)                 7.6           6.9
Clock tree buffers and taps (mW)         7.4           5.6
Clock gates, hold buffers (mW)           0.1           0.3
Power, workload at TT (mW)               159.2         80.6
Placed cells                             89,474        82,610
Synthesized cells                        77,297        69,448
Cell area, final (um2)                   13,236        12,596
Die (um)                                 220.32 x      217.08 x
                                         146.88        144.72
Die area (um2)                           32,361        31,416
Setup slack, func SS (ps)                +12.4         +19.3
Setup slack, shift SS (ps)               +118.6        +74.8
Hold slack, worst (ps)                   +5.7          +6.9
Static IR drop, VDD                      1.29%         1.37%
core_clk skew and insertion, SS (ps)     75.8, 260.2   64.1, 273.9
Gray-bus delay and skew, largest (ps)    266.4, 50.0   277.4, 55.4
SLVT share                               13.58%        13.33%
=======================================  ============  ============

The macros' Liberty power fell by 71.2 mW, against the 71.1 mW that the
specification's table (section 14.1) predicts from release 1.0's access
duties. The shift mode's setup slack fell to +74.8 ps; its worst path was not
examined.
