.. ----------------------------------------------------------------------------
.. interface.rst  -  Delavan-DUC ports, registers and access rules
.. ----------------------------------------------------------------------------

=======================
Delavan-DUC interface
=======================

1 Ports
=======

The ports are grouped by interface, each on one edge of the block. Every
input is sampled on the rising edge of its clock, and every output changes
after it.

====================  ======  =====  ==============  =====  ==================================
Port                  Width   Dir    Clock           Edge   Function
====================  ======  =====  ==============  =====  ==================================
``lane_dataN``        32      in     ``lane_clkN``   west   lane N word, N = 0 to 3
``lane_ctrlN``        1       in     ``lane_clkN``   west   lane N control-word flag
``lane_clkN``         1       in                     west   lane N recovered clock
``lane_rst_nN``       1       in     async assert    west   lane N reset, active low
``frame_strobe``      1       in     ``core_clk``    north  frame strobe, one-cycle pulse
``core_clk``          1       in                     north  core clock
``core_rst_n``        1       in     async assert    north  core reset, active low
``ant_data``          128     out    ``core_clk``    east   antenna samples, antenna n in
                                                            bits 32n+31 to 32n, I above Q
``ant_valid``         1       out    ``core_clk``    east   ``ant_data`` holds a sample
``ant_mark``          1       out    ``core_clk``    east   first sample of a symbol
``hclk``              1       in                     north  AHB clock
``hresetn``           1       in     ``hclk``        north  AHB reset, active low
``hsel``              1       in     ``hclk``        north  slave select
``haddr``             16      in     ``hclk``        north  byte address
``htrans``            2       in     ``hclk``        north  transfer type
``hwrite``            1       in     ``hclk``        north  write
``hsize``             3       in     ``hclk``        north  transfer size
``hwdata``            32      in     ``hclk``        north  write data
``hready``            1       in     ``hclk``        north  previous transfer complete
``hreadyout``         1       out    ``hclk``        north  this slave's ready
``hresp``             1       out    ``hclk``        north  0 OKAY, 1 ERROR
``hrdata``            32      out    ``hclk``        north  read data
``irq``               1       out    ``hclk``        north  interrupt request, active high
``scan_en``           1       in     every clock     south  scan shift enable
``scan_in``           22      in     per chain       south  scan chain inputs
``scan_out``          22      out    per chain       south  scan chain outputs
====================  ======  =====  ==============  =====  ==================================

Chains 0 to 15 are on ``core_clk``, 16 and 17 on ``hclk``, and 18 to 21 on
``lane_clk0`` to ``lane_clk3``.

2 AHB-Lite transfers
====================

The slave samples an address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Only
32-bit transfers (``hsize`` 2) with ``haddr[1:0]`` zero are supported. Any
other size or alignment, and any address outside the map, ends with a
two-cycle ERROR response and has no effect. Bursts are taken as single
transfers.

The response times are these, in ``hclk`` cycles of the data phase.

================================================  =======================
Access                                            Wait states
================================================  =======================
Write to the shadow profile bank or coefficients  0
Every other access (bridged)                      at least 4, at most 64,
                                                  then ERROR by timeout
Unmapped address, bad size or alignment           ERROR, 1 wait state
Write to the active bank                          ERROR, 1 wait state
Shadow write while a commit is pending            ERROR, 1 wait state
================================================  =======================

A bridged read returns its data with OKAY. A write is performed in the core
before it completes. Every register and window is reached through the
bridge except the two direct write windows.

3 Address map
=============

Every bit of ``haddr`` is decoded. The table gives the regions.

=================  ==================================  =====  =====================
Address            Region                              Size   Access
=================  ==================================  =====  =====================
0x0000 to 0x003F   registers (section 4)               64 B   bridged
0x1000 to 0x13FF   shadow profile bank                 1 KB   write direct, read
                                                              bridged
