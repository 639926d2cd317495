.. ----------------------------------------------------------------------------
.. r29_release.rst  -  make release of release 1.2 passes
.. ----------------------------------------------------------------------------

================================================
Run 29: make release passes, release 1.2 is made
================================================

A fresh clone of commit 0e5aec6, with an empty build folder, ran ``make
release`` on four threads and four jobs in 11,790 s (3 h 16 min) and ended
with exit 0. The stage times below are the output files' times against the
run's start, and the sign-off times are the command's own.

=============================================================  ==========
Stage                                                          Time
=============================================================  ==========
Release 1.1: synthesis and layout to GDS                       505 s
Release 1.2: synthesis of the patched RTL and the ECO stage    177 s
Hand-off views of the ECO's layout, with the Gray-bus, model   about 11
and constraint checks                                          minutes
Latency sweep, patched RTL and the ECO's final netlist         about 25
                                                               minutes
Release 1.1 rebuilt against run 26 (``release-1.1-check``)     0 s
Sign-off of release 1.1 with the release bars                  3,427 s
Own checks of release 1.1, reset test, scan-enable timing      about 11
                                                               minutes
Sign-off of release 1.2 (the ECO configuration) with the       4,086 s
release bars
Own checks of the ECO's layout                                 about 13
                                                               minutes
=============================================================  ==========

Both databases were rebuilt exactly. Release 1.1's final DEF and netlist
equal run 26's, as ``make release-1.1-check`` reported, and the ECO's final
DEF and netlist equal run 28's (DEF ``bd84bbdf...``, netlist
``06bc9fc7...``). ``runs/r29_release.sha256`` now holds the ECO's sums, and
``make release-1.2-check`` compares them. The same comparison failed, as
it should, on a copy of the DEF with one line added. The lines below are from
``runs/r29_report_excerpt.txt``::

    build/flow/results/asap7/delavan_duc/base/6_final.def: OK
    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    own checks: pass
    scan enable check: PASS
    PASS  frozen       7 of 7 items passed, 309 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS delavan_duc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    size: 82321 placed standard cells and 19 macros in 6_final.def, planned 82610 within 3% (80132 to 85088), -0.3%: pass
    scan shift: 22 chains, 0 failed, 1267 shift cycles
    SWEEP PASS: 104 cases in 4 variants, largest difference 0 cycles

Each report holds ``release: true`` and nothing left unrun. The lock is not
applicable in a clone (it has no lock folder beside it); ``signoff lock``
passes in the project's home with both configurations. The other checks not
applicable are those of every earlier release run: the antenna rules (the
kit has none), the rebuilt views, the levels (no hardened block) and the
faults (none listed), and for release 1.1 the frozen views (its
configuration freezes nothing). The record check of each configuration
compared its 18 figures with ``runs/signoff.csv`` and found them equal, so
the file is unchanged: release 1.1's from run 26 and the sustained-window
power run, release 1.2's from run 28.

Release 1.2 is this run's commit, 0e5aec6.

1 Figures
=========

The table gives the figures of both sign-offs of this run. Each equals its
source run's: release 1.1's equals run 26's, with power and drop over the
sustained window, and release 1.2's equals run 28's.

====================================  ====================  ====================
Figure                                Release 1.1           Release 1.2
====================================  ====================  ====================
Setup slack, func at SS               +21.8 ps              +21.8 ps
Hold slack at FF, both modes          +6.0 ps               +5.6 ps
Timed endpoints                       70,714                70,802
Synthesized cells                     69,448                70,063
Placed standard cells                 82,159                82,321
Cell area                             12,609 um2            12,629 um2
Wire length                           490,580 um            496,870 um
Power at TT, sustained window         111.76 mW             111.84 mW
core_clk skew and insertion at SS     69.8 and 258.3 ps     69.8 and 258.4 ps
SLVT share                            15.91%                15.89%
Scan-enable slack at SS, one shift    +3,757.9 ps           +3,753.6 ps
period less 4,548 ps
Longest scan chain                    1,011 flops           1,011 flops
====================================  ====================  ====================

The worst setup path of both is release 1.1's ``u_halfband2`` path, and
the worst hold path of both is the ``staging_data`` write path into the
coefficient macros, which the ECO's repair did not touch. The latency
sweep and the hand-off views come from the ECO's layout, as ``make``
builds them.

2 Not covered
=============

The run does not include the two checks that main adds after this commit,
the absolute-cycle monitor of the flags and the proof of the flags during
``STOP`` (``tests/bench/README.rst``, sections 7.5 to 7.7). Neither touches
the RTL, the testbench or the layout, and ``make ci`` runs both. The
items listed open in the README stay open.
