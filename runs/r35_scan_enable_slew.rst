.. ----------------------------------------------------------------------------
.. r35_scan_enable_slew.rst  -  scan_en tree repaired for slew on the routes
.. ----------------------------------------------------------------------------

=================================================
Run 35: the scan_en tree's slew, release candidate
=================================================

Run 35 lifts the case analysis on ``scan_en`` for the route ECO's slew
repair, after run 33's sign-off had found a branch of its buffer tree at
337.6 ps against 320 ps at SS. The route ECO's log now reads::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    Route ECO: 12 nets to route again

Everything else equals run 33: setup +14.8 ps at SS and hold +9.1 ps at
FF in the flow's report, 83,011 functional cells and 1,134 spare and tie
cells, 56.38% utilization after placement (55.93% without the spares).
The spare check passed (largest distance 28.65 um, the TIELO spares from
``input874`` at the north-west corner), and so did every own check, the
reset test and the scan-enable check (slack +3,550.0 ps at SS). The
hand-off's model and constraint checks passed; its latency sweep was
stopped once the release run had started on the same commit's layout.

================================  ==============  ==============
Figure                            Run 33          Run 35
================================  ==============  ==============
Slew at SS (sign-off)             12 pins over    see run 36
core_clk skew at SS (flow)        65.6 ps         65.6 ps
Cells changed by the route ECO    1 hold cell     1 hold cell, 4
                                                  resized, 2 buffers
================================  ==============  ==============

The release run 36 rebuilt run 35's final DEF and netlist file for file
(``3299ae71...`` and ``360ad708...``).