0x1400 to 0x17FF   active profile bank                 1 KB   read bridged, write
                                                              ERROR
0x2000 to 0x27FF   coefficients, four aliases          2 KB   write direct to all
                                                              four, read bridged
                                                              from macro
                                                              ``haddr[10:9]``
0x3000 to 0x33FF   ramp table                          1 KB   bridged
all other          unmapped                                   ERROR
=================  ==================================  =====  =====================

In a profile window, ``haddr[9:3]`` is the profile address (carrier x 16 +
profile) and ``haddr[2]`` selects bits 31 to 0 (0) or 63 to 32 (1) of the
64-bit word. In the coefficient window, ``haddr[8:3]`` is the word address and
``haddr[2]`` the half, alike. In the ramp window, ``haddr[9:2]`` is the step.
A 32-bit write changes only its half of a 64-bit word.

4 Registers
===========

All registers are in the core domain and reset by ``core_rst_n``. Reserved
bits read as zero and ignore writes. Register offsets 0x38 and 0x3C are
unmapped and end with ERROR. ``COMMIT`` reads as zero. Writes to read-only
registers are ignored and end with OKAY.

=======  ===============  ======  ==========  =============================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  =============================================
0x00     ``ID``           RO      0x44554301  block identifier
0x04     ``CONTROL``      RW      0           [0] ARM: write 1 to arm, reads 1 while armed;
                                              [1] STOP: write 1 to stop, reads 0
0x08     ``STATUS``       RO      0           see below
0x0C     ``LATENCY``      RW      0           [15:0] strobe-to-mark latency, core cycles
0x10     ``MULTIFRAME``   RW      1           [12:0] multiframe length in units of 64
                                              basic frames; 0 reads back as written and
                                              acts as 1; written only while the block is
                                              not running
0x14     ``COMMIT``       WO      0           [0] GO: write 1 to commit the shadow bank
0x18     ``ERROR``        W1C     0           see below
0x1C     ``IRQ_STATUS``   W1C     0           [0] SWAP: banks swapped; [1] RELEASE:
                                              readers released
0x20     ``IRQ_ENABLE``   RW      0           [22:0] enables of ``ERROR`` [22:0];
                                              [25:24] enables of ``IRQ_STATUS``;
                                              [29:26] enables of ``ERROR`` [26:23]
                                              (release 1.2)
0x24     ``FILL``         RO      0           lane n's fill level at the last release in
                                              bits 8n+6 to 8n, 0 for a lane that did not
                                              join
0x28     ``REPRIME``      RO/W    0           [7:0] largest re-prime time in cycles;
                                              any write clears it; updated carrier by
                                              carrier, as each carrier's first
                                              new-profile sample reaches the channel
                                              filter, so a read during a re-prime can
                                              show an earlier carrier's time
0x2C     ``FIXED_DELAY``  RO      constant    [15:0] the design's fixed delay
0x30     ``LANE_JOINED``  RO      0           [3:0] lanes that joined at the last release
                                              and are still joined; cleared by
                                              ``CONTROL.STOP``
0x34     ``FRAME``        RO      0           [15:0] basic frame counter of the readers,
                                              0 while the block is not running
=======  ===============  ======  ==========  =============================================

The ``STATUS`` register has these bits.

=====  ==================  ==========================================
Bit    Name                Meaning
=====  ==================  ==========================================
0      RUNNING             readers released and not stopped
1      ARMED               waiting for a strobe
2      COMMIT_PENDING      a commit waits for its swap
3      ACTIVE_BANK         macro holding the active profiles
7:4    LANE_READY          each lane's first marker written, no reset
=====  ==================  ==========================================

The ``ERROR`` register has these sticky bits. Writing 1 clears a bit. The
writers report their errors as event toggles, which set the bits here.

=======  =======================  =================================================
Bits     Name                     Set when
=======  =======================  =================================================
3:0      LANE_LOST[n]             lane n left while running, or was not ready at a
                                  release
