.. ----------------------------------------------------------------------------
.. r02_placement.rst  -  placement at MAC_COUNT 10
.. ----------------------------------------------------------------------------

=================================
Run 02: placement at MAC_COUNT 10
=================================

The design with ``MAC_COUNT`` 10 went through synthesis, the floorplan, the
scan swap, global placement with chain stitching, repair and detailed
placement, from a clean build in about 2.5 minutes on four threads.

1 Figures
=========

The flow's reports give these figures.

===========================  ==========================================
Item                         Result
===========================  ==========================================
Synthesized cells            75,199 (16,257 registers, 10,927 um2)
Placed instances             82,323 cells, 5,012 taps, 19 macros
Die, core                    220.32 x 146.88 um, 218.16 x 144.72 um
Utilization                  56.00% (12,502 + 146 + 5,033 um2 over
                             31,572 um2)
Scan chains                  22, 16,247 flops, one clock each
WNS, TNS at SS               +18.0 ps, 0 (core_clk); hclk +1,312 ps
SLVT share                   14.2% of instances
===========================  ==========================================

The synthesized cells by unit were: engine 35,369, halfband 1 11,167, NCO
9,939, halfband 2 5,085, gain 2,396, context 1,670, combiner 1,509, four
lanes about 447 each, registers 674, release 538 and AHB slave 392.

2 What decided it
=================

An earlier placement missed by 447 ps. The crossing bound on ``hresetn``
counted from the port, with its 2 ns AHB input delay, so synthesis could not
meet it and relaxed the whole core clock. Registering ``hresetn`` on hclk
before the core's synchronizer removed the cause, and the same flow then met
904 ps. Setup repair after detailed placement took WNS from -116 ps to
+18 ps.

The die was sized again from the placed cell area for 56%. It must be sized
again whenever the cell area moves, because an earlier die sized for 12 MACs
gave 52.8% at 10.

3 Not checked
=============

The clock tree, routing, the grid's DRC and the IR drop were not run. A
single trial clock tree at SS gave 18.5 ps of core skew, 309 to 327 ps of
insertion and 2,971 hold buffers, with no fast corner, so it is not recorded
as a result.
