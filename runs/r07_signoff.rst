.. ----------------------------------------------------------------------------
.. r07_signoff.rst  -  whole sign-off on run 06's layout
.. ----------------------------------------------------------------------------

===================================
Run 07: whole sign-off on run 06
===================================

The sign-off command ran whole on run 06's layout, in both modes and at
every corner, on four cores, with ``--record``. It took 69 minutes. The
lines below are from ``runs/r07_report_excerpt.txt``.

1 Outcome
=========

Every check passed on the design except the static IR drop. The failing
items of gatesim, power, DRC, slack, electrical and record are the pending
rows of run 04, under which nothing fails any longer::

    FAIL  slack        42 of 43 items passed, 1831 s
            fail pending/*: nothing fails under the pending row delavan_duc:slack: remove the row
    OPEN  ir           0 of 2 items passed, 2840 s
            fail drop/VDD: 3.678 % (at most 3), 25.7 mV at u_engine.u_history6.u_macro (110.128, 129.024)
            fail drop/VSS: 3.628 % (at most 3), 25.4 mV at u_engine.u_history6.u_macro (110.128, 128.64)

The table gives the main figures.

============================  ==========  ==========
Figure                        Run 04      Run 07
============================  ==========  ==========
Setup slack, func SS (ps)     +15.3       +19.6
Hold slack, func FF (ps)      +6.0        +7.4
Hold slack, shift SS (ps)     -312.2      +18.3
DRC markers beyond stock      954         0
Placed cells                  90,576      89,809
Power, workload at TT (mW)    not run     159.1
Static IR drop, VDD           not run     3.68%
Line and branch coverage      99.3, 98.6  99.3, 98.6
============================  ==========  ==========

The project's own checks ran on the same layout: clock skew and insertion
(core_clk 76.1 ps and 248.7 ps at SS), the Gray buses, the SLVT share
(13.26%), the four-state simulation of the RTL, the synthesized and the
stitched netlist (no control output or scan output unknown after reset) and
the scan shift through all 22 chains. All passed.

2 IR drop
=========

The drop concentrates at the SRAMs, which the limits charge with 2 mW
each. Along the worst path from the M9 pins to history macro 6, the
largest single steps were the two-cut V5 arrays under the macro (12.6 mV
on one array), the M6 strap to the nearest M7 strap (9.8 mV), the M7 strap
to the next M8 strap 10.8 um away (8.4 mV) and the V6 array (5.0 mV). The
grid of run 08 gives each macro M5 straps at a quarter of the core's pitch
and an M7 pair of its own, and sets the M8 straps every 5.4 um instead of
21.6 um.