7:4      MARKER_MISSING[n]        no marker at address 0 at a multiframe start
11:8     MARKER_PLACE[n]          the writer saw a marker at a non-zero address
15:12    OVERFLOW_UNDERFLOW[n]    the writer overran the reader, or the reader read
                                  an unwritten word
19:16    CONTROL[n]               a control-word rule of the lane format was broken
20       STROBE                   a later strobe missed the multiframe count
21       LATENCY                  ``LATENCY`` was below ``FIXED_DELAY`` at a strobe
                                  that found the block armed
22       DROP                     a channel-filter job missed its release
26:23    SATURATION[n]            release 1.2: the combiner saturated antenna n's I
                                  or Q in a sample sent with ``ant_valid`` high
=======  =======================  =================================================

Release 1.1 has no ``SATURATION`` bits: it reads ``ERROR`` [26:23] and
``IRQ_ENABLE`` [29:26] as zero and ignores writes to them, like every other
reserved bit.

In release 1.2, ``SATURATION[n]`` is set when antenna n's I or Q part of a
sample on ``ant_data`` is the clipped value of the sum (specification,
section 8.2), not when the sum equals the largest or smallest value exactly.
Let C be the core cycle in which that sample is on ``ant_data`` with
``ant_valid`` high. The combiner registers the flag with the sample, so it is
high in cycle C; one stage carries it from the east edge towards the
registers (high in C + 1); the bit is set at the edge that ends cycle C + 1.
A read whose register access (the core cycle in which the bridge's core half
samples the register, which is also the cycle in which a write acts) falls
in cycle C + 2 or later reads it set, and
``irq`` rises two ``hclk`` edges after the interrupt level, which follows
the bit in cycle C + 3. A write of 1 to the bit in cycle C + 1 leaves it set
(section 6). A core reset clears the bits, their enables and the stage
between, so no flag of a sample before the reset sets a bit after it.
Samples are sent only while the block runs, so nothing sets a bit during
``STOP`` or before a release.

5 Memory windows
================

The profile and coefficient macros have no reset. Their contents after power
up are unknown, and software writes every word that a carrier uses before
the first release. Reads of the macros wait for a free read cycle of the
macro. The engine and the context manager have priority. A free cycle came
within 20 core cycles in every unit testbench run, well inside the bridge's
timeout.

The ramp table is a single-port macro on ``core_clk``. Its reads and writes
take the cycles that the gain stage leaves free. Software must not change a
step while a ramp runs through it.

6 Meeting requests
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

==========================================  ====================================================
Case                                        Outcome
==========================================  ====================================================
Commit and a slot boundary in one frame     The swap happens at lane 0's control-word read of a
                                            frame, before any profile read of that frame, so
                                            every boundary of the frame uses one bank.
Commit pending and a shadow write           The write ends with ERROR and writes nothing.
Two commits before one strobe               The second is absorbed. One swap happens.
Bridged access and a core reset             ERROR. A write may or may not be performed if the
                                            reset comes after the core has seen the request.
Bridged access and ``hresetn``              The access is abandoned with the slave. The core
                                            half completes any access it has started and returns
                                            to idle.
Access after a timeout                      ERROR until the handshake is idle again.
Coefficient write to a block in use         Not allowed. Jobs may read old or new taps in any
                                            mix.
Coefficient read and an engine read         The engine reads first. The bridged read waits.
Ramp access and a gain-stage read           The gain stage reads first. The access waits.
Boundaries of two lanes in one frame        Independent. Each lane's carriers take their own
                                            profiles, and the re-prime time counts from lane
                                            0's control word of that frame.
Write to ``ERROR`` and a new error          The new error is kept.
``CONTROL.ARM`` and ``CONTROL.STOP``        STOP wins and ARM is cleared.
Strobe and ``CONTROL.ARM`` in one cycle     The strobe does not release. The next one does.
==========================================  ====================================================
