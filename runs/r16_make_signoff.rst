.. ----------------------------------------------------------------------------
.. r16_make_signoff.rst  -  make signoff passes again from a clean checkout
.. ----------------------------------------------------------------------------

==========================================================
Run 16: make signoff passes again, clean checkout
==========================================================

Commit 70f7bf9 defined ``pair_mode`` and ``pair_corner`` in the Makefile,
splitting a hand-off pair on ``_``, after ``tools/checks.mk`` had defined
the same names splitting an own-check pair on ``-``. Make keeps the last
definition, so the own clock and Gray-bus checks got ``MODE=func-SS`` and
no corner, could not run, and ``make signoff`` failed (exit 2) on every
commit from 70f7bf9 to e9f6992, while the sign-off command itself passed.
Release 1.0 (6297aa5) predates the clash. The clean-checkout ``make`` of
bc14479 in run 15 ran no ``make signoff``, so nothing caught it.

Commits 3a1dc05 and 1092649 give the two pairs of functions names of their
own (``check_pair_mode`` and ``check_pair_corner``, ``handoff_mode`` and
``handoff_corner``) and add ``make make-names``, which lists any variable
or function that two make files define (a ``?=`` default aside) and runs
first in ``make ci``. It passes on the project's make files, and fails on
the commit before the fix and on a case in ``tests/cases/make_names``::

    make names: pair_corner is defined in more than one file: tools/checks.mk:65, Makefile:197
    make names: pair_mode is defined in more than one file: tools/checks.mk:64, Makefile:196

No other name is defined twice.

A fresh clone of 1092649, with an empty build folder, then ran ``make
signoff`` in 5,221 s on four threads and four jobs: the layout to GDS, the
sign-off command, and every own check. It passed whole (exit 0). The lines
below are from ``runs/r16_report_excerpt.txt``::

    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    clock check func SS: pass
    gray bus check shift TT: pass
    scan shift: 22 chains, 0 failed, 1267 shift cycles
    own checks: pass

1 Against run 13
================

The design is release 1.0's, so the figures repeat. Of the sign-off's 125
figures, 124 equal run 13's, and the RTL simulation's wall time differs
(7.94 s against 8.00 s). The own checks gave run 13's figures.

=======================================  ============  ============
Figure                                   Run 13        Run 16
=======================================  ============  ============
Setup slack, func SS (ps)                +12.4         +12.4
Hold slack, worst (ps)                   +5.7          +5.7
Power, workload at TT (mW)               159.2         159.2
Placed cells                             89,474        89,474
core_clk skew and insertion, SS (ps)     75.8, 260.2   75.8, 260.2
Gray-bus delay and skew, largest (ps)    266.4, 50.0   266.4, 50.0
SLVT share                               13.58%        13.58%
Own checks                               pass          pass
=======================================  ============  ============

``make signoff`` passes whole on release 1.0 (6297aa5) and on every commit
from 1092649 on; on the commits from 70f7bf9 to e9f6992 it fails in the
clock and Gray-bus checks, with the sign-off command's verdict unchanged.
