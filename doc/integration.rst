.. ----------------------------------------------------------------------------
.. integration.rst  -  Delavan-DUC notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Delavan-DUC integration notes
==============================

1 Block
=======

The Delavan-DUC is delivered as a hard block, ``delavan_duc``, with its GDS,
abstract LEF, routed netlist, parasitics, a timing model for each of the SS,
FF and TT corners, and the constraints of the ``func`` and ``shift`` modes.
``make handoff`` builds every view from the final database into
``build/flow/handoff``, beside the Gray-bus and latency-sweep reports.
Release 1.5 (commit 5eab2ae, release run 41) is the signed-off block,
release 1.4 with the engine's cancel at a release and a layout of its own
(section 13). Release 1.4 (commit 56fcd82, run 39), with the commit answer
of the register bridge (section 12), release 1.3 (commit 0078044, run 36),
a full-layer revision with release 1.2's saturation flags and spare cells
(section 11), release 1.2 (commit 0e5aec6, run 29), the clock-gated release
1.1 (commit bfc48f9, run 26) and release 1.0 (commit 6297aa5, runs 11 and
13) came before it. Sections 1 to 9 give release 1.1's figures,
from the clean-checkout ``make signoff`` of run 25 (commit f869b24), whose
layout, tables and sign-off figures run 26 rebuilt unchanged, unless
another release is named; sections 10 to 13 give what changed since.

The die is 217.08 by 144.72 um (31,416 um2) in release 1.1 and was 220.32 by
146.88 um (32,361 um2) in release 1.0, with the core 1.08 um inside it.
Signals route on M1 to M7. M8 carries only the supply mesh, and the M9
straps are the block's supply pins. The abstract LEF closes M1 to M7 over
the whole die, with an opening around each signal pin on its own layer,
and keeps the M8 and M9 straps as drawn, so the top routes over the block
only between them.

The ports are grouped by interface, one edge each, as the table gives. The
north and south pins are on M5, the west and east pins on M4. The interface
document gives every port, its width and its clock.

=======  ==================================================  ==========================
Edge     Ports                                               Faces
=======  ==================================================  ==========================
west     ``lane_dataN``, ``lane_ctrlN``, ``lane_clkN``,      SerDes (adjacent)
         ``lane_rst_nN``
east     ``ant_data``, ``ant_valid``, ``ant_mark``           transmit link layer
                                                             (adjacent)
north    ``core_clk``, ``core_rst_n``, ``frame_strobe``,     clock generator, timing
         ``hclk`` and the AHB-Lite slave                     unit, fabric router
                                                             (distant)
south    ``scan_en``, ``scan_in``, ``scan_out``              test access
=======  ==================================================  ==========================

2 Placement on the radio SoC
============================

The SoC carries two blocks, each feeding four antennas. Both keep the west
edge to the SerDes and the east edge to the transmit link layer, so they
stand one above the other. The upper block is placed R0 and the lower one
MX, so that their south edges face each other across a shared scan channel
and both north edges, with the clock, strobe and AHB pins, face away from
the pair. Note that MX reverses the order of the pins along the west and
east edges: lane 3 is then the northmost lane of the lower block, and the
SerDes lane mapping must follow.

The top must leave a routing channel along each north edge for the AHB bus
(about 90 signals) and along each west edge for the four lanes (140
signals). The antenna outputs (130 signals) leave the east edge straight
into the link layer.

3 Clocks
========

Each clock reaches its registers and SRAM clock pins through a tree inside
the block. The table gives the earliest and latest sink arrival from the
clock pin, in ps, for every clock at each corner in ``func`` mode. The
``shift`` mode has the same trees. The figures come from the project's
clock check in run 25. The SRAM ports on ``core_clk`` are clocked through
their own clock gates, and their taps keep the macro pins about 30 ps
ahead of the registers' mean.

