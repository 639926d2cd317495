.. ----------------------------------------------------------------------------
.. r15_constraint_check.rst  -  handed-off constraints against the project's
.. ----------------------------------------------------------------------------

=====================================================
Run 15: the constraints are handed off at each corner
=====================================================

Release 1.0 handed off the constraints of each mode without checking them
against the block's own timing. Commit 70f7bf9 adds that check: a timing
session on the final layout of run 13 writes the worst setup and hold slack
of every port but the clock pins, once under the project's constraints of
a mode and once under the constraints handed off for it, at SS, FF and TT;
the comparison fails on any difference over 0.1 ps, on a port timed on one
side only, and on a missing or unreadable file. Both sides run without
input drivers, as the views are written. The report and the lines below
are in ``runs/r15_constraint_check_excerpt.txt``.

1 First pass: constraints resolved at SS
========================================

With the hand-off of release 1.0, one constraint file a mode, written with
the SS libraries, the SS rows agree exactly and the FF and TT rows do not:

=====  ======  ============  ===============
Mode   Corner  Port checks   Differ, largest
=====  ======  ============  ===============
func   SS      810           0
func   FF      810           421, 14.7 ps
func   TT      810           395, 12.0 ps
shift  SS      810           0
shift  FF      810           487, 14.7 ps
shift  TT      810           416, 12.0 ps
=====  ======  ============  ===============

The cause is in the port budgets. They count from the register whose clock
arrival lies nearest the mean arrival of its tree, and the constraints
pick that register at the corner that they are read at. Written at SS, the
file fixes SS's pick, which at FF and TT sits up to 14.7 ps off the mean
that the block's own constraints use there (``scan_out[10]`` setup at FF:
+308.9 ps handed off against +323.6 ps). Most differences are 0.1 to 0.2
ps; the largest are on the scan outputs of the core chains and on
``frame_strobe`` (3.5 ps).

2 Second pass: constraints at each corner
=========================================

The same commit writes each mode's constraints at each corner, in a session
of its own, as ``delavan_duc_MODE_CORNER.sdc``. The SS files are
byte-identical to release 1.0's two files. All six pairs then agree
exactly: 810 port checks each, 801 of them timed, no difference. The
hand-off tests, now 20, passed on the built files, six of them showing the
comparison fail on a bad input (one input budget 50 ps larger, which fails
on that port's setup alone; a port left untimed; a port left out; an
unparsed line; a missing file).

3 A finding on input edges
==========================

Without input drivers, every input sees an ideal edge. The project's own
``func`` constraints then give a hold slack of -5.8 ps at ``scan_in[17]``
and -1.1 ps at ``hwdata[6]`` at FF, where the sign-off, with the BUFx4
driver of the constraints, gives at least +10.1 ps on the scan inputs and
+11.7 ps on the AHB inputs (run 11's interface table, which run 13
repeated). The hold requirement of these inputs therefore rests on the
input slew. The timing models give it as a function of the input slew, so
the top's timing with its own drivers decides; the integration notes say
so. The figures of the comparison are not sign-off figures.

4 What the run left unchecked
=============================

- The check compares port timing; the constraints inside the block
  (exceptions, case analysis, crossing bounds) are compared only through
  their effect on the port paths.
- The first pass was run on the working copy before commit 70f7bf9; the
  second pass and the tests ran on that commit's files, in the clone of
  run 13, with ``make`` on four threads (3.5 minutes for the 18 sessions).

5 Clean checkout
================

A fresh clone of commit bc14479 with an empty build folder then ran
``make`` whole, in 3,350 s on four threads beside a CI run. It rebuilt the
final DEF byte for byte, wrote the six constraint files, and passed the
model, constraint and Gray-bus checks and the latency sweep (416 releases,
zero difference). Its constraint and model check reports and constraint
files are byte-identical to those of the second pass above.

This run did not run ``make signoff``, and on commit 70f7bf9, which this
run introduced, and on every later commit up to e9f6992, ``make signoff``
fails whole: the Makefile's new ``pair_mode`` and ``pair_corner`` replaced
the own checks' functions of the same names, so the clock and Gray-bus
checks could not run, although the sign-off command passed. Release 1.0
(6297aa5) is not affected. Commit 1092649 fixes it, and run 16 passed
``make signoff`` whole on a clean checkout of that commit.
