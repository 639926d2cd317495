.. ----------------------------------------------------------------------------
.. r20_macro_phase.rst  -  outline routed, one SRAM tap early
.. ----------------------------------------------------------------------------

======================================
Run 20: outline routed, one tap early
======================================

With the west-facing macros on release 1.0's phase of the track grid,
detailed routing of the 217.08 by 144.72 um outline closed with no
violation, and ``make gds`` took 7 min 28 s on four threads. The flow's
final report and the project's checks gave::

    placed cells 82,551, setup WNS +15.7 ps at SS, hold WNS +6.8 ps at FF
    core_clk   earliest    180.5 ps  u_context.u_profile_bank0.u_macro/rclk
    core_clk   latest      274.8 ps  u_engine.g_mac[5].u_mac.coef_data[7]$_DFF_P_/CLK
    core_clk: skew 94.4 ps over 80

The registers spread by 42.5 ps, as in run 18. The skew came from the SRAM
taps: the nearest tree net of the profile bank 0 and coefficient 2 taps was
early, so even the weakest buffer left them 37 and 23 ps ahead of their
target, while other taps ended up to 46 ps late. A tap that stays more
than 10 ps early after sizing now gets a delay buffer at its pin, up to
three in series (commit b2fc2b7).
