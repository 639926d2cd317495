.. ----------------------------------------------------------------------------
.. r18_register_gates.rst  -  every gate in, at release 1.0's outline
.. ----------------------------------------------------------------------------

==============================================
Run 18: every gate, at release 1.0's outline
==============================================

Commit 76a9c26 adds the gates of the MACs, the engine, the NCO mixer and the
context manager (104 gates, 4,736 bits; specification, section 14.2) to the
37 SRAM gates, and swaps each SRAM gate for an ICGx4 before the tree. A
fresh clone ran ``make gds`` on four threads at release 1.0's outline.

The taps came within 20 ps of their targets on ``core_clk``, and the flow's
final report gave the figures below, against release 1.0 (run 13).

=====================================  ============  ============
Figure                                 Run 13        Run 18
=====================================  ============  ============
Placed cells                           89,474        83,719
Cell area after placement (um2)        12,570        11,938
Cell area, final (um2)                 13,236        12,677
Setup WNS at SS (ps)                   +12.4         +16.3
Hold WNS at FF (ps)                    +5.7          +6.9
core_clk skew, SS (ps)                 75.8          66.9
=====================================  ============  ============

Run 13's figures are the sign-off's, run 18's the flow's own report. The
AO32 cells fell from 7,046 to 3,384, the inverters from 20,916 to 17,846.
The clock gates and their branches added 141 ICG cells and some 600
buffers of the tree.

Two findings decided the next run. The write ports on ``hclk`` and the lane
clocks, whose trees have only a few buffers, were clocked 55 to 120 ps
after their taps' targets, which would break the 80 ps skew limit at SS,
for 4.4 mW of saving. They are now ungated (commit bbc957b, section
14.1). And the cell area after placement, 11,938 um2, gives a 3:2 outline
of 217.08 by 144.72 um at 56% (section 13), which run 19 tried.