=============  ===============  ===============  ===============
Clock          SS               TT               FF
=============  ===============  ===============  ===============
``core_clk``   188.5 to 258.3   142.2 to 194.8   116.2 to 161.9
``hclk``       94.9 to 159.4    67.5 to 123.7    53.4 to 105.1
``lane_clk0``  59.3 to 69.6     40.7 to 48.2     31.4 to 37.2
``lane_clk1``  50.2 to 55.4     35.4 to 39.3     27.8 to 30.8
``lane_clk2``  57.0 to 66.7     40.3 to 48.2     31.9 to 38.7
``lane_clk3``  55.0 to 63.2     38.9 to 45.8     30.6 to 36.9
=============  ===============  ===============  ===============

The port budgets of the block count from the mean arrival of each clock's
tree, not from the clock pin. In release 1.0 that mean was 223.8 ps for
``core_clk`` and 107.5 ps for ``hclk`` at SS (171.9 and 78.1 at TT, 144.7
and 63.6 at FF). For release 1.1, each handed-off constraint file names the
register nearest the mean as its reference pin.
The top must balance the block's ``core_clk`` pin against the clock of the
link layer and of the strobe source so that the block's mean arrival lines
up with those registers, because the antenna output has only 360 ps of its
904 ps cycle. ``hclk`` needs the same balancing against the fabric at a far
looser budget. The lane clocks are source-synchronous with their data, so
only the skew between each lane clock and its data at the pins counts, and
the lanes need no balancing against the core.

4 Resets
========

``core_rst_n`` and the lane resets are asserted asynchronously and released
through two-stage synchronizers in their own domains. ``hresetn`` is
synchronous to ``hclk``, as AHB-Lite specifies. Each reset can be applied
alone, and the table gives its minimum low time.

=================  ===========================================
Reset              Minimum low time
=================  ===========================================
``core_rst_n``     20 ns (23 core cycles, 5 hclk cycles)
``lane_rst_nN``    4 lane cycles (43.4 ns)
``hresetn``        4 hclk cycles (16 ns)
=================  ===========================================

At power-up every reset is held low for at least its minimum time with the
clocks running, then released. The latency sweep releases them together and
each alone. The registers are then written over AHB, the block is
armed, and a frame strobe releases it. A lane reset alone drops that lane's
carriers to zero until the next armed release after its first marker, and
``hresetn`` alone leaves the data path running. The specification gives the
effects of each reset in section 2.2.

5 Constraints and budgets
=========================

``make handoff`` writes the constraints of each mode at each corner,
resolved against the built trees, as ``delavan_duc_MODE_CORNER.sdc`` (for
example ``delavan_duc_func_FF.sdc``). Each corner has its own file because
the budgets count from the register nearest the tree's mean arrival, which
differs from corner to corner; a file written at one corner and read at
another is off by up to 14.7 ps (run 15). Under each file, every port of
the block times exactly as under the block's own constraints at that
corner (the constraint check of ``make handoff``, run 15). The
top must meet the budgets below at the block's pins. Times are in ps, input
delays before and output delays after the mean arrival of the clock's tree
(the lanes against their own clock pin).

================  ================  =====================================  ================
Interface         Clock             ``func``                               ``shift``
================  ================  =====================================  ================
Lanes in          ``lane_clkN``     input delay 3,800 max, 400 min         5,000 max, 0 min
Frame strobe in   ``core_clk``      input delay 400 max, 0 min             5,000 max, 0 min
Antenna out       ``core_clk``      output delay 360 max, 0 min            5,000 max, 0 min
AHB in and out    ``hclk``          input and output delay 2,000 max,      5,000 max, 0 min
                                    0 min
Scan in and out   chain's clock     452 (core), 2,000 (hclk), 5,425        5,000 max, 0 min
                                    (lanes) max, 0 min
Resets in         none              720 to the first synchronizer stage    as ``func``
================  ================  =====================================  ================

