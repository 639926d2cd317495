.. ----------------------------------------------------------------------------
.. r04_first_signoff.rst  -  first whole sign-off run, on run 03's layout
.. ----------------------------------------------------------------------------

================================================
Run 04: first whole sign-off, on run 03's layout
================================================

The sign-off command ran whole on the routed layout of run 03, in both modes
and at every corner, on four cores. It took about an hour, most of it in
timing, DRC and the gate-level simulations. The run was meant to find every
class of miss, and it did.

1 Outcome by check
==================

The table gives each check that did not pass, with the lines of the report
that show why.

============  ==========================================================  ==================================
Check         Report                                                      Cause
============  ==========================================================  ==================================
structure     unread_input: htrans[0]                                     only htrans[1] decides; listed
                                                                          under allow since
gatesim       every run on both netlists: set-up write of 001afffb to     hwrite seen low on direct writes
              2000 ended with ERROR; shadow write 0: error 0 after 5      (section 2)
              wait states
power, ir     the workload test=workload fails on the final netlist       follows from gatesim
slack         hold/shift/SS: -0.31225 ns, lane_data2[1] to                shift-mode hold on lane inputs
              u_lane2.u_buffer.u_macro/wdata_in[1]; 136 of 34760          into the buffer macros was never
              endpoints miss                                              repaired
electrical    slew/func/SS: 20 pins over, worst hold27322/Y 0.4529 ns     hold buffers over their slew;
              (at most 0.32); port_buffers: 14 ports such as scan_out[0]  chains end on scan_out unbuffered
drc           rule/M7.W.2: 58; rule/V6.S.1-2-3: 896, give                 the grid's stacked vias from M6 to
              add_pdn_connect a wider -cut_pitch                          M9
record        no runs/signoff.csv                                         nothing recorded yet
============  ==========================================================  ==================================

Lock, design, bench, coverage, size, equiv, rtl, crossings, placement,
macros, grid, routing, LVS, parasitics, corners, clocks, sdc, constrained and
exceptions passed. Setup passed in both modes at every corner.

2 The gate-level failure
========================

Both the synthesized and the final netlist are proved equal to the RTL, and
the RTL passes every run, yet every gate-level run failed in the same way.
A trace of the final netlist showed ``hwrite`` high at the port in the
address phase of the first coefficient write, and the slave refusing it as a
read of a write-only window. Every direct write was taken as a bridged read.
The testbench drives the bus from tasks that a test class calls, and the
simulator did not carry a change of ``hwrite`` from such a task into the
flattened gate logic. The same fault had shown at RTL level on ``hready``,
which the bench had already moved into a process of its own. The bench now
drives every AHB signal from a process of the master module, 100 ps after
the falling edge of hclk. With that bench, the workload, registers and bridge
runs passed on run 03's final netlist from a random start state, in a
Verilator build of the sign-off command's own flattened netlist. The whole
gate-level check has not been run again.

3 Not run
=========

The run was on run 03's layout, before the history macros were moved apart
(run 05). The project's own checks were run on the placed design only (see
``tests/checks``).
