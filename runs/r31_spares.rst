.. ----------------------------------------------------------------------------
.. r31_spares.rst  -  first layout with the spare-cell clusters
.. ----------------------------------------------------------------------------

==========================================
Run 31: the spare-cell clusters in the flow
==========================================

Run 31 is run 30's folded RTL with the spare clusters of the specification,
section 20, placed by ``flow/spares.tcl`` after global placement and scan
stitching (``make gds``, four threads). The placement log reads::

    Spares: 63 clusters, 1008 spares, 63 ties, 19 grid points moved off blocked sites

The 19 grid points moved by up to 11.4 um, off the ramp and profile
column, the history macro pairs, the lane buffers' halos and two taps.
The unit clusters sit at the medians of three groups of their units'
registers: the register file's and the context manager's in the west band,
between the lane buffers and the profile column, and the combiner's at the
east core edge. Every spare and tie kept its name, master, place,
orientation, status and connections from global placement to the final
layout, as a dump of all 1,071 cells and 63 tie nets at each of the nine
saved stages showed. The tie nets raise one repair warning per stage (63
constant outputs with too many pins, left as they are), the intended
result of the held tie nets.

The table compares the flow's own figures with run 30's.

================================  ==============  ==============
Figure (flow's report)            Run 30          Run 31
================================  ==============  ==============
Setup WNS at SS                   +20.4 ps        +11.8 ps
Hold WNS at FF                    +5.9 ps         +6.8 ps
core_clk skew at SS               62.6 ps         71.5 ps
Placed cells, spares included     82,718          84,043
Functional placed cells           82,718          82,972
Utilization after placement       56.25%          56.72% (56.28%
                                                  without spares)
================================  ==============  ==============

Setup lost 8.6 ps and the skew rose by 8.9 ps: the clusters move the cells
of their rows, and legalization places the rest around them. Both stay
within their limits. The spare check passed on the final DEF (largest
distance 28.4 um against the bound of 32 um), and so did every own check
(the clock, Gray-bus, SLVT, floorplan, size, four-state, scan-shift and
reset checks) once the scan-shift trace left the 126 tied spare flops out,
which it had counted as flops on no chain.

Three of the continuous-integration steps were run on the placed design.
The equivalence proofs passed: the layout proof pairs 16,579 registers and
leaves the 126 spare flops unpaired on the placed side, since no output of
theirs reaches a compare point. The early sign-off passed. The flow's
layout check failed, because the unclocked-register list held exactly the
126 spare flops' clock pins. The check now leaves out a spare flop's clock
pin only when it is on its own cluster's tie net; it still failed with one
spare flop's clock moved to another net, and with a register's clock cut.

The hand-off's constraint check failed on one port::

    shift FF: input lane_data0[19] hold: -1.1 ps under the handed-off constraints, a miss

The flow read +6.8 ps of hold at worst, so no route ECO ran, while the
check, one corner at a time with ideal input edges, found the lane input
short. The lanes were the only data inputs without the flow's 10 ps input
hold margin, which run 32 adds. The sign-off of this layout was stopped
after its first eight checks had passed (placement, size, structure, grid,
design, equivalence, LVS and crossings), once run 32's layout replaced it.
