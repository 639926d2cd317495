.. ----------------------------------------------------------------------------
.. r27_eco_stage.rst  -  first ECO runs on release 1.1's layout
.. ----------------------------------------------------------------------------

===================================================
Run 27: the release 1.2 ECO on release 1.1's layout
===================================================

The patched RTL (specification, section 19) was synthesized as release
1.1's was, in 26 s, to 70,082 cells, of which 16,412 registers (release 1.1:
69,467 and 16,390). Synthesis is global, so the two netlists differ well
beyond the change: the new one is 385 cells smaller. Its cells cannot be
taken whole into a frozen layout, only the cones that the change reaches.

Each try below ran ``make eco`` on four threads in a clone that held run
26's build (whose final DEF and netlist equal run 26's files), from release
1.1's final database to the ECO's GDS, in 2.5 to 3 minutes. Slack is the
flow's own, from the stage's extraction, at the slow and fast corners; run
26's database reads +16.7 ps setup and +7.9 ps hold there.

1 The layout tool's own netlist update
======================================

The layout tool can make a routed design take on a new netlist itself
(tools/README.rst). Given the patched netlist with release 1.1's scan
chains put back, it kept the chains and the registers, but its solver gave
up on one of 11,645 nets and rebuilt that net's cone: 57 full adders and 106
inverters in halfband 1's ``mid_high`` path, which the change does not
touch. Such cells would move timing in a frozen datapath for nothing, so
the stage takes the changed cones itself.

2 Tries of the stage
====================

``scripts/eco_patch.py`` finds the 22 new registers and the 8 registers
whose inputs now reach one (the bridge's read data bits 29 to 23 and the
interrupt level), and writes the 229 gates of their 30 inputs' cones.
``flow/eco.tcl`` applies them, removes the 116 cells that the old cones
leave without loads, places, clocks and stitches the new cells, routes the
touched nets and repairs them with everything else held.

The table gives each try. Setup is at the slow corner and hold at the fast
one, both after the last routing of the try.

====  ===================================================  =========  ========  =====  ====================================
Try   Change                                               Setup ps   Hold ps   Added  Finding
====  ===================================================  =========  ========  =====  ====================================
a     new cells at the mean of their pins, 8 rounds;       -130.7     +7.9      274    the repair, on estimated wires,
      chains filled cheapest first; repair on the                                      was taken back for a fast-corner
      global routes                                                                    hold miss that extraction does not
                                                                                       show; scan detours up to 359 um
b     repair on the extracted routes                       -45.9      +7.9      268    the combiner's new flops were
                                                                                       pulled west among the MACs; a scan
                                                                                       insertion on ``product_i[13]``'s
                                                                                       output gave a MAC path 19 fF
c     new registers among their own unit's registers,      +12.1      +7.9      272    new cells named unlike the layout's
      60 rounds; chains filled by regret; the new flop                                 registers, so sign-off found no
      takes the chain after its hold cells, through a                                  parasitics at their pins; the reset
      buffer where that is a functional output                                         synchronizer fed the new cone
d     names as the layout writes them; each read of a      -6.9       +8.0      273    one repair left 7 ps
      release 1.1 signal from the nearest net of its
      buffer tree (15 inputs moved)
e     repair in rounds, setup with 15 ps of margin,        +13.4      +8.0      273    this layout went to sign-off (run 28)
      until both corners meet
====  ===================================================  =========  ========  =====  ====================================

Try e took 2 minutes 34 seconds: 251 cells of the patch, 116 removed,
one repair round of 10 resized and 12 added cells, 554 touched nets, every
core chain at 1,011 flops, and no release 1.1 cell moved. Its new flops
hang on core clock leaves within 9.4 um of them.

3 Scan
======

The 16 core chains held 1,008 to 1,011 flops, which leaves exactly 22
places below 1,011. Filled cheapest first, the last flops found room only
in chains across the die, with detours of up to 359 um. Taking first the
flop that loses most by waiting, and anchoring each new register in its
own unit, the combiner's ten flops went into chains 8 to 15 and the
register file's twelve into chains 0 to 8, with detours of 0 to 219 um and
1,340 um of scan wire in all. Ten chains gained an odd number of flops and
changed their end-to-end polarity.

4 Not yet checked
=================

The flow's timing reads about 5 ps below sign-off's. Run 28 signs the
layout of try e off.
