.. ----------------------------------------------------------------------------
.. r21_tap_delay.rst  -  early SRAM taps delayed, skew within the limit
.. ----------------------------------------------------------------------------

=================================================
Run 21: early SRAM taps delayed, skew within limit
=================================================

Commit b2fc2b7 gives an SRAM tap that stays more than 10 ps early after
sizing a BUFx2 at its pin, measured again each round. In run 21 four taps
took one each, and profile bank 0 and coefficient macro 2 came to 226 and
236 ps against their target of 228 ps. ``make gds`` took 7 min 14 s.

=====================================  ============  ============
Figure, flow's final report            Run 20        Run 21
=====================================  ============  ============
core_clk skew, SS (ps)                 94.4          63.5
core_clk skew, FF (ps)                 70.0          53.1
Register skew, SS (ps)                 42.5          41.6
Setup WNS at SS (ps)                   +15.7         +18.9
Hold WNS at FF (ps)                    +6.8          +3.7
Placed cells                           82,551        82,477
=====================================  ============  ============

The hand-off's constraint check then failed on this layout, as it should:
with ideal input edges five inputs missed hold at FF in both modes::

    func FF: input hwdata[25] hold: -1.9 ps under the handed-off constraints, a miss
    func FF: input scan_in[17] hold: -1.9 ps under the handed-off constraints, a miss
    func FF: input hwdata[20] hold: -1.2 ps under the handed-off constraints, a miss
    func FF: input hwdata[8] hold: -1.1 ps under the handed-off constraints, a miss
    func FF: input hwdata[27] hold: -0.3 ps under the handed-off constraints, a miss

The flow had repaired these paths with ideal edges and its 10 ps margin,
but read them about 5 ps better than the check does. The layout's
constraints now ask 10 ps more hold of the frame strobe, AHB and scan
inputs (commit 7c3f425), which run 22 tried.
