.. ----------------------------------------------------------------------------
.. r36_release.rst  -  make release passes, release 1.3 is made
.. ----------------------------------------------------------------------------

================================================
Run 36: make release passes, release 1.3 is made
================================================

A fresh clone of commit 0078044, with an empty build folder, ran ``make
release`` on four threads and four jobs in 6,071 s (1 h 41 min) and ended
with exit 0. It built the layout from synthesis, the hand-off views with
the Gray-bus, model and constraint checks, and the latency sweep on the
RTL and the final netlist, then ran the sign-off with the release bars
(SIGNOFF PASS, 28 checks, 3,080 s), every own check with the reset test,
and the scan-enable check. The report holds ``release: true`` and nothing
left unrun, and its record check found every figure within its tolerance
of ``runs/signoff.csv``, which then held run 33's sign-off figures; the
file now holds this run's.

The final DEF and netlist equal run 35's file for file (DEF
``3299ae71...``, netlist ``360ad708...``). ``runs/r36_release.sha256``
holds their sums, and ``make release-1.3-check``, which ``make signoff``
and ``make release`` now run, compares them; the comparison failed, as it
should, on a copy of the DEF with one line added. The lines below are from
``runs/r36_report_excerpt.txt``::

    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    own checks: pass
    scan enable check: PASS
    spare check: pass
    spares: 1134 spare and tie cells, planned 1134 (63 clusters of 18): pass
    size: 83011 placed standard cells and 19 macros in 6_final.def without spares, planned 82610 within 3% (80132 to 85088), +0.5%: pass
    scan shift: 22 chains, 0 failed, 1268 shift cycles
    SWEEP PASS: 104 cases in 4 variants, largest difference 0 cycles

The lock is not applicable in a clone (it has no lock folder beside it);
``signoff lock`` passes in the project's home. The other checks not
applicable are those of every earlier release run: the frozen views (the
configuration freezes nothing), the antenna rules (the kit has none), the
rebuilt views, the levels (no hardened block) and the faults (none
listed).

The table compares release 1.3 with release 1.2 (run 29).

================================  ==============  ==============
Figure                            Release 1.2     Release 1.3
================================  ==============  ==============
Setup at SS, func (shift)         +21.8 (+161.4)  +19.3 (+58.3)
                                  ps              ps
Hold at FF, both modes            +5.6 ps         +9.1 ps
Placed cells                      82,321          84,145 (83,011
                                                  and 1,134 spares
                                                  and ties)
Synthesized cells                 70,063          70,063
Power at TT, sustained window     111.84 mW       111.32 mW
IR drop, worse rail               1.33%           1.41%
core_clk skew, insertion at SS    69.8, 258.4 ps  65.7, 259.7 ps
SLVT share                        15.89%          12.40%
Longest scan chain                1,011           1,012
Scan-enable slack at SS           +3,753.6 ps     +3,550.0 ps
Wire length                       496,866 um      493,413 um
================================  ==============  ==============

The worst setup path is in a MAC of the engine (+19.3 ps), then three in
the second halfband within 3.2 ps of it; the worst hold paths are scan
paths at FF from +9.1 ps (``runs/r36_worst_paths.txt``). Nothing was left
unrun or waived. The DRC ran on the command's sample of the die's windows,
as in every release run.
