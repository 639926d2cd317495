.. ----------------------------------------------------------------------------
.. r33_port_buffers.rst  -  held port buffers, hold margin, third inverter
.. ----------------------------------------------------------------------------

==============================================================
Run 33: port buffers held, route hold margin, scan_en slew
==============================================================

Run 33 took run 32's two sign-off failures on. Every buffer on a port's
net is held from global placement on (382 cells), the route ECO repairs
every hold end under 6 ps instead of only the missed ones, and each spare
cluster holds a third inverter after the spare-plan review (1,134 spare and
tie cells). A fresh clone ran ``make all`` on four threads and passed:
the hand-off views with the Gray-bus, model and constraint checks, and the
latency sweep (104 cases in 4 variants, no difference). The own scan-shift
check passed with the 126 spare flops left out of the chains.

================================  ==============  ==============
Figure                            Run 32          Run 33
================================  ==============  ==============
Setup WNS at SS (flow)            +11.7 ps        +14.8 ps
Hold WNS at FF (flow), after the  +2.5 ps (no     +9.1 ps (one
route ECO                         ECO)            hold cell)
Grid points moved                 19              22 (wider
                                                  clusters)
Sign-off hold at FF               -0.9 ps         +9.1 ps
Sign-off ``port_buffers``         lane_rst_n3     pass
================================  ==============  ==============

The sign-off (the whole command on four jobs) passed 27 checks, with
setup +19.3 ps at SS, hold +9.1 ps at FF, 111.32 mW over the sustained
window, 1.41% of IR drop and 84,143 placed cells, and failed one item::

    fail slew/func/SS: 12 pins over; worst rebuffer8006/A 0.3376 ns (at most 0.32), rebuffer1463/A 0.3376 ns (at most 0.32)

The net is a branch of the ``scan_en`` buffer tree, an INVx1 driving
eleven inverters and a buffer near the scan pins. The functional
constraints that the flow reads hold ``scan_en`` at 0 by case analysis,
so no repair step of the flow computed a slew on that tree, while the
sign-off's slew check judges every net. Run 34 gave the route ECO's slew
repair a 10% margin, which changed nothing, since the tree carries no slew
there at all; a timing session on run 34's layout showed the driver's
output with no slew under both the functional and the layout constraints.
Run 35 lifts the case analysis on ``scan_en`` for the route ECO's slew
repair. Run 34 was stopped after its layout.