The block's own sign-off takes every input as driven by a BUFx4 and every
output as loaded with 4 fF (10 fF on the AHB ports). The timing models and
the handed-off constraints carry no driving cell, so the top's own drivers
set the input slew. Since release 1.1 every input meets hold at FF in both
modes with an ideal input edge, under the handed-off constraints (worst
port slack +5.3 ps in run 22 and +9.9 ps in run 25, the constraint check
of ``make handoff``), so a
real driver only adds margin. Release 1.0 did not: there ``scan_in[17]``
and ``hwdata[6]`` missed hold by 5.8 and 1.1 ps with an ideal edge (run
15), and its input hold rested on the top's drivers.

The models' delay arcs carry no on-chip variation, while their setup and
hold checks do: the top must apply the block's derate of 0.95 early and
1.05 late to the model's cell, or its clock-to-output comes out about 5%
short. With that derate, each model agrees with the block's own timing
within 0.7 ps on the lane, AHB and antenna arcs at SS and FF (the model
check of ``make handoff`` in run 11), and all three models within 0.8 ps on
these arcs and on the scan ports of a core, an hclk and a lane chain (run
14). The clocks of ``shift`` are all 100 MHz with ``scan_en`` held at 1.
Crossings between the block's clocks are bounded inside the block at 720 ps
and need nothing from the top.

6 Supply
========

The supply pins are the M9 straps, 1.6 um wide, in pairs of VDD and VSS
1.0 um apart, every 21.6 um across the block. Over the testbench
workload's sustained operation (specification, section 14.4) the
sign-off's static analysis drew 111.8 mW from 0.7 V (about 160 mA) at TT,
with 2 mW for each SRAM, in release 1.1 (111.76 mW) and in release 1.2
(111.84 mW, run 28). With every M9 strap taken as a source it found a
worst drop of 1.22% on VDD and 1.33% on VSS in release 1.1, and 1.13% and
1.33% in release 1.2. Of the 3% budget for each rail, 1.67% is left to
the top's grid and bumps between the supply and the block's M9 pins.
Release 1.0 drew 159.2 mW over the whole workload run, set-up included.

7 Scan
======

The block has 22 scan chains, which never mix clock domains: 16 on
``core_clk`` (``scan_in[15:0]``), two on ``hclk`` (``scan_in[17:16]``) and
one on each lane clock (``scan_in[21:18]``). The core chains hold 1,008 to
1,011 flops each in release 1.1, exactly 1,011 each in release 1.2
(section 10) and 1,008 to 1,012 in release 1.3 (section 11), the hclk
chains 61 each and the lane chains 26 each, so a full load takes as many
shift cycles as the longest chain holds flops (1,012 in release 1.3). The
block's own scan test adds 256 check bits to each load and shifts 1,268
cycles in release 1.3. Every scan flop gives only QN, so a chain of an odd number of
flops inverts from ``scan_in`` to ``scan_out`` and one of an even number
does not. Each chain ends on a register with a synchronous reset, so every
``scan_out`` is known after reset. Shift runs at 100 MHz on every clock. The reset synchronizers
and the clock gates are not scanned.

``scan_en`` drives every scan flop and the test enable of every clock gate.
While it is high every gate is open, so every register and every SRAM port
is clocked in every shift cycle. Each mode holds ``scan_en`` constant, so
no sign-off mode covers its change at the gates, where a change close to a
clock edge could cut a pulse of a whole group. The tester must therefore
change ``scan_en`` at least one shift period before a capture edge and
after it.

``make scan-enable-timing`` checks that change, and ``make signoff`` runs
it. It lifts the functional constraints' case analysis on ``scan_en`` and
times its own input delays (452 ps late, 0 early) to the test enable of
each of the 167 clock gates, at SS and at FF. A gate passes when the latest
arrival plus its setup requirement is at most 5,452 ps after the core
clock's edge, and when its hold slack is not negative. The setup
requirement is the gate's library setup and the 27 ps setup uncertainty,
less its clock insertion delay. The bound is one shift period of 10 ns less
a margin of 4,548 ps, which leaves the tester and the top the same 5,000 ps
after the clock's mean arrival that the ``shift`` constraints give every
other input, of which the input delay above already counts 452 ps.

