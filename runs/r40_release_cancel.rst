.. ----------------------------------------------------------------------------
.. r40_release_cancel.rst  -  layout and sign-off with the release cancel
.. ----------------------------------------------------------------------------

===================================================
Run 40: layout and sign-off with the release cancel
===================================================

At ``MAC_COUNT`` 10 a release while running could drop a channel-filter job
of the new run. The steady stream already waits 9 to 10 cycles for a MAC
against a limit of 10. At the release the earlier run's last jobs, issued up
to eight cycles after the new readers start, held their MACs until about 36
cycles after it, while the new run's first entries came from 19 cycles on.
The restart entry's cancel acted only on its own carrier and left the MAC's
free count running, so the MACs still offered the old jobs' end. The new
run's early jobs waited longer than in the steady stream, and a later job
would have had to wait 11 cycles. It was not issued, set ``ERROR.DROP`` and
its slot carried zero.

The engine now takes the release pulse and, eight cycles later, cancels
every job whose last tap is still to come: pending jobs, reads and taps
stop, and each MAC's free count is cleared. The earlier run's outputs that
leave from two cycles after the cancel carry zero with their tags and set
no drop error. The per-carrier cancel of the restart entry, which the new
cancel leaves with nothing to do, is gone (specification, section 6.2).

The table gives the tests on release 1.4's RTL and on the changed RTL. The
release 1.4 runs use its files from commit 56fcd82, the engine bench's with
a ``release_pulse`` input added that nothing reads.

=====================================  =======================  ======================
Test                                   Release 1.4's RTL        Changed RTL
=====================================  =======================  ======================
``make rearm-test``, eight releases    3 set ``ERROR.DROP``     0, ``BENCH PASS``
while running at frame cycles 30, 33   (cycles 33, 30, 30)
``make engine-test``, 288 cuts at      27 samples dropped at    0 at 10 to 16, every
``MAC_COUNT`` 10                       cuts 29 to 35            output as specified
Other top-level bench runs             pass                     pass (13 of 13)
Gating co-simulations (reference       not run                  pass, 3 seeds each
with the same change)
=====================================  =======================  ======================

The engine bench also showed that an earlier-run output whose carrier's
first new-run entry arrives two or more cycles before the output's release
is not sent, since that entry restarts the carrier's release count (1,176
outputs in two rounds of cuts). Release 1.4 behaves the same way. All of
them fall in the free samples, and the specification now says so. The
bench expects exactly these outputs to be missing.

The layout was built from synthesis in a clone of 605739d (the flow's
inputs equal those of the later commits), and ``make signoff`` ran on it.
The sign-off passed whole, with every own check, the reset test and the
scan-enable check. The comparison with release 1.4's final DEF and netlist
failed, as it must for a new layout, and ``make signoff`` no longer runs
it. Lines of the report::

    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    size: 81741 placed standard cells and 19 macros in 6_final.def without spares, planned 82610 within 3% (80132 to 85088), -1.1%: pass
    scan enable SS: 167 gates, latest 2215.5 ps at u_engine.g_mac\[5\].u_mac.u_gate_pending.u_icg (bound 5452.0, slack +3236.5), worst hold +110.2 ps at u_engine.u_history2.u_read_gate.u_icg: pass
    scan shift: 22 chains, 0 failed, 1269 shift cycles

The table compares the layout with release 1.4's (run 39).

================================  ==============  ==============
Figure                            Run 39          Run 40
================================  ==============  ==============
Setup at SS, func (shift)         +19.1 (+99.4)   +17.8 (+74.9)
                                  ps              ps
Hold at FF, both modes            +7.4 ps         +8.0 ps
Synthesized cells                 69,467          68,902
Placed cells                      84,131          82,875
Functional placed cells           82,997          81,741
Power at TT, sustained window     111.52 mW       111.37 mW
IR drop, worse rail               1.40%           1.44%
core_clk skew at SS               61.6 ps         63.9 ps
SLVT share                        13.18%          15.01%
Utilization after placement       56.32%          56.10%
Scan-enable slack at SS           +3,750.8 ps     +3,236.5 ps
================================  ==============  ==============

The worst setup path runs from the NCO's CORDIC into the combiner's scaled
sum (+17.8 ps), and the worst hold path is a scan link between two MACs'
history registers (+8.0 ps). The cancel's logic is not on a worst path.
Without the per-carrier cancel compares the netlist has 565 fewer
synthesized cells.
