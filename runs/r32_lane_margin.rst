.. ----------------------------------------------------------------------------
.. r32_lane_margin.rst  -  lane input hold margin, first sign-off with spares
.. ----------------------------------------------------------------------------

=====================================================
Run 32: lane hold margin and a sign-off with spares
=====================================================

Run 32 gave the lane inputs the flow's input hold margin of 10 ps, which
every other data input had since run 21, after run 31's hand-off check had
found ``lane_data0[19]`` 1.1 ps short of hold at FF in scan shift. A fresh
clone ran ``make all`` on four threads. Placement equals run 31's, since the
margin acts from the clock tree on. The hand-off's constraint check then
passed at every mode and corner, and the spare check, the size check and
the floorplan check passed on the final layout. The rest of ``make all``
passed as well: the Gray-bus report (48 of 48 rows within 720 and 200 ps),
the model check, and the latency sweep on the RTL and the final netlist
with its 1,071 spares (``SWEEP PASS: 104 cases in 4 variants, largest
difference 0 cycles``).

================================  ==============  ==============
Figure                            Run 31          Run 32
================================  ==============  ==============
Setup WNS at SS (flow)            +11.8 ps        +11.7 ps
Hold WNS at FF (flow)             +6.8 ps         +2.5 ps
Hand-off constraint check         1 miss          pass
core_clk skew at SS               71.5 ps         72.0 ps
Functional placed cells           82,972          83,026
================================  ==============  ==============

The sign-off of run 32's layout (the whole command on four jobs) failed two
items, both unrelated to the spares::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_rst_n3
    fail hold/func/FF: -0.000877 ns (at least 0), u_ahb.staging_data[17]$_DFF_P_/QN to u_engine.u_coef0.u_macro/wdata_in[17]; 3 of 35199 endpoints miss, by 0.001863 ns in all

Setup repair after placement had removed ``lane_rst_n3``'s input buffer,
among 690 buffers that it took out. Runs 30 and 31 had lost the same buffer,
which release 1.1's layout kept by chance (there as a delay cell). The
hold miss is on an hclk write-data path into a coefficient macro, where the
flow read +2.5 ps at FF: the route ECO ran only below zero. Run 33 holds
every buffer on a port's net from global placement on, and repairs every
end under 6 ps on the routes. The sign-off was stopped once run 33's layout
was ready; its placement, size, structure, design, grid, LVS, crossings,
equivalence, coverage, bench, parasitics, corners, RTL, power, routing and
macros checks had passed. Its exceptions, constrained, clocks, SDC, IR,
gate-level simulation, DRC, mutants, goals and record checks did not run.