The table gives the result on release 1.1's layout (run 26).

======  ===============  ==============  ================  ===============
Corner  Latest arrival   Arrival plus    Slack to the      Worst hold
        (ps)             requirement     bound (ps)        slack (ps)
                         (ps)
======  ===============  ==============  ================  ===============
SS      1,759.8          1,694.1         +3,757.9          +218.2
FF      1,125.7          1,080.5         +4,371.5          +117.6
======  ===============  ==============  ================  ===============

The latest gate at both corners is the read-port gate of lane 0's buffer
macro. At SS it misses one 904 ps core cycle by 790 ps, so ``scan_en`` must
never change at the functional rate.

8 Margins
=========

The worst setup slack inside the block is +21.8 ps at SS in ``func`` mode,
and the worst hold slack +6.0 ps at FF, both from the sign-off of run 25
on release 1.1's layout (release 1.0: +12.4 and +5.7 ps, run 11). The table gives the
worst slack at each interface, in ps, from run 25's timing tables.

================  =====  ========  ========  ========  ========
Interface         Check  func SS   func FF   shift SS  shift FF
================  =====  ========  ========  ========  ========
Lanes in          setup  4,797.3   5,847.5   2,681.5   3,759.5
Lanes in          hold   781.3     397.2     418.2     29.9
Frame strobe in   setup  209.7     350.0     4,705.7   4,846.0
Frame strobe in   hold   116.4     39.0      116.4     39.0
Antenna out       setup  297.7     418.9     4,753.7   4,874.9
Antenna out       hold   128.7     55.5      128.7     55.5
AHB in            setup  756.2     1,361.6   3,756.2   4,361.6
AHB in            hold   186.7     23.3      186.7     23.3
AHB out           setup  1,293.6   1,616.9   4,293.6   4,616.9
AHB out           hold   177.9     22.7      177.9     22.7
Scan in           setup  148.6     292.4     3,643.8   4,221.9
Scan in           hold   88.2      26.7      88.2      26.7
Scan out          setup  190.6     307.7     3,722.0   4,261.2
Scan out          hold   141.6     23.4      141.6     23.4
================  =====  ========  ========  ========  ========

The block's inside hold margin is small, and no run of this block has
timed it flat inside a top. The top should time the block flat, with its
SPEF, at least once before tape-out, and not rely on the timing model for
hold inside the block.

9 Estimates and open items
==========================

These figures rest on estimates or on partial checks.

- The SRAM macros have the kit's abstract views with one typical corner.
  Their timing is derated by 10% at every corner, and their power by a
  fixed 2 mW each, so the SRAM paths, the power and the drop are estimates.
- The deck's DRC ran on a sample of the die's windows of 10 um (69 of 345
  in each draw), and the router's own check covered the whole die.
- The RTL-to-netlist check rests 1,076 of its 51,990 compare points on
  random cycles rather than a proof.
- The hand-off model check compares the models on ``func`` arcs of the
  lanes, the AHB, the antenna output and (since run 14) the scan ports, at
  SS, FF and TT. The handed-off constraints are compared through the
  timing of every port (run 15); the exceptions inside the block are
  compared only through their effect on the port paths.

The README lists what is open at each release.

10 Release 1.2
==============

Release 1.2 is release 1.1 with a sticky saturation flag for each antenna,
made as an ECO on release 1.1's routed layout. Its ports, pins, outline,
placement and clock tree are release 1.1's, with 22 flops added on the
core clock tree, and its hand-off views come from the ECO's final layout
(``build/flow/results/asap7/delavan_duc/eco``). Outputs, latency and
re-prime time are unchanged.

The table gives the register changes (interface document, section 4).
Release 1.1 reads every new bit as zero.

