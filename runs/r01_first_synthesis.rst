.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst  -  first synthesis and the choice of MAC_COUNT
.. ----------------------------------------------------------------------------

===================================================
Run 01: first synthesis and the choice of MAC_COUNT
===================================================

The whole RTL was synthesized for the first time at the default
``MAC_COUNT`` of 12, with the func constraints at 904 ps and the SS Liberty of
the three thresholds. The flow then placed it on the designed floorplan.

1 Cell count and projection
===========================

Synthesis gave 80,796 cells (17,287 registers, 16,785 um2 of cells). The
plan's size table adds 1,500 cells of clock tree and setup repair and 4,500
hold buffers after the tree, so the count projects to about 86,800 placed
cells at 12 MACs.

The engine's own synthesis at 9, 12 and 16 MACs gave 36,682, 47,350 and
60,212 cells, about 3,400 cells a MAC against the plan's 1,600. The output
path came to 29,700 cells against the plan's 17,000, of which about 3,900
are the output inverters of QN-only flip-flops that synthesis keeps so that
every register holds its own polarity. The table gives the projection for
every accepted value.

=========  ===========================  =====================  =============
MAC_COUNT  Re-prime (unit testbench)    Projected placed       Outcome
=========  ===========================  =====================  =============
9          drops samples                                       not usable
10         71 cycles                    about 80,000           chosen
11         70 cycles                    about 83,400
12         68 cycles                    about 86,800
16         66 cycles                    about 100,400
=========  ===========================  =====================  =============

2 Decision
==========

Every value that meets the re-prime bound lies above the planned 50,000
cells, so ``MAC_COUNT`` is set to 10, the value nearest it. The top-level
testbench then read a re-prime time of 71 cycles, inside the 72-cycle bound
with one cycle to spare, and all eleven runs passed.

The size target of about 50,000 placed cells is missed by about 60%. The
causes are the MAC (two 16 by 16 multipliers with their operand and
prefetch registers), the halfband delay lines and result registers (4,700
bits), and the two 16-stage CORDIC rotators. This stays an open item.

3 Placement at 12 MACs
======================

The placed design met 904 ps at SS with scan flops, clock gates, 5% OCV and
the uncertainties in (WNS +15.3 ps, no failing endpoint, estimated
parasitics). Utilization was 47.8% against the 56% target, because the die
had been sized on the plan's cell estimate. Both figures are taken again at
10 MACs.
