.. ----------------------------------------------------------------------------
.. r38_metal_eco.rst  -  the commit answer as a metal-only change of release 1.3
.. ----------------------------------------------------------------------------

=========================================================
Run 38: the commit answer as a metal-only change of 1.3
=========================================================

Run 38 made the commit answer of run 37 on release 1.3's routed layout in
the metal layers alone, with ``eco/release13`` (specification, section
20.4), as the first use of the spare plan. Release 1.3's layout was built
at 0078044 and equals the release run's DEF and netlist sums. The change
rewires 15 spares of clusters c56 (beside the register file's read data
register) and c37 (beside the slave), and 8 pins of release 1.3's cells.

The connections came from release 1.3's final netlist, by the function of
each net, read off its cone. A random comparison of the flops' next-state
functions against the new RTL's synthesis guided the first tries, and the
register-by-register equivalence proof judged each. The table gives the
tries. Routing is the router's last count of markers.

====  ==========================================  ==========  ============  ==================================
Try   Change                                      Routing     Proof         Finding
====  ==========================================  ==========  ============  ==================================
a     the slave's answer logic in c55, 26 um      91; 26      not run       the new nets crowd the register
      south of its sources; then M2 and M3                                  file's dense rows
      global-route adjustments of 0.9 and 0.7
b     that logic in c37, with the net that        0           differs at    that net compares only offset
      compares the address                                    ``bridge_``   bits 6 to 2 and the region; the
                                                              ``wdata[0]``  unpaired ``commit_request``
                                                                            register rests on a scan input
c     the whole address compare from the four     0           equivalent    sign-off: cells_added 2, hold
      nets that feed it; that register taken                                +3.1 ps at FF
      out of its chain
d     no TIEHI spare                              3 opens;    equivalent    sign-off: hold -7.6 ps at FF
                                                  0 with the
                                                  flow's
                                                  adjustment
e     an HB2 spare on the answer's short path     0           equivalent    frozen, equivalent, setup and
                                                                            hold met
====  ==========================================  ==========  ============  ==================================

Try c's sign-off counted the two used TIEHI spares as added cells, though
the cell lists of the two DEF files are equal: in release 1.3 they have no
connection at all, so the frozen check's start netlist holds no such cell.
Try d ties the two inputs of each AO22 pair to one net in place of a
constant. Its route left 3 pin-access opens with the raised adjustments of
try a and none with the flow's 0.25, which the scripts keep. Its hold miss
was the short path from the answer bit ``u_ahb.bridge_wdata[0]`` through
the new completion gate to ``u_ahb.commit_wait``, which try e lengthens
with the cluster's HB2 spare.

Try e is the result. ``make -f eco/release13/eco.mk eco-proof`` routed the
35 changed nets in two rounds (7 markers after the first, none after the
second), in about 3 minutes on four threads, and proved the netlist equal
to the synthesis of the current RTL. A clean clone of 4e21cad rebuilt
release 1.3's layout (equal to the release run's sums) and the change,
with the same final DEF (``da618f63...``), and proved it again.

The whole sign-off of the change (``delavan_duc_eco.toml``, four jobs, at
c7f5fcb) passed 28 checks in 2,342 s and failed the record check alone,
since ``runs/signoff.csv`` held no row for the configuration. A second
run with ``--record`` passed whole in 2,277 s (SIGNOFF PASS, 28 checks),
with the record check not applicable, because it wrote the configuration's
16 figures to ``runs/signoff.csv``. Lines of the first run's report::

    PASS  frozen       7 of 7 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 646 s
    PASS  slack        42 of 42 items passed, 1025 s
    PASS  gatesim      24 of 24 items passed, 1930 s
    PASS  drc          3 of 3 items passed, 2153 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

The table compares the change with release 1.3 (run 36).

================================  ==============  ==============
Figure                            Run 36          Run 38
================================  ==============  ==============
Setup at SS, func                 +19.3 ps        +19.3 ps
Hold at FF, both modes            +9.1 ps         +9.1 ps
Cells added, removed, resized,    \-              0, 0, 0, 0
moved
Nets rerouted                     \-              422
Power at TT, sustained window     111.32 mW       111.30 mW
IR drop, worse rail               1.41%           1.41%
Spares used                       none            15 of 1,071
================================  ==============  ==============

The router rerouted 422 nets for the 35 that the change touched; the
others are neighbours whose wires it moved aside. The worst
setup path is release 1.3's (a MAC's product adder) and so is the worst
hold path; the answer's path to ``commit_wait`` holds with +9.3 ps.

``make -f eco/release13/eco.mk eco-checks`` ran the own checks on the
changed layout: clock skew and insertion, the Gray buses, the SLVT share,
the size with the spare count, and the four-state simulation pass. The
spare check and the floorplan check do not apply to the change. The own
scan-shift check simulates every chain without a fault, and fails
by its count: the old ``commit_request`` register, which the change leaves
without a functional load, is on no chain. Chain 0 holds 1,010 flops and no
longer inverts.
