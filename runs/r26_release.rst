.. ----------------------------------------------------------------------------
.. r26_release.rst  -  make release of release 1.1 passes
.. ----------------------------------------------------------------------------

================================================
Run 26: make release passes, release 1.1 is made
================================================

A fresh clone of commit bfc48f9, with an empty build folder, ran ``make
release`` on four threads and four jobs in 7,331 s (2 h 2 min) and ended
with exit 0: synthesis and the layout to GDS (460 s), the hand-off views
with the Gray-bus, model and constraint checks (about 12 minutes), the
latency sweep (about 30 minutes), the sign-off with the release bars (3,836
s) and the own checks with the reset test (about 9 minutes). The stage
times are the output files' times against the run's start. Commit bfc48f9
differs from run 25's commit f869b24 only in documents, and the run rebuilt
run 25's layout exactly: the final netlist and the final DEF are the same
files, and 124 of the sign-off's 125 figures equal run 25's (the one other
is the RTL simulation's run time). The lines below are from
``runs/r26_report_excerpt.txt``::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    model comparison: pass
    constraint comparison: pass
    SWEEP PASS: 104 cases in 4 variants, largest difference 0 cycles
    size: 82159 placed standard cells and 19 macros in 6_final.def, planned 82610 within 3% (80132 to 85088), -0.5%: pass
    stitched: fourstate: PASS
    scan shift: 22 chains, 0 failed, 1267 shift cycles
    own checks: pass

The sign-off ran with ``--release``, and its report holds ``release: true``
and nothing left unrun. The six checks not applicable are those of every
earlier release run: the lock (the clean clone has no lock folder beside
it; ``signoff lock`` passes in the project's home), the frozen views, the
antenna rules (the kit has none), the rebuilt views, the levels (no
hardened block) and the faults (none listed). The latency sweep is the
first on the design with the context manager's packed profile arrays: 104
cases in each of the RTL and the final netlist, with the synchronizer model
off and on, with zero variation. The record check compared the figures
with run 23's; ``runs/signoff.csv`` now holds this run's.

Release 1.1 is this run's commit, bfc48f9.

1 Against release 1.0
=====================

The table compares run 26 with release 1.0's release run. Power is summed
by cell group from the power check's instance table with
``scripts/power_groups.py``.

=======================================  ============  ============
Figure                                   Run 13        Run 26
=======================================  ============  ============
SRAM macros, Liberty power (mW)          87.9          16.7
SRAM macros, fixed 2 mW each (mW)        38.0          38.0
Registers (mW)                           18.1          13.2
Combinational logic (mW)                 7.6           7.0
Clock tree buffers and taps (mW)         7.4           5.4
Clock gates (mW)                         0.0           0.2
Hold buffers (mW)                        0.1           0.2
Power, workload at TT (mW)               159.2         80.7
Placed cells                             89,474        82,159
Synthesized cells                        77,297        69,448
Clock gates                              36            167
Cell area, final (um2)                   13,236        12,609
Die (um)                                 220.32 x      217.08 x
                                         146.88        144.72
Die area (um2)                           32,361        31,416
Placed utilization                       56.22%        55.86%
Setup slack, func SS (ps)                +12.4         +21.8
Setup slack, shift SS (ps)               +118.6        +94.4
Hold slack, worst (ps)                   +5.7          +6.0
Static IR drop, worst rail               1.29%         0.96%
core_clk skew and insertion, SS (ps)     75.8, 260.2   69.8, 258.3
Gray-bus delay and skew, largest (ps)    266.4, 50.0   289.8, 63.3
SLVT share                               13.58%        15.91%
Worst port slack, ideal input edges, FF  -5.8          +9.9
=======================================  ============  ============

Release 1.0's worst port slack with ideal input edges is run 15's
(``scan_in[17]``); run 13 did not time it. Every goal of release 1.1 is
met: 80.7 mW against at most 145, 82,159 placed cells against at most
85,000, and a die of 31,416 um2, the 56% outline of the specification
(section 17.1).

2 Paths
=======

The worst setup path at SS in ``func`` mode runs inside the second
halfband (+21.8 ps). The worst hold path is an ``hclk`` write of the AHB
staging data into a coefficient macro at FF (+6.0 ps). The worst setup
path of the ``shift`` mode at SS, read in run 25's timing report of that
mode and unchanged here, is not a scan path: it is the 720 ps maximum delay
of the AHB bridge's write data from ``hclk`` into ``core_clk``
(``u_ahb.bridge_wdata[25]`` to ``u_registers.u_bridge.data[25]``, +94.4
ps), whose two hold buffers take 236 ps of it. The same crossing is timed
in ``func`` mode, where the core clock's own paths are worse; the core
clock's worst path in ``shift`` mode has 4.7 ns of slack at 100 MHz.
