.. ----------------------------------------------------------------------------
.. r05_macro_spacing.rst  -  history macro pairs moved one site apart
.. ----------------------------------------------------------------------------

================================================
Run 05: history macro pairs moved one site apart
================================================

Run 03 left 12 router markers, all on M1 to M3 between the two macros of a
history pair, at x = 70.68 and 114.31 um. The macro is 154.8 sites wide, so
the second macro of a pair, put on the nearest site, left the two blockages
10 nm apart. Each second macro now stands one more site away, 64 nm from its
neighbour, which the floorplan check still counts as flush. The whole flow
was run again from synthesis to GDS with the change.

The table compares the two runs from the flow's own reports (final, with
extracted parasitics).

===========================  ==========  ==========
Figure                       Run 03      Run 05
===========================  ==========  ==========
Router markers               12          0
Setup WNS at SS (ps)         +9.5        -18.0
Setup TNS at SS (ps)         0           -3,153
Hold WNS at FF (ps)          +7.3        +4.2
core_clk skew SS (ps)        70.8        64.4
core_clk insertion SS (ps)   252.8       245.6
hclk skew SS (ps)            54.2        62.7
===========================  ==========  ==========

The markers are gone. Setup moved by 27 ps although only two macros moved
by 64 nm, so the placement and repair are sensitive to small changes and the
last 20 ps are not yet held. Sign-off was not run on run 05. The next step is
timing repair on this layout, and the grid's via fix of run 04.
