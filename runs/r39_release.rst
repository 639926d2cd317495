.. ----------------------------------------------------------------------------
.. r39_release.rst  -  make release passes, release 1.4 is made
.. ----------------------------------------------------------------------------

================================================
Run 39: make release passes, release 1.4 is made
================================================

A fresh clone of commit 56fcd82, with an empty build folder, ran ``make
release`` on four threads and four jobs in 3,753 s (1 h 3 min) and ended with exit 0. It
built the layout from synthesis, the hand-off views with the Gray-bus,
model and constraint checks, and the latency sweep on the RTL and the
final netlist, then ran the sign-off with the release bars (SIGNOFF PASS,
28 checks, 2,092 s), every own check with the reset test, and the
scan-enable check. The report holds ``release: true`` and nothing left
unrun, and its record check found every figure within its tolerance of
``runs/signoff.csv``, which then held release 1.3's figures; the file now
holds this run's.

The final DEF and netlist equal run 37's file for file (DEF
``2f72400d...``, netlist ``bf0ec883...``). ``runs/r39_release.sha256``
holds their sums, and ``make release-1.4-check``, which ``make signoff``
and ``make release`` now run, compares them; the comparison failed, as it
should, on a copy of the DEF with one line added. The lines below are from
``runs/r39_report_excerpt.txt``::

    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    own checks: pass
    scan enable check: PASS
    spare check: pass
    size: 82997 placed standard cells and 19 macros in 6_final.def without spares, planned 82610 within 3% (80132 to 85088), +0.5%: pass
    scan shift: 22 chains, 0 failed, 1268 shift cycles
    SWEEP PASS: 104 cases in 4 variants, largest difference 0 cycles

The lock is not applicable in a clone (it has no lock folder beside it);
``signoff lock`` passes in the project's home. The other checks not
applicable are those of every earlier release run.

The figures are run 37's, which the table of that record compares with
release 1.3's. ``runs/r39_worst_paths.txt`` holds the five worst setup and
hold paths: halfband 2's pre-added multiply into ``y1_even`` at +19.1 ps
(SS), and an hclk scan link from ``u_ahb.waiting`` at +7.4 ps (FF).
