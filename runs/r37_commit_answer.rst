.. ----------------------------------------------------------------------------
.. r37_commit_answer.rst  -  layout and sign-off with the commit answer
.. ----------------------------------------------------------------------------

==================================================
Run 37: layout and sign-off with the commit answer
==================================================

A second ``COMMIT.GO`` that met a pending commit was absorbed by the core,
but its write ended with ERROR after 64 wait states when the swap came
within about one hclk cycle of it. The hclk half judged the write from the
commit count, which crosses on its own synchronizer, in the cycle in which
it saw the acknowledge. The core now answers the write with the
acknowledge, in read data bit 0, and the hclk half waits for an odd count
only when the write stepped it (specification, section 11.2).

The control unit testbench had not been run since release 1.1 (its file
list lacked the clock gates, and its register model the saturation bits).
Brought up to date, it gains a test of a second ``COMMIT.GO`` whose core
action falls from four cycles before to two after the swap, stopped and
running, at three request phases. The table gives ``make control-test``
(seeds 1 to 5) on the RTL before and after the change.

==========================  ==========================  ==========================
Seed                        Before                      After
==========================  ==========================  ==========================
1                           3 checks fail               92,364 checks pass
2                           2 checks fail               93,476 checks pass
3                           2 checks fail               92,809 checks pass
4                           3 checks fail               93,677 checks pass
5                           2 checks fail               93,979 checks pass
==========================  ==========================  ==========================

Every failure before the change is the one that the defect gives, at the
swap's offset 0::

    second COMMIT.GO resp 1 after 65 wait states

A first form of the change loaded the whole data register with the read
data at a ``COMMIT.GO``'s acknowledge. Only bit 0 carries the answer, so
the RTL loads bit 0 alone, which leaves the logic of the other 31 bits as it
was.

The layout was built from synthesis in a clone of 7fd2655 with the
changed RTL (the flow's inputs equal those of commit 56fcd82), and ``make
signoff`` ran on it. The sign-off passed whole, with every own check, the
reset test and the scan-enable check. The comparison of the final DEF and
netlist with release 1.3's sums failed, as it must for a new layout, and
``make signoff`` no longer runs it. Lines of the report::

    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    size: 82997 placed standard cells and 19 macros in 6_final.def without spares, planned 82610 within 3% (80132 to 85088), +0.5%: pass
    scan enable SS: 167 gates, latest 1701.2 ps at u_engine.g_mac\[0\].u_mac.u_gate_history_data.u_icg (bound 5452.0, slack +3750.8), worst hold +221.6 ps at u_context.u_profile_bank0.u_read_gate.u_icg: pass
    scan shift: 22 chains, 0 failed, 1268 shift cycles

The table compares the layout with release 1.3's (run 36).

================================  ==============  ==============
Figure                            Run 36          Run 37
================================  ==============  ==============
Setup at SS, func (shift)         +19.3 (+58.3)   +19.1 (+99.4)
                                  ps              ps
Hold at FF, both modes            +9.1 ps         +7.4 ps
Synthesized cells                 70,063          69,467
Placed cells                      84,145          84,131
Functional placed cells           83,011          82,997
Power at TT, sustained window     111.32 mW       111.52 mW
IR drop, worse rail               1.41%           1.40%
core_clk skew at SS               65.7 ps         61.6 ps
SLVT share                        12.40%          13.18%
Utilization after placement       56.38%          56.32%
Scan-enable slack at SS           +3,550.0 ps     +3,750.8 ps
================================  ==============  ==============

The worst setup path is halfband 2's pre-added multiply into ``y1_even``
(+19.1 ps), and the worst hold path an hclk scan link from
``u_ahb.waiting`` (+7.4 ps). The new logic is not on a worst path: the hclk
half's answer bit reaches ``hrdata[0]`` with +9.0 ps of hold at FF.
Synthesis is global, so the netlist differs from release 1.3's well beyond
the change (596 cells fewer).
