.. ----------------------------------------------------------------------------
.. r14_model_check.rst  -  the TT timing model checked against the layout
.. ----------------------------------------------------------------------------

===================================================
Run 14: TT and scan-port model check, no difference
===================================================

Release 1.0 (run 13) handed off a timing model for SS, FF and TT, but its
model check compared only the SS and FF models. Commit 157070f makes the
check cover every corner that a model is written for. In the clone of run
13, with that commit's Makefile, the model check folder and report were
removed and ``make build/flow/handoff/delavan_duc_model_check.rpt`` rebuilt
them from run 13's final database in 53 s on four threads.

In this first pass all 54 rows pass, 18 arcs at each corner, with a tolerance of 5 ps. At TT
the largest difference is 0.8 ps (``hwdata[31]`` setup), and the SS and FF
rows are byte for byte those of runs 11 and 13, whose largest difference is
0.7 ps. The TT rows are in ``runs/r14_model_check_excerpt.txt``::

    hwdata[31] setup (hclk)                          TT         227.7     228.5     -0.8  pass
    ant_data[0] clock to output, late (core_clk)     TT         333.9     333.6     +0.2  pass
    hrdata[31] clock to output, late (hclk)          TT         340.4     340.1     +0.3  pass
    model comparison: pass

The run also showed a fault of the Makefile: with the arc files marked
``.SECONDARY``, adding TT to the list of corners did not rebuild the
report, because make takes a missing secondary file as up to date. The same
commit removes the mark; the report was then rebuilt when the TT arc files
were missing, and not rebuilt when nothing had changed.

1 Scan ports
============

The functional constraints time ``scan_in`` and ``scan_out`` against
their chain's clock, so commit c52f721 adds one chain of each clock kind
to the check: ``scan_in`` and ``scan_out`` bits 0 (``core_clk``), 16
(``hclk``) and 18 (``lane_clk0``), 12 arcs at each corner. The check was
rebuilt the same way (the project's hand-off tests passed first) and
passes all 90 rows, 30 arcs at each corner. The scan arcs agree within 0.7
ps (``scan_out[18]`` late at SS), and the other rows are unchanged from the
first pass. The excerpt holds the scan rows of every corner::

    scan_in[0] setup (core_clk)                      SS          -8.7      -8.7     -0.0  pass
    scan_out[18] clock to output, late (lane_clk0)   SS         971.0     970.4     +0.7  pass
    model comparison: pass

2 What the run left unchecked
=============================

- The ``shift`` constraints of the hand-off are written but not compared
  against the block's timing; the check runs the models under the
  ``func`` constraints, which time every port.
- The models' delay arcs carry no on-chip variation; the comparison applies
  the block's derate to the model's cell, as the integration notes tell the
  top to do.
