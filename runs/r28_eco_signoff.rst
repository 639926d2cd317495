.. ----------------------------------------------------------------------------
.. r28_eco_signoff.rst  -  sign-off of the release 1.2 ECO
.. ----------------------------------------------------------------------------

========================================
Run 28: sign-off of the release 1.2 ECO
========================================

The ECO's configuration, ``signoff/delavan_duc_eco.toml``, was signed off
twice on four jobs, each time on the layout that ``make eco`` had just
built in a clone holding release 1.1's build. Both runs wrote their figures
with ``--record``. The lock is not applicable in such a clone (it has no
lock folder beside it); ``signoff lock`` passes in the project's home with
both configurations.

1 First sign-off
================

The first sign-off took run 27's try e at commit 7f13253. Placement, size,
grid, structure, design, frozen, LVS, crossings, equivalence, parasitics,
slack, corners, coverage, bench and RTL passed in the first 37 minutes;
then electrical failed, and the run was stopped, since the layout had to
change::

    PASS  frozen       7 of 7 items passed, 567 s
    PASS  parasitics   3 of 3 items passed, 1593 s
    FAIL  electrical   9 of 13 items passed, 1594 s
            fail slew/func/SS: 12 pins over; worst u_combiner.ant_saturated[1]$_SDFF_PP0_/SE 0.5838 ns (at most 0.32), ...
    PASS  slack        42 of 42 items passed, 1612 s
    PASS  rtl          7 of 7 items passed, 2223 s

The stage had hung the combiner's ten new flops on the nearest leaf of the
scan-enable tree, a net that an INVxp33 drove for one flop. With eleven
loads its slew reached 584 ps at SS. The flow's own timing did not flag it,
so the stage's repair left it. Each unit's new flops now take ``scan_en``
through a BUFx4 of their own, fed from the nearest leaf, and repair keeps
10 ps of slew margin (commit d464a3c). ``make eco`` then rebuilt the ECO in
4 minutes: 278 cells added, 116 removed, none moved, 559 nets touched,
setup +13.1 ps at the slow corner and hold +7.9 ps at the fast one in the
flow's timing, after two repair rounds.

2 Second sign-off
=================

The second sign-off took that layout at commit d464a3c and ended with
SIGNOFF PASS in 4,677 s (1 h 18 min, beside a CI run and the sweep): 28
checks passed, and lock, antenna, rebuilt, levels, faults and record were
not applicable (``record`` wrote the configuration's first 16 figures to
``runs/signoff.csv``). The lines below are from
``runs/r28_report_excerpt.txt``::

    PASS  frozen       7 of 7 items passed, 420 s
    PASS  electrical   13 of 13 items passed, 2010 s
    PASS  slack        42 of 42 items passed, 2022 s
    PASS  gatesim      24 of 24 items passed, 3973 s
    PASS  drc          3 of 3 items passed, 4484 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS delavan_duc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Beside it, ``make eco-own-checks`` passed every own check on the ECO's
layout: clock skew and insertion, the Gray buses, the SLVT share, the
floorplan, the size, the four-state simulation, the scan shift through all
22 chains, the reset test and the scan-enable check. ``make sweep`` ran
the 104 cases on the patched RTL and bench and on the ECO's final netlist,
each with the synchronizer model off and on, in 40 minutes, with zero
variation.

The hand-off views of the ECO's layout were built with their checks in
14 minutes (the ECO stage included): the abstract LEF check, the model
comparison at SS, FF and TT, the constraint comparison of both modes at
every corner and the Gray-bus report (48 of 48 rows within 720 and 200 ps)
all passed. The views themselves are not committed.

3 Against release 1.1
=====================

The table compares the ECO with release 1.1. Power and drop are over the
sustained window of specification section 14.4, for release 1.1 from a
power-only sign-off run and a drop-only run on run 26's database.

==============================  ===================  ===================
Figure                          Release 1.1          Release 1.2 ECO
==============================  ===================  ===================
Placed standard cells           82,159               82,321
Cells added, removed, moved     n/a                  278, 116, 0
Nets rerouted                   n/a                  843 of 88,895
Synthesized cells               69,448               70,063
Setup, func at SS               +21.8 ps             +21.8 ps
Setup, shift at SS              +94.4 ps             +161.4 ps
Hold at FF, both modes          +6.0 ps              +5.6 ps
core_clk skew, insertion (SS)   69.8, 258.3 ps       69.8, 258.4 ps
Gray-bus delay, skew            289.8, 63.3 ps       289.8, 63.3 ps
SLVT share                      15.91%               15.89%
Power at TT, sustained window   111.76 mW            111.84 mW
Static drop, worse rail         1.33%                1.33%
Longest scan chain              1,011                1,011 (all 16 core)
==============================  ===================  ===================

The worst setup path of ``func`` is release 1.1's, untouched. The worst
hold path lost 0.4 ps at FF. Release 1.1's worst shift path, the bridge
crossing into read data bit 25 with its two hold buffers (+94.4 ps), runs
through one of the rebuilt cones; the worst is now bit 11's crossing
(``u_ahb.bridge_wdata[11]`` to ``u_registers.u_bridge.data[11]``, +161.4
ps), which the ECO did not touch.

4 Release 1.1 rebuilt, and the new checks
=========================================

A clean clone of commit 6169660, which carries the ECO's flow, ran ``make
gds`` on four threads in 665 s. Its final DEF and netlist equal run 26's
files, whose checksums ``runs/r26_release.sha256`` holds::

    build/flow/results/asap7/delavan_duc/base/6_final.def: OK
    build/flow/results/asap7/delavan_duc/base/6_final.v: OK

``make eco``, run again on the same inputs at commit f25cf63, rebuilt the
ECO's final DEF and netlist of the second sign-off byte for byte (DEF
``bd84bbdf...``, netlist ``06bc9fc7...``), so the stage repeats on four
threads as the flow does. ``make release-1.1-check`` runs the comparison
above; with one digit of the
DEF's sum changed it reports ``6_final.def: FAILED`` and exits 1. The
other checks that release 1.2 added were each seen to fail once: the
frozen list of ``make eco`` on a configuration without its names (138
missing), ``make eco-cases-check`` on a case file with one changed byte,
and the scan-enable judge on spoiled reports and on too tight a bound
(its tests, under ``make make-names``). ``tests/saturation/fault.sh``
shows the extended bench run catching five one-line faults of the
patched RTL.

5 Not run or not checked
========================

This is not a release run: ``make release``, which rebuilds both releases
from a clean checkout and signs both off under the release bars, has not
run on this commit. The lock was not compared in the clone. The 22 flops
and the new nets are timed, but the tester's patterns for release 1.2 are
not written (the integration notes give the chains' new polarity).
