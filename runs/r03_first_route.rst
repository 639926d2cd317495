.. ----------------------------------------------------------------------------
.. r03_first_route.rst  -  clock trees, routing and GDS at MAC_COUNT 10
.. ----------------------------------------------------------------------------

=====================================================
Run 03: clock trees, routing and GDS at MAC_COUNT 10
=====================================================

The placed design went through the clock trees, global and detailed routing,
fill and the GDS merge on six threads, in 4.5 minutes after placement. Two
RTL changes came in during the run (the engine's padded MAC results and the
AHB slave's first hclk cycle after a core reset), so synthesis and placement
were run again from the new netlist before the tree that is recorded here.
From the tree on, every step times the slow and the fast corner.

1 Figures
=========

The flow's own reports give these figures, at SS for setup and at FF for
hold. The tree, global route and final rows are from the clock report of
each stage (``4_clocks.txt``, ``5_clocks_grt.txt``, ``6_clocks.txt``). The
final row is on the extracted SPEF, read once for each corner.

=================  ========  =======  ========  ========  ========  ====  =======  ========
Stage              WNS (ps)  TNS      Hold FF   Hold      Overflow  DRC   Cells    Run time
                                      (ps)      buffers
=================  ========  =======  ========  ========  ========  ====  =======  ========
Placement          +15.3     0        n/a       0         n/a       n/a   82,018   0:37
Clock trees        -3.2      -3.2     +3.0      6,400     n/a       n/a   89,096   1:31
Global route       +7.5      0        +10.1     8,113     0         n/a   90,576   0:33
Detailed route     n/a       n/a      n/a       8,129     n/a       12    90,576   1:30
Final, extracted   +9.5      0        +7.3      8,129     n/a       12    90,576   0:32
=================  ========  =======  ========  ========  ========  ====  =======  ========

Cells count without the 19 macros, 5,012 taps and 94,623 fill cells. Every
row is filled, and scan_en drives a buffer tree of its own. Routing used
511,501 um of wire on M2 to M7 and no antenna repair. At FF, setup has 308 ps to spare, and at SS hold has 13.5 ps.

2 Clock trees
=============

The table gives the late latency of every sink of each clock, SRAM clock
pins included, on the final extracted layout. The lead is the registers'
mean latency less that of the clock's SRAM pins.

=========  ======  =====  ======  =========  =========  ========  =========
Clock      Corner  Sinks  SRAM    Earliest   Latest     Skew      Lead
                          pins    (ps)       (ps)       (ps)      (ps)
=========  ======  =====  ======  =========  =========  ========  =========
core_clk   SS      16050  27      182.0      252.8      70.8      39.1
core_clk   FF      16050  27      116.4      167.4      51.1      21.6
hclk       SS      128    6       92.6       146.8      54.2      -12.7
hclk       FF      128    6       52.5       95.3       42.8      -11.8
lane_clk0  SS      29     1       56.3       68.6       12.3      11.8
lane_clk1  SS      29     1       49.5       54.9       5.4       -4.0
lane_clk2  SS      29     1       54.7       63.9       9.1       -7.5
lane_clk3  SS      29     1       54.4       62.7       8.4       -8.0
=========  ======  =====  ======  =========  =========  ========  =========

The lane trees stay below 10 ps of skew at FF. Each lane tree has two to
five SLVT buffers and some 85 um of wire beside its input buffer on the
west edge. The registers of core_clk alone spread over 29.8 ps at SS.

3 What decided it
=================

The tree builder would have put the SRAMs on a tree of their own. Their 37
clock pins were taken off the clocks before the tree and tapped from it
afterwards, each through a buffer of its own. The first taps sat at the SRAM
pin and hung up to 100 um of wire on the tree nets. That slowed the hclk
registers by 70 ps and spread those of core_clk by a further 14 ps, so
the buffer now stands at the nearest pin of the tap net, with a second one
beside a macro more than 30 um away. The tree's levels lie about 25 ps
apart, so the last buffer's drive and threshold set the lead, chosen from
twelve sizes by trial. The coefficient write ports lie far east of the hclk
registers and cannot be clocked early there, so the other hclk taps keep
within a 70 ps budget of the latest sink instead of the 40 ps lead.

With the platform's clock wire values and RVT buffers, a trial tree had 309
to 327 ps of insertion at SS. On M5 wire values with SLVT buffers, the core
tree comes to 253 ps after routing. The skew bound of the tree builder is
30 ps. Without it the trial's lane and hclk trees spread over 70 to 92 ps,
and with it their registers stay within 3 ps.

Port budgets count from the tree's mean arrival, so setup and hold repair
wait for the taps and for the constraints read again with the tree built.
Crosstalk repair, which no limit asks for, is off.

4 Hold buffers
==============

Design review finding B2 asked for the hold-buffer count after the first
tree against the estimate of 4,500 (specification, section 17.1). The
first tree, on the netlist before the AHB change, took 6,879 hold buffers,
the recorded one 6,400,
and global routing 1,713 more, so the routed netlist holds 8,129, 81% over
the estimate. The table gives where their chains end.

==========================  ==========  ==============
Endpoint                    Endpoints   Note
==========================  ==========  ==============
Scan input (SI)             2,089       1,163 in halfband 1
SRAM input                  407         engine 234, context 142
Flop data input (D)         141
Other cells                 about 330
==========================  ==========  ==============

The scan hops between neighbouring flops carry the 8 ps hold uncertainty,
the 10 ps margin of the flow and up to 30 ps of skew between leaves, which
takes about three buffers a hop. The size estimate must grow by about 3,600
cells, or the chains must be ordered along the tree's leaves.

5 Not checked
=============

The 12 DRC markers left by the router are metal spacing on M1 to M3 between
the abutted history macro pairs, whose blockages stand 10 nm apart at
x = 70.68 and 114.31 um. They come from the floorplan, not from the wires,
and need the pairs abutted exactly or set apart.

The final report's own drop analysis gave 48% on VDD and 54.5% on VSS at
the worst point, and 22 and 25 mV on average, at the 367 mW that the flow's
default activity gives. The worst cells stand at the east edge of the core
(x = 213 um, y = 21 to 27 um), which points at the grid's last straps. It
was not looked into further, and the sign-off drop check was not run. LVS, sign-off timing and the sign-off clock check were not run.
