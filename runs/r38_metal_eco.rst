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
to the synthesis of the current RTL. The partial sign-off on two jobs
gave::

    PASS  frozen       7 of 7 items passed, 111 s
    PASS  electrical   13 of 13 items passed, 642 s
    PASS  parasitics   3 of 3 items passed, 643 s
    PASS  slack        42 of 42 items passed, 645 s

Its worst setup path is release 1.3's (+19.3 ps at SS, a MAC's product
adder) and its worst hold path too (+9.1 ps at FF). The answer's path to
``commit_wait`` holds with +9.3 ps.

The own scan-shift check simulates every chain without a fault, and fails
by its count: the old ``commit_request`` register, which the change leaves
without a functional load, is on no chain. Chain 0 holds 1,010 flops and no
longer inverts.
