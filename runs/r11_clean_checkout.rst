.. ----------------------------------------------------------------------------
.. r11_clean_checkout.rst  -  make and make signoff pass from a clean checkout
.. ----------------------------------------------------------------------------

==================================================
Run 11: make and make signoff pass, clean checkout
==================================================

Run 10 was repeated on commit 79ca53b, which builds the placed DEF for the
floorplan check, runs the own checks four at a time, writes the hand-off
views without input drivers and adds the bench run ``settle``. A fresh
clone with ``build/`` linked to an empty folder ran ``make`` and then
``make signoff``, on four threads for the layout and four jobs for the
sign-off. Both passed: SIGNOFF PASS with 28 checks and goals 4 of 4, and
every own check. The lines below are from ``runs/r11_report_excerpt.txt``::

    PASS  bench        20 of 20 items passed, 1761 s
    PASS  gatesim      24 of 24 items passed, 3670 s
    PASS  mutants      2 of 2 items passed, 4076 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    floorplan: every target met
    own checks: pass
    reset-test: 3 passed, 0 failed

The lock check is not applicable in a clone outside the project's home. In
the project's home, ``signoff lock`` passes.

1 Against run 09
================

The layout is the same as in runs 08 to 10, byte for byte but for the GDS
dates, so the figures repeat. Of the sign-off's 125 figures, two differ
from run 09. The control mutants are now all caught (100% against 95%),
since the run ``settle`` catches mutant 108, and the RTL simulation took
9.0 s of wall time against 6.2 s on a busier machine.

==================================  ==========  ==========
Figure                              Run 09      Run 11
==================================  ==========  ==========
Setup slack, func SS (ps)           +12.4       +12.4
Setup slack, shift SS (ps)          +118.6      +118.6
Hold slack, worst (ps)              +5.7        +5.7
Static IR drop, VDD and VSS         1.29%,      1.29%,
                                    1.27%       1.27%
Power, workload at TT (mW)          159.2       159.2
Placed cells                        89,474      89,474
Die area (um2)                      32,361      32,361
Control mutants caught              95%         100%
Bench items                         19          20
Gate-level items                    22          24
==================================  ==========  ==========

The own checks gave the figures of run 09: core_clk skew 75.8 ps and
insertion 260.2 ps at SS (the largest), Gray-bus delay 266.4 ps and skew
50.0 ps (the largest), SLVT 13.58%, 56.22% placed utilization on the
220.32 by 146.88 um die, 89,474 placed cells against the planned 89,474,
no unknown output in the four-state runs, and all 22 chains shifting.

2 Times
=======

The table gives the wall time of each part, from the time stamps of the
logs.

================================  ========  ========
Part                              Run 10    Run 11
================================  ========  ========
Layout, synthesis to GDS          453       451
Layout picture                    16        16
Hand-off views and reports        126       697
make, total                       595       1,164
Sign-off command                  4,091     4,081
Own checks and reset test         1,859     623
make signoff, total               5,950     4,704
================================  ========  ========

The hand-off now also writes the Gray-bus report (six timing sessions) and
the model check, which take most of its time.

3 Worst paths
=============

The worst paths are those of run 10 (``runs/r10_clean_checkout.rst``,
section 3). The MAC's product adder limits the period with +12.4 ps at SS,
halfband 2's pre-added multiply follows with +13.6 ps, and hold binds on
the hclk writes into the profile macros (+5.7 ps at FF).

4 Hand-off
==========

``make`` wrote the views and reports of ``build/flow/handoff``, with
excerpts in ``runs/r11_handoff_excerpt.txt``. Every model agrees with the
block's own timing of the layout within 0.7 ps on 18 lane, AHB and antenna
arcs at SS and at FF, with a tolerance of 5 ps. The abstract LEF carries the
pins on the edges of the interface document (M5 north and south, M4 west
and east), VDD and VSS as ten M9 straps each, and blockages over the die on
M1 to M7. The Gray-bus report passed all 48 rows of bus, mode and corner.
The models written with and without the input driver came out
byte-identical, so the driver never reached them.

5 What the run left unchecked
=============================

- The deck's DRC ran on a sample of 69 of the die's 345 windows, the
  command's sample for this size.
- The SRAM macros have typical views only, so their timing, the power and
  the drop are estimates.
- The RTL check rests 1,076 of its compare points on random cycles.
- The hand-off checks ran on the SS and FF models. The TT model and the
  ``shift`` constraints were written but not compared.
- The latency sweep was not part of this run.
