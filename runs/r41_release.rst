.. ----------------------------------------------------------------------------
.. r41_release.rst  -  make release passes, release 1.5 is made
.. ----------------------------------------------------------------------------

================================================
Run 41: make release passes, release 1.5 is made
================================================

A fresh clone of commit 5eab2ae, with an empty build folder, ran ``make
release`` on four threads and four jobs in 5,010 s (1 h 24 min, with a CI
run of ``.ci/run`` beside it for its first 20 minutes) and ended with exit
0. It built the layout from synthesis, the hand-off views with the
Gray-bus, model and constraint checks, and the latency sweep on the RTL and
the final netlist (416 releases, no difference), then ran the sign-off with
the release bars (SIGNOFF PASS, 28 checks, 2,721 s), every own check with
the reset test, and the scan-enable check. The report holds ``release:
true`` and nothing left unrun, and its record check found every figure
within its tolerance of ``runs/signoff.csv``, which then held release
1.4's figures; the file now holds this run's.

The final DEF and netlist equal run 40's file for file (DEF
``8ec3e9cf...``, netlist ``aaf0180b...``). ``runs/r41_release.sha256``
holds their sums, and ``make release-1.5-check``, which ``make signoff``
and ``make release`` now run, compares them; the comparison failed, as it
should, on a copy of the DEF with one line added. The lines below are from
``runs/r41_report_excerpt.txt``::

    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    own checks: pass
    scan enable check: PASS
    spare check: pass
    size: 81741 placed standard cells and 19 macros in 6_final.def without spares, planned 82610 within 3% (80132 to 85088), -1.1%: pass
    scan shift: 22 chains, 0 failed, 1269 shift cycles
    SWEEP PASS: 104 cases in 4 variants, largest difference 0 cycles

The lock is not applicable in a clone (it has no lock folder beside it);
``signoff lock`` passes in the project's home. The other checks not
applicable are those of every earlier release run.

The figures are run 40's, which the table of that record compares with
release 1.4's. ``runs/r41_worst_paths.txt`` holds the five worst setup and
hold paths: the NCO's CORDIC into the combiner's scaled sum at +17.8 ps
(SS), and a scan link between two MACs' history registers at +8.0 ps (FF).
The hand-off's constraint check passed in every mode and corner, and the
integration notes (section 13) give its worst slack at each interface.

The sign-off's mutant check caught 27 of 30 drawn mutants. The three that
survive are those of release 1.4's runs: the profile bank's read-gate
enable, a MAC's pending-register gate with its clock inverted and an NCO
frequency enable stuck at 1.
