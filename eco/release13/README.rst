.. ----------------------------------------------------------------------------
.. README.rst  -  metal-only change of release 1.3
.. ----------------------------------------------------------------------------

=================================
Metal-only change of release 1.3
=================================

1 Change
========

This folder makes the commit answer of the register bridge (Delavan-DUC
specification, section 11.2) on release 1.3's routed layout, in the metal
layers alone, with the spare cells of that release (section 20). It takes
the layout that make builds at release 1.3's commit, 0078044, rewires 15
spares of two clusters, routes the changed nets again and writes the final
views. It is not part of the project's build, its CI or its releases: the
release that carries the change is built again from synthesis. The
scripts run at commit 4e21cad: a clean clone of it rebuilt release 1.3's
layout, made the change and proved it, with the final DEF of run 38, whose
sign-off ran at c7f5fcb with the same ``eco.tcl``, ``patch.txt`` and
configuration.

The change has four parts. The table gives each with its spares.

=====================================  ========  =========================================
Part                                   Cluster   Spares
=====================================  ========  =========================================
``COMMIT.GO`` acts in the write's      c56       INVx2 on the old register's data input,
cycle in the context manager                     which the commit logic then reads
Answer of the write into bridge read   c56       2 NAND2, NOR2, AO22
data bit 0
Answer taken into the slave's data     c37       2 NAND2, NOR2, AOI22, OAI22, 2 INVx2
register bit 0 with the acknowledge
Completion on the answer in place of   c37       INVx2, AO22, HB2 (hold delay)
the count at the acknowledge
=====================================  ========  =========================================

Cluster c56 stands 3 um from the register file's read data register and
c37 14 um from the slave's completion logic. The register that held
``commit_request`` for one cycle is left without a functional load, so it
is taken out of its scan chain, and that chain is one flop shorter.

The connections are listed in ``patch.txt``, each a cell, a pin and a net,
with the names of release 1.3's final netlist. ``eco.tcl`` applies them to
release 1.3's database, refuses a used spare with an input that the list
leaves out, removes the wires of every changed net and routes them again
on M2 to M7 with the flow's settings. Detailed routing is called again
from its own wires, up to four times, until no marker is left. No
constant cell is used, because a spare with no connection is not a cell
of the start netlist for the sign-off's frozen check, which would count a
used TIEHI spare as added.

2 Running
=========

The targets run from the project's root.

==============================================  ==========================================
Command                                         Result
==============================================  ==========================================
``make -f eco/release13/eco.mk``                release 1.3's layout, checked against the
                                                release run's DEF and netlist hashes, the
                                                change and its final views, and the
                                                synthesis of the current RTL
``make -f eco/release13/eco.mk eco-proof``      the changed netlist against that
                                                synthesis, register by register
``make -f eco/release13/eco.mk eco-signoff``    sign-off with ``delavan_duc_eco.toml``
==============================================  ==========================================

The configuration holds every cell of release 1.3 in place with its
master, the fill and the clock tree (``[frozen]`` with the base layers),
and its goals allow no added, removed, resized or moved cell.

3 Result
========

The change passed its sign-off configuration whole (SIGNOFF PASS, 28
checks, run 38): no cell of release 1.3 added, removed, resized or moved,
the base layers, fill and clock tree unchanged, the netlist equal to the
current RTL's synthesis, setup +19.3 ps at SS and hold +9.1 ps at FF, as
in release 1.3. The own checks of ``eco-checks`` pass but the scan-shift
check, which counts the old ``commit_request`` register on no chain; every
chain shifts. ``runs/r38_metal_eco.rst`` gives the tries and figures.
