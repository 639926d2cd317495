.. ----------------------------------------------------------------------------
.. r25_make_signoff.rst  -  the gated design passes make signoff
.. ----------------------------------------------------------------------------

================================================
Run 25: the gated design passes make signoff
================================================

Run 23's four failures were fixed in commits 945f83c (packed profile
arrays), 160b3b4 (slew repair on the routed layout), 2b4e912 (the record
of run 23's figures) and f869b24 (no chain ends behind a clock gate). A
first clean-checkout run of 2b4e912 (run 24) built the layout, in which
the route ECO repaired the slew and rerouted eight nets, and was stopped
in its sign-off once the four-state failure of run 23 had been traced to
the chain ends. A fresh clone of f869b24 with an empty build folder then
ran ``make gds`` and ``make signoff`` on four threads and four jobs, in
5,029 s for ``make signoff``. It passed whole (exit 0). The lines below
are from ``runs/r25_report_excerpt.txt``::

    PASS  electrical   13 of 13 items passed, 1271 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    stitched: fourstate: PASS
    scan shift: 22 chains, 0 failed, 1267 shift cycles
    own checks: pass

The hand-off's constraint and model checks were run on the same layout
and passed (worst port slack +9.9 ps at FF with ideal input edges). The
latency sweep and the rest of the hand-off were not run on this commit;
run 23 passed the sweep on the design before these fixes, whose only RTL
change since is the packing of the context manager's arrays. This is not
a release run: ``make release`` has not been run on f869b24.

1 Against release 1.0
=====================

The table compares run 25 with release 1.0's release run.

=======================================  ============  ============
Figure                                   Run 13        Run 25
=======================================  ============  ============
SRAM macros, Liberty power (mW)          87.9          16.7
SRAM macros, fixed 2 mW each (mW)        38.0          38.0
Registers (mW)                           18.1          13.2
Combinational logic (mW)                 7.6           7.0
Clock tree buffers and taps (mW)         7.4           5.4
Clock gates, hold buffers (mW)           0.1           0.4
Power, workload at TT (mW)               159.2         80.7
Placed cells                             89,474        82,159
Synthesized cells                        77,297        69,448
Cell area, final (um2)                   13,236        12,609
Die area (um2)                           32,361        31,416
Placed utilization                       56.22%        55.86%
Setup slack, func SS (ps)                +12.4         +21.8
Setup slack, shift SS (ps)               +118.6        +94.4
Hold slack, worst (ps)                   +5.7          +6.0
Static IR drop, worst rail               1.29%         0.96%
core_clk skew and insertion, SS (ps)     75.8, 260.2   69.8, 258.3
Gray-bus delay and skew, largest (ps)    266.4, 50.0   289.8, 63.3
SLVT share                               13.58%        15.91%
=======================================  ============  ============

The own size check passed at 82,159 cells against the planned 82,610 of
run 22 (-0.5%). The worst hold path is an ``hclk`` write of the AHB
staging data into a coefficient macro at FF (+6.0 ps).