==============  ========  ====================================================
Register        Bits      Release 1.2
==============  ========  ====================================================
``ERROR``       26:23     ``SATURATION[n]``: the combiner clipped antenna n's
                          I or Q in a sample sent with ``ant_valid`` high;
                          write 1 to clear
``IRQ_ENABLE``  29:26     enables of ``ERROR`` bits 26 to 23, into ``irq``
==============  ========  ====================================================

A clipped sample on ``ant_data`` in core cycle C sets its bit at the end of
cycle C + 1, and a register access from cycle C + 2 on reads it set.

The 22 new flops fill the 16 core chains to 1,011 flops each. The table
gives each core chain's length and end-to-end polarity in both releases,
as the ECO's stage traced them. The hclk and lane chains are unchanged.

=======  ===========  ===========  ===========  ===========
Chain    Release 1.1  Release 1.2  Inverts in   Inverts in
         flops        flops        1.1          1.2
=======  ===========  ===========  ===========  ===========
0        1,009        1,011        yes          yes
1        1,010        1,011        no           yes
2        1,009        1,011        yes          yes
3        1,010        1,011        no           yes
4        1,010        1,011        no           yes
5        1,009        1,011        yes          yes
6        1,010        1,011        no           yes
7        1,010        1,011        no           yes
8        1,009        1,011        yes          yes
9        1,010        1,011        no           yes
10       1,009        1,011        yes          yes
11       1,010        1,011        no           yes
12       1,010        1,011        no           yes
13       1,010        1,011        no           yes
14       1,011        1,011        yes          yes
15       1,008        1,011        no           yes
=======  ===========  ===========  ===========  ===========

Test patterns of release 1.1 therefore do not serve release 1.2: the ten
chains that changed polarity and every chain's contents differ.

