.. ----------------------------------------------------------------------------
.. rtl_freeze.rst  -  RTL freeze and the outline it fixes
.. ----------------------------------------------------------------------------

==========
RTL freeze
==========

The RTL is frozen at commit ce91fe4, the halfband-1 pipeline that run 05's
setup miss called for. Runs 06 and 07 were made from it. From this commit
on, an RTL change needs a reason from a report, a review or a failing test,
and its commit message gives that reason.

1 State at freeze
=================

The table gives the design's figures at freeze, each with the run that
measured it.

===============================  =========================  =======
Figure                           Value                      Run
===============================  =========================  =======
``MAC_COUNT``                    10                         01
``FIXED_DELAY``                  100 cycles                 bench
Synthesized cells, registers     77,297 and 16,390          07
Placed cells (final layout)      89,809                     07
Line and branch coverage         99.3% and 98.6%            07
Mutants caught, all and control  100% and 95%               07
===============================  =========================  =======

2 Outline
=========

The outline is the one that 56% utilization gives. At freeze the placed
design (run 06) holds 12,454 um2 of cells, 146 um2 of taps and 5,033 um2 of
macros in a core of 218.16 x 144.72 um, which is 55.85% by the floorplan
check. The die is 220.32 x 146.88 um (3:2), with a core margin of 1.08 um.
A die one row lower (146.61 um) would give 56.06%, so the outline stays.
