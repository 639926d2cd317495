.. ----------------------------------------------------------------------------
.. r08_grid_and_eco.rst  -  SRAM grids, denser M8 and the hold ECO
.. ----------------------------------------------------------------------------

==============================================
Run 08: SRAM grids, denser M8 and the hold ECO
==============================================

Run 08 is the whole flow with the grid change that run 07's IR drop called
for, and a hold repair stage after detailed routing. It took 9 minutes on
four threads.

1 Grid
======

Each SRAM has a grid of its own: M5 straps at a 1.35 um pitch across its M4
supply bars, joined to the core's M6 straps, and a pair of M7 straps that
reach M8. The M8 straps stand every 5.4 um instead of 21.6 um, since M8
carries no signals. The first try, with the macro grid's 2 um halo, left the
rails beside the four south history macros without a via up (PDN-0257),
because the halo cut the core's M5 straps short of the first rail. A 1 um
halo cleared that, and the grid step then gave no warning.

The sign-off command's power and IR checks alone, on a trial layout of the
same grid and scripts up to detailed routing, read:

===================  ==========  ==========
Figure               Run 07      Run 08
===================  ==========  ==========
Drop on VDD          3.68%       1.29%
Drop on VSS          3.63%       1.27%
Worst point          history 6   clock leaf
                     macro       buffer 92
Power at TT (mW)     159.1       159.2
===================  ==========  ==========

2 Hold after detailed routing
=============================

On the trial layout, detailed routing left two profile-macro write-data
pins 23.7 ps short of hold at FF; global routing had them met with the
10 ps margin. The last cell of that path was an SLVT buffer. A stage after detailed routing now extracts the routes,
repairs the endpoints that miss, keeps every unchanged cell in place and
routes the changed nets again. Its first version, with a 5 ps margin,
padded every endpoint under that margin and inserted 1,045 cells; with
only the missing endpoints it inserted a few, and routed two nets again::

    routed: fast  setup wns   258.3 hold wns   -23.7 tns     -46.8
    Route ECO: 2 nets to route again
    after ECO: fast  setup wns   258.3 hold wns     7.9 tns       0.0

3 Figures
=========

The table compares run 06 and run 08 from the flow's own final report.

===========================  ==========  ==========
Figure                       Run 06      Run 08
===========================  ==========  ==========
Setup WNS at SS (ps)         +14.6       +8.0
Hold WNS at FF (ps)          +8.1        +7.9
Router markers               0           0
core_clk skew SS (ps)        76.1        75.8
core_clk insertion SS (ps)   248.7       260.2
Hold cells                   6,296       5,991
Placed standard cells        89,809      89,474
SLVT share                   13.26%      13.58%
===========================  ==========  ==========