Release 1.2's sign-off of run 28 gives a worst setup slack of +21.8 ps at
SS in ``func`` (release 1.1's path, untouched), +161.4 ps in ``shift``, and
a worst hold slack of +5.6 ps at FF, 0.4 ps below release 1.1's on the
same path. Its timing views and constraints come from its own layout, so
a top that used release 1.1's must take them again.

11 Release 1.3
==============

Release 1.3 is a full-layer revision with release 1.2's function. Its
ports, pins, outline, registers and interface timing budgets are release
1.2's, but its layout is new from synthesis on, so every hand-off view
comes from its own final layout (``build/flow/results/asap7/delavan_duc/base``)
and a top that used release 1.2's views must take them again.

The layout holds 63 clusters of spare cells (specification, section 20):
1,071 spares and 63 tie cells, every input tied low and every output open,
on 135.9 um2. They are standard cells to the top's LVS and power, and
leak about 1.3 uW at TT. A later metal-only change uses them on M2 to M7.

The scan chains were stitched again, so their lengths and polarities
differ from release 1.2's, as the table gives (from the own scan-shift
check on release 1.3's final netlist). The hclk chains hold 61 flops and
invert, the lane chains 26 and do not. The spare flops are on no chain.

=======  ===========  ===========  ===========  ===========
Chain    Release 1.2  Release 1.3  Inverts in   Inverts in
         flops        flops        1.2          1.3
=======  ===========  ===========  ===========  ===========
0 to 11  1,011        1,011        yes          yes
12       1,011        1,012        yes          no
13       1,011        1,012        yes          no
14       1,011        1,012        yes          no
15       1,011        1,008        yes          no
=======  ===========  ===========  ===========  ===========

Test patterns of release 1.2 therefore do not serve release 1.3, and a
full load takes 1,012 shift cycles.

The worst slack inside the block is +19.3 ps at SS in ``func`` (+58.3 ps
in ``shift``) and the worst hold slack +9.1 ps at FF, from the sign-off of
run 35's layout, which the release run 36 rebuilt file for file. The
table gives the worst slack at each interface, in ps, under the project's
constraints with ideal input edges, as the hand-off's constraint check of
run 36 timed them. Section 8 gives release 1.1's.

================  =====  ========  ========  ========  ========
Interface         Check  func SS   func FF   shift SS  shift FF
================  =====  ========  ========  ========  ========
Lanes in          setup  4,844.4   5,864.0   2,770.2   3,796.2
Lanes in          hold   767.8     409.8     387.5     30.5
Frame strobe in   setup  264.3     370.3     4,760.3   4,866.3
Frame strobe in   hold   84.7      26.1      84.7      26.1
Antenna out       setup  233.8     385.5     4,689.8   4,841.5
Antenna out       hold   83.0      32.1      83.0      32.1
AHB in            setup  848.2     1,399.0   3,848.2   4,399.0
AHB in            hold   145.9     7.5       145.9     7.5
AHB out           setup  1,234.2   1,576.0   4,234.2   4,576.0
AHB out           hold   157.6     13.5      157.6     13.5
Scan in           setup  158.9     300.4     3,654.4   4,226.8
Scan in           hold   61.4      5.8       61.4      5.8
Scan out          setup  167.7     294.9     3,741.7   4,267.1
Scan out          hold   52.6      23.9      52.6      23.9
================  =====  ========  ========  ========  ========

``scan_en`` reaches every clock gate's test enable within one shift period
with +3,550.0 ps to spare at SS on run 35's layout (section 7).

12 Release 1.4
==============

Release 1.4 mends the completion of a ``COMMIT.GO`` write (specification,
section 11.2). A second ``COMMIT.GO`` that meets a pending commit is
absorbed and ends with OKAY, also when the swap falls within an hclk cycle
of it. In release 1.3 that write ended with ERROR after 64 wait states, and
a driver that retried it started a new commit. Ports,
pins, outline, registers and interface budgets are release 1.3's. The
layout is built again from synthesis, so every hand-off view comes from its
own final layout, and a top that used release 1.3's views must take them
again.

The spare cells stand as in release 1.3, by the same plan, and none is
used. The scan chains were stitched again, as the table gives (from the
own scan-shift check on release 1.4's final netlist). The hclk chains hold
61 flops and invert, the lane chains 26 and do not, as before.

=======  ===========  ===========  ===========  ===========
Chain    Release 1.3  Release 1.4  Inverts in   Inverts in
         flops        flops        1.3          1.4
=======  ===========  ===========  ===========  ===========
0        1,011        1,010        yes          no
1 to 10  1,011        1,011        yes          yes
11       1,011        1,012        yes          no
12       1,012        1,012        no           no
13       1,012        1,012        no           no
14       1,012        1,012        no           no
15       1,008        1,007        no           yes
=======  ===========  ===========  ===========  ===========

Test patterns of release 1.3 therefore do not serve release 1.4. A full
load still takes 1,012 shift cycles.

The worst slack inside the block is +19.1 ps at SS in ``func`` (+99.4 ps
in ``shift``) and the worst hold slack +7.4 ps at FF, from the release run
39's sign-off. The table gives the worst slack at each interface, in ps,
under the project's constraints with ideal input edges, as the hand-off's
constraint check of run 39 timed them.

================  =====  ========  ========  ========  ========
Interface         Check  func SS   func FF   shift SS  shift FF
================  =====  ========  ========  ========  ========
Lanes in          setup  4,816.6   5,851.4   2,744.7   3,785.9
Lanes in          hold   727.8     386.0     359.2     8.1
Frame strobe in   setup  224.6     357.5     4,720.6   4,853.5
Frame strobe in   hold   115.2     27.0      115.2     27.0
Antenna out       setup  250.8     394.4     4,706.8   4,850.4
Antenna out       hold   79.4      28.7      79.4      28.7
AHB in            setup  819.2     1,389.8   3,819.2   4,389.8
AHB in            hold   142.1     7.6       142.1     7.6
AHB out           setup  1,300.4   1,605.1   4,300.4   4,605.1
AHB out           hold   143.6     9.6       143.6     9.6
Scan in           setup  169.1     306.3     3,669.4   4,234.5
Scan in           hold   41.6      6.7       41.6      6.7
Scan out          setup  161.0     285.9     3,729.3   4,261.8
Scan out          hold   111.3     6.2       111.3     6.2
================  =====  ========  ========  ========  ========

The lane inputs keep 8.1 ps of hold in ``shift`` at FF with ideal edges,
against 30.5 ps in release 1.3, and a real driver only adds to that
(section 5). ``scan_en`` reaches every clock gate's
test enable within one shift period with +3,750.8 ps to spare at SS
(section 7).

13 Release 1.5
==============

Release 1.5 mends a dropped channel-filter job at a release while running
(specification, section 6.2). At ``MAC_COUNT`` 10 a release whose new
readers started in some cycles of the earlier run's basic frame could leave
a job of the new run unissued, which set ``ERROR.DROP`` and zeroed one
output after the new mark. The engine now cancels every job in flight
eight cycles after the release, and the earlier run's outputs that leave
later carry zero, within the free samples before the new mark. A driver
needs no change. Ports, pins, outline, registers and interface budgets are
release 1.4's. The layout is built again from synthesis, so every hand-off
view comes from its own final layout, and a top that used release 1.4's
views must take them again.

The spare cells stand as in release 1.4, by the same plan, and none is
used. The scan chains were stitched again, as the table gives (from the
own scan-shift check on release 1.5's final netlist). The hclk chains hold
61 flops and invert, the lane chains 26 and do not, as before.

=========  ===========  ===========  ===========  ===========
Chain      Release 1.4  Release 1.5  Inverts in   Inverts in
           flops        flops        1.4          1.5
=========  ===========  ===========  ===========  ===========
0          1,010        1,011        no           yes
1 to 10    1,011        1,012        yes          no
11 to 14   1,012        1,013        no           yes
15         1,007        1,008        yes          no
=========  ===========  ===========  ===========  ===========

Test patterns of release 1.4 therefore do not serve release 1.5. A full
load takes 1,013 shift cycles.

The worst slack inside the block is +17.8 ps at SS in ``func`` (+74.9 ps
in ``shift``) and the worst hold slack +8.0 ps at FF, from the release run
41's sign-off. The table gives the worst slack at each interface, in ps,
under the project's constraints with ideal input edges, as the hand-off's
constraint check of run 41 timed them (``scripts/interface_slacks.py``
groups its ports).

================  =====  ========  ========  ========  ========
Interface         Check  func SS   func FF   shift SS  shift FF
================  =====  ========  ========  ========  ========
Lanes in          setup  4,498.7   5,715.0   2,427.1   3,649.2
Lanes in          hold   768.9     417.8     387.0     31.2
Frame strobe in   setup  248.0     363.4     4,744.0   4,859.4
Frame strobe in   hold   69.3      18.6      69.3      18.6
Antenna out       setup  277.9     397.1     4,733.9   4,853.1
Antenna out       hold   77.3      31.6      77.3      31.6
AHB in            setup  809.7     1,389.2   3,809.7   4,389.2
AHB in            hold   124.8     4.9       124.8     4.9
AHB out           setup  1,286.7   1,600.0   4,286.7   4,600.0
AHB out           hold   153.5     16.3      153.5     16.3
Scan in           setup  175.8     314.5     3,657.2   4,229.8
Scan in           hold   47.7      11.1      47.7      11.1
Scan out          setup  178.4     281.7     3,736.7   4,264.6
Scan out          hold   78.7      29.5      78.7      29.5
================  =====  ========  ========  ========  ========

The AHB inputs keep 4.9 ps of hold at FF with ideal edges, against 7.6 ps
in release 1.4, and a real driver only adds to that (section 5).
``scan_en`` reaches every clock gate's test enable within one shift period
with +3,236.5 ps to spare at SS (section 7).
