.. ----------------------------------------------------------------------------
.. r06_closure_fixes.rst  -  halfband pipeline, grid vias, scan ends, hold
.. ----------------------------------------------------------------------------

=====================================================
Run 06: halfband pipeline, grid vias, scan ends, hold
=====================================================

Run 06 is the whole flow from synthesis to GDS with the fixes for every
class of miss that run 04 and run 05 showed. It took 7 minutes on four
threads.

1 Causes and fixes
==================

Setup in run 05 missed by 35 ps after global routing, on 582 endpoints that
were all y1 result registers of halfband 1::

    [INFO LPN-0116] The worst path runs from u_halfband1.pre_i\[1\]\[1\]$_DFF_P_/CLK
    to u_halfband1.g_result\[0\].u_first.taps\[20\]$_DFF_P_/D, with slack -27.927.

The y1 filter summed 23 shifted terms, then rounded and saturated, in one
cycle. The sum is now split into two registered halves, and the final add,
round and saturate take the next cycle. The result is bit-exact and is
stored one cycle later, inside every store window. This is an RTL change
(commit ce91fe4).

The grid's stacks from M6 to M9 broke M7.W.2 (1.6 um wide M7 pads against
640 nm) and V6.S.1-2-3 (V6 bars 34 nm apart against 45 nm). M7 straps of
0.544 um now run under the M9 straps, and V6 is drawn as 32 nm cuts on a
0.34 x 0.08 um pitch.

Shift-mode hold missed by 312 ps on the lane inputs into the input buffer
macros, because the flow repaired the functional constraints alone. The
layout is now built to a merged SDC that gives the lanes the shift mode's
window, and hold is repaired with the kit's HB delay cells freed.

Fourteen scan_out ports had no buffer and ten chains ended on flops without
reset. Each chain now ends on a flop with a synchronous reset (chains 12 to
14 borrow one from chain 15), and each scan_out has a BUFx2 at its pin.

Twenty hold buffers drove their nets over the 320 ps slew limit. Design
rules are now repaired once more on global routes after the last timing
repair.

2 Figures
=========

The table compares run 05 and run 06 from the flow's own final report, with
extracted parasitics.

===========================  ==========  ==========
Figure                       Run 05      Run 06
===========================  ==========  ==========
Setup WNS at SS (ps)         -18.0       +14.6
Setup TNS at SS (ps)         -3,153      0
Hold WNS at FF (ps)          +4.2        +8.1
Router markers               0           0
core_clk skew SS (ps)        64.4        76.1
core_clk insertion SS (ps)   245.6       248.7
Hold cells                   8,129 (03)  6,296
===========================  ==========  ==========

Of the 6,296 hold cells, 4,394 are HB delay cells (2,654 HB4xp67). The
count still exceeds the plan's 4,500, and it now includes the lane inputs'
shift-mode delay of some 340 ps at FF, which the plan did not foresee.

The core_clk skew of 76.1 ps leaves 3.9 ps of the 80 ps limit. Global
routing cleared the first routes' overflow (9,462 tracks) in five extra
iterations and ended with none, and detailed routing ended with no markers.
The placed design's utilization is 55.85% (floorplan check: 12,454 um2 of
cells, 146 of taps and 5,033 of macros in a core of 31,572 um2), against
56.00% in run 02.
