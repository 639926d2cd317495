.. ----------------------------------------------------------------------------
.. r13_release.rst  -  make release passes from a clean checkout: release 1.0
.. ----------------------------------------------------------------------------

=================================================
Run 13: make release passes, clean checkout (1.0)
=================================================

A fresh clone of commit 6297aa5, with ``build/`` linked to an empty folder,
ran ``make release`` on four threads for the layout and four jobs for the
sign-off. The target rebuilt the layout from synthesis to GDS, the layout
picture, the hand-off views and reports and the latency sweep, checked that
the checkout had no changes, then ran the sign-off command with
``--release``, under which nothing may be open, and the project's own
checks. Everything passed, and the target ended with status 0 after 7,357
s. The lines below are from ``runs/r13_report_excerpt.txt``::

    PASS  bench        20 of 20 items passed, 1552 s
    PASS  gatesim      24 of 24 items passed, 3768 s
    PASS  mutants      2 of 2 items passed, 4143 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    reset-test: 3 passed, 0 failed
    own checks: pass

The command's report gives ``release`` true and no check left unrun. The
lock check is not applicable in a clone outside the project's home. In the
project's home, ``signoff lock`` passes. This run makes release 1.0 of
commit 6297aa5.

1 Against run 11
================

The layout is the same as in runs 08 to 11: the final DEF is byte-identical
to run 11's, and so are the netlist, SPEF, the three timing models, the
constraints of both modes, the abstract LEF and its check, the Gray-bus
report and the model check of the hand-off. The GDS differs only in its
dates. Of the sign-off's 125 figures, one differs from run 11: the RTL
simulation took 8.0 s of wall time against 9.0 s. The own checks' reports
of clocks and Gray buses are byte-identical to run 11's. The latency-sweep
report equals run 12's but for the build paths in its variant lines.

==================================  ==========  ==========
Figure                              Run 11      Run 13
==================================  ==========  ==========
Setup slack, func SS (ps)           +12.4       +12.4
Setup slack, shift SS (ps)          +118.6      +118.6
Hold slack, worst (ps)              +5.7        +5.7
Static IR drop, VDD and VSS         1.29%,      1.29%,
                                    1.27%       1.27%
Power, workload at TT (mW)          159.2       159.2
Placed cells                        89,474      89,474
Synthesized cells                   77,297      77,297
Die area (um2)                      32,361      32,361
Control mutants caught              100%        100%
Bench items                         20          20
Gate-level items                    24          24
Sweep releases, difference          (run 12)    416, 0
==================================  ==========  ==========

The own checks gave: core_clk skew 75.8 ps and insertion 260.2 ps at SS
(the largest of every clock, mode and corner), Gray-bus delay 266.4 ps and
skew 50.0 ps (the largest), SLVT 13.58%, 56.22% placed utilization on the
220.32 by 146.88 um die, 89,474 placed cells against the planned 89,474,
no unknown output in the four-state runs, all 22 chains shifting, and the
reset test passing with three seeds.

2 Times
=======

The table gives the wall time of each part, from the time stamps of the
log.

================================  ========  ========
Part                              Run 11    Run 13
================================  ========  ========
Layout, synthesis to GDS          451       481
Layout picture                    16        15
Hand-off views and reports        697       572
Latency sweep                     n/a       1,297
make, total                       1,164     2,365
Sign-off command                  4,081     4,147
Own checks and reset test         623       845
Total                             5,868     7,357
================================  ========  ========

Run 11's total is that of ``make`` and ``make signoff``, run one after the
other.

3 Worst paths
=============

The worst paths are those of runs 10 and 11 (``runs/r10_clean_checkout.rst``,
section 3): the MAC's product adder at +12.4 ps at SS, then halfband 2's
pre-added multiply at +13.6 ps; hold binds on the hclk writes into the
profile macros at +5.7 ps at FF.

4 Hand-off
==========

``make`` wrote every view and report of ``build/flow/handoff``, with
excerpts in ``runs/r13_handoff_excerpt.txt``: the Gray-bus report passed
all 48 rows, every model agrees with the block's own timing within 0.7 ps
on 18 arcs at SS and FF, the abstract LEF passed its check, and the latency
sweep found zero difference in all 104 cases of each of its four variants
(RTL and final netlist, with the synchronizer model off and on).

5 What the run left unchecked
=============================

- The deck's DRC ran on a sample of 69 of the die's 345 windows, the
  command's sample for this size.
- The SRAM macros have typical views only, so their timing, the power and
  the drop are estimates.
- The RTL check rests 1,076 of its compare points on random cycles.
- The hand-off checks compare the SS and FF models. The TT model and the
  ``shift`` constraints were written but not compared.
- The sweep's netlist runs are zero-delay, and the synchronizer model
  stands in for the real synchronizers' timing.
- The lock was not compared in the clone (see above).
