.. ----------------------------------------------------------------------------
.. specification.rst  -  Delavan-DUC block specification
.. ----------------------------------------------------------------------------

=========================
Delavan-DUC specification
=========================

1 Design
========

The Delavan-DUC (``delavan_duc``) is an eight-carrier TDD digital upconverter
for a spectrum-sharing NR radio unit. Four baseband lanes bring 16+16-bit IQ
samples for two carriers each. Each carrier is scaled by its gain and its
ramp, interpolated by 8 or 16 to 245.76 Msps, shifted by its NCO and added to
the other carrier of its antenna. The four antenna sums leave on one 128-bit
output. A radio SoC carries two blocks, each feeding four antennas.

The block is implemented flat in ASAP7 and runs at 1105.92 MHz (9 x 122.88
MHz), constrained at 904 ps at SS, 0.63 V, 100 C. It has about 50,000 placed
cells and 19 SRAM macros. Data flows from the west edge to the east edge, and
the registers are reached over AHB-Lite on the north edge.

The one sizing parameter is ``MAC_COUNT``, the number of multiply-accumulate
units of the channel-filter engine. Its default is 10. Every value from 10
to 16 meets the re-prime bound with no dropped sample, and 9, which the
requirements accept for eight carriers with no spare, drops samples (section
6.4). Section 17 records how the value was chosen.

1.1 Rates
---------

All rates derive from the core clock. The table gives the ones that
verification needs.

============================  ==================  ===========================
Quantity                      Value               In core cycles
============================  ==================  ===========================
Core clock                    1105.92 MHz         1
Lane word rate                92.16 Mwords/s      1 word per 12 cycles
Basic frame (3 lane words)    30.72 kHz x 1000    36 cycles
Carrier input, ratio 8        30.72 Msps          1 sample per 36 cycles
Carrier input, ratio 16       15.36 Msps          1 sample per 72 cycles
Channel-filter output         61.44 Msps          2 samples per 36 cycles
Halfband 1 output             122.88 Msps         4 samples per 36 cycles
Antenna output                245.76 Msps         2 valid cycles in 9
============================  ==================  ===========================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has six clocks. Each clock has its own reset and its own domain.

=================  ================  ===================  ================  ====================================
Clock              Frequency         Uncertainty          Reset             Domain
=================  ================  ===================  ================  ====================================
``core_clk``       1105.92 MHz       27 ps setup, 8 ps    ``core_rst_n``    everything between the buffers and
                   (904 ps)          hold                                   the output, registers, ramp writes
``lane_clk0`` to   92.16 MHz         300 ps               ``lane_rst_n0``   write side of each lane's elastic
``lane_clk3``      (10.85 ns)                             to ``_n3``        buffer
``hclk``           250 MHz (4 ns)    120 ps               ``hresetn``       AHB slave, bridge hclk half,
                                                                            profile and coefficient writes
=================  ================  ===================  ================  ====================================

The lane clocks are frequency-locked to the core through SyncE, so exactly 12
core cycles pass for each lane word on average. Their phase is unknown and
wanders, so they are asynchronous to the core and to each other. ``hclk`` is
asynchronous to every other clock.

2.2 Resets
----------

``core_rst_n`` and the lane resets are asserted asynchronously and released
through a two-stage reset synchronizer in their own domain. ``hresetn`` is
released on an ``hclk`` edge, as AHB-Lite specifies. It is timed as an AHB
input and used directly as the synchronous reset of the ``hclk`` domain, so
the slave accepts a transfer in the first cycle after it. Every other register
has a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

The SRAM write staging registers (address, data, mask and bank select) have
no reset. Only their write enables are reset. A reset asserted close to a
clock edge then lets an interrupted write reach its own word or no word,
never another word.

The table gives what a reset of one domain alone does, and its minimum
length. Each minimum covers the reset synchronizer, the synchronous clear of
the domain and the crossing that tells the other domains.

=================  =================================================  ====================
Reset              Effect of this reset alone                         Minimum low time
=================  =================================================  ====================
``core_rst_n``     Clears the data path, the release, the registers   20 ns (23 core
                   and the core half of the bridge. Running stops.    cycles, 5 hclk
                   A bridged access in progress or started during     cycles)
                   the reset ends with ERROR. Lanes keep writing and
                   rejoin at the next armed release.
``lane_rst_nN``    Clears lane N's writer. Lane N's ready flag        4 lane cycles
                   falls, the core feeds zero samples and idle        (43.4 ns)
                   control words for its carriers and, while the
                   block runs, sets ``ERROR.LANE_LOST[N]``. The lane
                   rejoins at the next armed release after its first
                   marker.
``hresetn``        Clears the AHB slave, the hclk half of the bridge  4 hclk cycles
                   and the write staging. The core half of the        (16 ns)
                   bridge returns to idle. Registers and the data
                   path are unchanged.
=================  =================================================  ====================

No port accepts a transfer while the logic behind it is in reset. During
``hresetn`` the slave drives ``hreadyout`` high and ``hresp`` OKAY and
ignores its inputs. During a lane reset the lane's words are discarded.
During ``core_rst_n`` the antenna outputs are low and bridged accesses end
with ERROR.

2.3 Modes
---------

The block has two modes. ``func`` is the functional mode. ``shift`` is scan
shift at 100 MHz on every clock, with ``scan_en`` held at 1. There are 22 scan
chains (section 15).

3 Lane format
=============

3.1 Words and basic frames
--------------------------

Each lane sends one 32-bit word per lane clock with its flag ``lane_ctrl``.
Three words form a basic frame: a control word, a sample of carrier 2n, and a
sample of carrier 2n+1, where n is the lane number. A sample word carries I in
bits 31 to 16 and Q in bits 15 to 0, both in two's complement.

A ratio-8 carrier (30.72 Msps) has a sample in every basic frame. A ratio-16
carrier (15.36 Msps) has a sample in every even basic frame. The sample
position of a ratio-16 carrier in an odd basic frame is ignored.

A multiframe starts with an alignment marker in the control position of basic
frame 0 and lasts ``MULTIFRAME.UNITS`` x 64 basic frames (a multiple of 192
words). Basic frames are numbered from the alignment marker, so frame parity
is the same in every multiframe.

3.2 Control words
-----------------

The control word has the fields below. An alignment marker carries the same
fields as an ordinary control word, so a slot boundary can fall on basic
frame 0.

=========  ===========================  ==============================================
Bits       Field                        Meaning
=========  ===========================  ==============================================
31:24      code                         0xBC alignment marker, 0x3C control word
23:17      reserved                     written as 0, ignored
16         symbol_start                 the frame's samples start a symbol
15         boundary                     slot boundary, new profiles below
14:8       reserved                     written as 0, ignored
7:4        profile of carrier 2n+1      0 to 15
3:0        profile of carrier 2n        0 to 15
=========  ===========================  ==============================================

The deframer applies these rules to every control word.

1. A word in the control position with ``lane_ctrl`` low, or with a code other
   than 0xBC or 0x3C, is taken as an idle control word (no boundary, no symbol
   start) and sets ``ERROR.CONTROL[n]``. A sample position with ``lane_ctrl``
   high sets the same bit, and the word is still used as a sample.
2. The boundary and symbol-start bits are accepted only in even basic frames.
   In an odd basic frame they are ignored and set ``ERROR.CONTROL[n]``. A
   ratio-16 carrier has no sample in an odd frame, so a boundary there could
   neither start its new profile on a sample nor keep the channel-filter
   cadence of section 7.
3. A boundary less than 8 basic frames after the previous accepted boundary of
   the same lane is ignored and sets ``ERROR.CONTROL[n]``. This keeps at most
   one profile change of a carrier between the context manager and the NCO.

An accepted boundary applies to the two samples of its own basic frame and to
every later sample. The basic frame of a valid alignment marker (flag set,
code 0xBC) always starts a symbol in an even basic frame, whatever its
symbol-start bit says. In an odd basic frame a marker starts none and sets
no ``ERROR.CONTROL`` bit. A release forgets the previous boundary, so rule 3 counts only boundaries of
the current run, the marker's included. A flagged word in a sample position
sets ``ERROR.CONTROL[n]`` even where a ratio-16 carrier ignores the word.

4 Profiles and memories
=======================

4.1 Profile word
----------------

A profile is one 64-bit word. Each carrier has 16 profiles, so a profile bank
holds 128 words at address ``carrier x 16 + profile``.

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
31:0       nco_frequency   phase increment per 245.76 Msps output sample, of a
                           full turn times 2^-32
47:32      gain            unsigned, value gain / 2^14
48         ratio           0 ratio 8 (30.72 Msps), 1 ratio 16 (15.36 Msps)
51:49      coef_block      coefficient block, 0 to 5 (section 6.3)
53:52      ramp_mode       0 keep, 1 ramp up (DL start), 2 ramp down (UL start),
                           3 keep
54         context         history context, 0 or 1
55         prime           start the new context from zero history
63:56      reserved        stored and read back, no effect
=========  ==============  ====================================================

4.2 Memories
------------

The 19 macros are ASAP7 fakeram views behind wrappers. Their Liberty is
typical only, so sign-off derates them by 10%, and every figure that rests on
them is an estimate.

============  ======================  =====  ===========  ==========  ====================================
Role          Macro                   Count  Write clock  Read clock  Word
============  ======================  =====  ===========  ==========  ====================================
Profiles      ``fakeregfile_128x64``  2      ``hclk``     core        one profile (section 4.1)
Coefficients  ``fakeregfile_64x64``   4      ``hclk``     core        4 taps of one phase, equal in all 4
Histories     ``fakeregfile_128x64``  8      core         core        2 samples, one macro per carrier,
                                                                      two contexts of 64 words
Input         ``fakeregfile_64x64``   4      lane N       core        one lane word and its flag
buffers
Ramp          ``fakeram7_256x32``     1      core         core        one ramp step
============  ======================  =====  ===========  ==========  ====================================

Software writes the shadow profile bank and commits it (section 11). The
banks swap as section 11.2 states. Coefficient writes go to all four
coefficient macros at once. Software must not rewrite a coefficient block
that a carrier uses, nor change a ramp step while a ramp runs.

5 Input path
============

5.1 Lane writer and elastic buffer
----------------------------------

The lane writer runs on its lane clock and writes every lane word straight
from the ports into its 64-word input buffer (data in bits 31 to 0, the flag
in bit 32, bits 63 to 33 zero). It keeps a 7-bit write pointer (6 address
bits and a wrap bit), passed to the core in Gray code.

After its reset the writer discards words until the first alignment marker,
which it writes at address 0. From then on it writes every word, and the
pointer advances by one per word. ``lane_ready`` rises when the first marker
is written and falls only with the lane reset. A later marker whose address
is not 0 sets ``ERROR.MARKER_PLACE[n]`` and is written where it falls. The
writer never realigns.

The core's read pointer crosses to the lane in Gray code, with a level that
says that the core reads the lane. While it does (section 5.2), a write that
would leave more than 64 words unread sets ``ERROR.OVERFLOW_UNDERFLOW[n]``.
The writer reports each error as a change of an event toggle, so its flags
need no clear from the core. A core reset leaves the toggles as they are, so
the core ignores their changes for its first 128 cycles out of reset, until
its synchronizers agree with them. An error that reaches the core in that
time is not reported.

5.2 Release and reader
----------------------

Software programs ``LATENCY`` and ``MULTIFRAME`` and sets ``CONTROL.ARM``. The
next frame strobe releases the readers. The strobe is a one-cycle pulse on
``frame_strobe``, sampled on ``core_clk``. Let S be the first cycle in which
the strobe is sampled high. S begins with the rising edge of ``core_clk``
that samples ``frame_strobe`` high, and ``ant_mark`` is high in the cycle
that begins with edge S + ``LATENCY``. The release delay is

    D = LATENCY - FIXED_DELAY

and lane 0's alignment marker is read in cycle S + D + 3. ``FIXED_DELAY`` is
a constant of the design (section 8.2). If ``LATENCY`` is below
``FIXED_DELAY`` the release does not happen, ``ERROR.LATENCY`` is set, and
the block stays armed.

During the release delay ``STATUS.ARMED`` is 0 and ``STATUS.RUNNING`` keeps
its value, and ``CONTROL.STOP`` cancels the release. When the readers start,
every lane whose ``lane_ready`` the core sees set in cycle S + D + 2 joins.
Each reader starts at address 0, with the wrap bit of the lane's
synchronized write pointer, so that the fill level counts from the marker's
own pointer. A fill level below 64 has no carry into the wrap bit, so this
is exact for every multiframe length. The fill level of each lane at the
release (words written and not read) is stored in ``FILL[n]``, so that
software can centre the release delay. The release must follow the latest
lane's marker by at least 4 words and precede the earliest overwrite by at
least 4 words. The 64-word buffer holds 694 ns, which leaves more than
500 ns of window around 40 ns of lane skew.

The readers count core cycles in a basic-frame counter (0 to 35) and a frame
counter (0 to the multiframe length minus 1). Cycle 0 of frame 0 is the read
of lane 0's marker. Lane n reads its control word in cycle 3n, its first
sample in cycle 3n + 12, and its second in cycle 3n + 24 of each basic frame.
So the carriers' sample reads fall in these cycles:

=========  ===  ===  ===  ===  ===  ===  ===  ===
Carrier    0    1    2    3    4    5    6    7
=========  ===  ===  ===  ===  ===  ===  ===  ===
Read R(c)  12   24   15   27   18   30   21   33
=========  ===  ===  ===  ===  ===  ===  ===  ===

Each reader checks that it reads a marker (flag set, code 0xBC) in frame 0 of
every multiframe, and sets ``ERROR.MARKER_MISSING[n]`` otherwise. It also
checks the synchronized write pointer before each read, and sets
``ERROR.OVERFLOW_UNDERFLOW[n]`` when the word to read has not been written.

A lane that has not joined, or whose ``lane_ready`` falls while running, is
fed as zero samples and idle control words, and its write pointer is
ignored. Such a lane sets no ``ERROR.CONTROL`` or ``ERROR.MARKER_MISSING``
bit. A lane that leaves while running sets ``ERROR.LANE_LOST[n]``. It
rejoins only at the next armed release.

Later strobes are checked against the running multiframe count and do not
realign. A strobe that releases again is not checked. A strobe that does not
fall a whole number of multiframes after the releasing strobe sets
``ERROR.STROBE``. Setting ``CONTROL.ARM`` while running makes the next strobe
release again. From that strobe to the new run's first mark, the antenna
samples are free, and ``ant_data`` is zero while ``ant_valid`` is low.
``CONTROL.STOP`` stops the readers and the output at once.

A release clears the data-path state of every carrier: the fill counts of
both history contexts, the halfband delay lines, the NCO phase accumulators,
the ramp positions and the output alignment. The applied profiles, and the
NCO frequencies that they set, stay as they were, and the alignment marker of
frame 0 normally carries a boundary.

5.3 Deframer and context manager
--------------------------------

The deframer splits each lane's words into control words and samples
(section 3). The context manager keeps the applied profile of each carrier.
When an accepted boundary is read, it reads the new profile of each of the
lane's two carriers from the active bank and applies it before the first
sample of that basic frame. Lanes read their control words 3 cycles apart,
so one read port serves all four lanes.

For each carrier and each basic frame, the context manager passes one entry
to the gain stage, in the carrier's read cycle R(c). The entry is either a
new sample (ratio 8, or ratio 16 in an even frame) or a second-half entry
(ratio 16 in an odd frame), which asks the channel filter for phases 2 and 3
of the carrier's previous sample. Each new sample carries a tag: ratio, coef
block, context, a prime flag, a new-profile flag (the first sample after an
accepted boundary) and a symbol-start flag.

When a profile changes the context and has prime clear, the other context
resumes with the history and fill count that it had. With prime set, the new
context starts with a fill count of 0. A profile with the same context and
prime set restarts that context from zero. No history word is written by a
context change.

5.4 Gain and ramp
-----------------

Gain and ramp apply at the input rate, to new samples only, in one pipeline
shared by all carriers. Each carrier has a ramp position p (0 to 255) and a
ramp direction. A boundary with ramp mode 1 sets the direction up, mode 2
sets it down, and modes 0 and 3 keep it. For each new sample, the ramp factor
r is the ramp table's word p (bits 15 to 0, unsigned, value r / 2^15), and p
then moves one step in its direction, stopping at 0 and at 255. A boundary
sets the direction before its own first sample is scaled, so the first
sample after a release reads step 0. Bits 31 to 16 of a ramp word are
ignored. After a core
reset or a release, p is 0 and the direction is down.

The arithmetic is exact as follows, for each of I and Q, where ``>>`` is an
arithmetic shift (floor) and ``sat16`` clamps to -32768 and 32767:

    c = (gain x r + 2^14) >> 15        (17 bits, unsigned)
    y = sat16((x x c + 2^13) >> 14)

A second-half entry passes the gain stage unchanged. The gain stage's output
register holds the entry of carrier c in cycle R(c) + 7 (section 18).

6 Channel-filter engine
=======================

6.1 Function
------------

Each channel-filter output is a 20-tap dot product of one phase's
coefficients with the carrier's last 20 samples:

    y_p(n) = sat16((sum over k = 0..19 of h[p][k] x s(n - k) + 2^14) >> 15)

for I and Q separately, where s(n) is the newest sample. A tap with k at or
above the context's fill count reads as zero. A ratio-8 carrier uses phases
0 and 1 of its block, and a ratio-16 carrier phases 0 to 3. The accumulator
holds the full sum (37 bits).

6.2 Jobs and release
--------------------

A job is one output on one MAC, 20 cycles long. A new-sample entry issues
the jobs of phases 0 and 1, and a second-half entry the jobs of phases 2 and
3 of the carrier's previous sample. So every carrier issues two jobs per
basic frame at either ratio, 16 jobs per 36 cycles in all, and the engine load
is 320 MAC-cycles per 36 cycles. Twelve MACs give 432 (74% busy), nine give
324 (99%).

Jobs are issued in the order in which their entries arrive: the job of phase
0 or 2 in the entry's cycle A = R + 7 and the job of phase 1 or 3 in A + 1.
Each goes to the MAC that offers the earliest first tap, 4 to 10 cycles after
its issue. A job takes its context, fill count and coefficient block from its
entry's tag when it is issued, so old-profile jobs still in flight at a
boundary finish with the old profile. A job runs its taps oldest first. The
new sample is written into the high half of word n in A + 1 and into the low
half of word n + 1 in A + 2, before the last taps read them.

A MAC reads one history word (two samples) every other cycle and one
coefficient word (four taps) every fourth cycle. The ports are shared in
fixed time slots. A carrier has at most two jobs in flight, each on one parity
of its history macro's cycles, counted from the cycle after its issue. Each
coefficient macro serves a fixed quarter of the MACs, and each MAC starts its
jobs only in its own cycle of four, so no macro port is read twice in one
cycle.

The MAC pipeline has these stages: history and coefficient read registered
beside the macro, distribution registered at the MAC, a two-stage multiply,
accumulate, and round and saturate into the MAC's result register. The
result is written 22 cycles after the first tap, and waits in the result
register for its release.

The outputs of an entry read in cycle R leave the engine in cycles R + 40
(phase 0 or 2) and R + 41 (phase 1 or 3), whatever MAC computed them. A job
that cannot start within 10 cycles of its issue is not issued. It sets
``ERROR.DROP``, and its slot carries zero. So the engine feeds halfband 1 at
16 fixed cycles of each basic frame.

A release cancels every job whose last tap falls after cycle S + D + 11,
eight cycles after lane 0's marker read. By then the earlier run's last
entry has issued both its jobs, and the new run's first entry, whose sample
is read at least 12 cycles after the marker, has not arrived. Every MAC is
free from the next cycle, so a release while running leaves the engine as a
first release does, and the new run drops no job at any ``MAC_COUNT`` from
10 to 16. An output of the earlier run that leaves the engine in cycle
S + D + 13 or later carries zero, keeps its tags and sets no
``ERROR.DROP``. A carrier's first entry of the new run restarts its release
count, so an output of the earlier run that would leave two or more cycles
after that entry arrives is not sent. These outputs fall in the free
antenna samples of section 5.2.

6.3 History and coefficient layout
----------------------------------

History word j of a context holds s(j) in bits 63 to 32 and s(j - 1) in bits
31 to 0, at macro address ``context x 64 + (j mod 64)``. A new sample s(n) is
written into the high half of word n and the low half of word n + 1, by two
masked writes. A job on newest sample n reads words n - 18, n - 16, ..., n.
The fill count of a context counts samples written since its prime, up to
20, and includes the sample just written, so tap 0 is never masked.

Coefficient word w (0 to 4) of phase p in block b is at address
``(b x 10 + p x 5 + w) mod 64`` and holds taps 4w in bits 15 to 0, 4w+1 in
31 to 16, 4w+2 in 47 to 32 and 4w+3 in 63 to 48, each signed 16 bits. A
ratio-16 carrier uses blocks b and b + 1, so b is at most 4. Blocks 6 and 7
read addresses that wrap modulo 64.

6.4 Re-prime
------------

The re-prime time of a boundary is counted from cycle 0 of its basic frame
(the read of lane 0's control word) to the cycle in which the last carrier's
first new-profile channel-filter output is written into its output FIFO. It
must be at most 72 cycles, and no sample may be dropped. The engine keeps the
largest re-prime time since the register was last cleared in ``REPRIME``.

The budget below is for ``MAC_COUNT`` 12, counted in cycles after the read of
lane 0's boundary word. The last carrier is lane 3's second one (carrier 7,
read in cycle 33).

==================================================  ======  =====
Step                                                Cycles  Total
==================================================  ======  =====
Profiles read and applied for all carriers          6       6
Last new sample read from its buffer (carrier 7)            33
Buffer output register                              2       35
Deframer and context manager                        1       36
Gain and ramp (entry at the engine, A)              4       40
Issue to first tap, at least                        4       44
First tap to result register                        22      66
Wait for a free MAC, allowed                        6       72
==================================================  ======  =====

A job can start only after its entry has arrived, because the entry carries
its context and coefficient block. So the floor of the re-prime time is 66
cycles, and at most 6 cycles of wait for a MAC remain. The engine's unit
testbench measured the largest re-prime time and the dropped samples at
every ``MAC_COUNT``. The table gives the figures.

===========  ==================  =============  ==================================
MAC_COUNT    Re-prime, cycles    Dropped        Outcome
===========  ==================  =============  ==================================
9            above 72            2,351          not usable
10           71                  0              meets the bound
11           70                  0              meets the bound
12           68                  0              meets the bound
13 to 16     66                  0              meets the bound
===========  ==================  =============  ==================================

At 9 MACs, jobs issued on arrival can start only in a window that leaves
part of every frame unused, so the engine cannot keep up. A release at
R + 40 makes a dropped sample of carrier 7 the same event as a re-prime time
above 72.

7 Halfbands
===========

Both halfbands are fixed, symmetric and interpolate by 2. Each is shared by
all eight carriers and keeps a delay line per carrier. The delay lines run on
unchanged through every slot boundary. Only the channel filter has saved
contexts and priming. A release clears them.

For each input x(m) of a carrier, a halfband emits two outputs in this order:

    y0 = x(m - L/2)
    y1 = sat16((sum over k = 0..L-1 of g[k] x x(m - k) + 2^14) >> 15)

The coefficients are symmetric (g[k] = g[L-1-k]) and sum to 32768, so the
interpolator has unity gain. They are given from the centre outwards.

===========  ==  ==============================================
Filter       L   g[L/2-1], g[L/2-2], ...
===========  ==  ==============================================
Halfband 1   12  20480, -5844, 2541, -1084, 392, -101
Halfband 2   6   19757, -4493, 1120
===========  ==  ==============================================

Halfband 1 has 0.007 dB of ripple up to 10 MHz and 62 dB of image rejection
from 51.44 to 71.44 MHz, at its 122.88 Msps output. Halfband 2 has 0.05 dB of
droop up to 10 MHz and 45 dB of image rejection from 112.88 to 132.88 MHz,
at its 245.76 Msps output.

The tags of an input (new profile, symbol start) go with its y0.

8 NCO, combiner and output
==========================

8.1 NCO mixer
-------------

Each carrier has a 32-bit phase accumulator phi. For each halfband-2 output
of the carrier, the sample is rotated by the angle phi x 2^-32 of a full
turn, and then phi advances by the carrier's frequency. The sample that
carries the new-profile tag takes the new frequency: it is rotated by the
current phi, and phi then advances by the new frequency. The phase is
continuous through every boundary.

The rotation is a CORDIC, exact as follows. Let t = phi[31:14] (18 bits) and
q = ((t + 2^15) >> 16) mod 4, and let z be t[15:0] read as a signed 16-bit
value, from -2^15 to 2^15 - 1, so that t = q x 2^16 + z modulo 2^18. The input (x, y) = (I, Q) is first turned by q quarter
turns counter-clockwise: q = 1 gives (-y, x), q = 2 gives (-x, -y), q = 3 gives
(y, -x). Both are then multiplied by 4 into 20-bit signed values. Sixteen
iterations follow, for i = 0 to 15, with d = +1 if z >= 0 and -1 otherwise:

    x' = x - d x (y >> i)
    y' = y + d x (x >> i)
    z' = z - d x A[i]

with A = 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10,
5, 3, 1. The results x16 and y16 are kept at 20 bits. Two pipelined
rotators serve four carriers each.

8.2 Combiner and output
-----------------------

For antenna n, the combiner adds the rotated samples of carriers 2n and
2n + 1 that have the same output index, and scales out the CORDIC gain:

    I = sat16(((x16(2n) + x16(2n+1)) x 19898 + 2^16) >> 17)

and Q alike from y16. Each carrier's output index counts its halfband-2
outputs from the release, so both carriers of an antenna start together.

Antenna n takes bits 32n + 31 to 32n of ``ant_data``, with I above Q.
``ant_valid`` is high on exactly 2 cycles in 9, at a fixed phase from the
release, and all four antennas carry their next sample in each valid cycle.
``ant_data`` is zero when ``ant_valid`` is low. ``ant_mark`` is high with the
first output sample of each symbol, as the symbol-start tags of carrier 0
mark them. The first output sample of a tagged input is its first
channel-filter output's y0 of halfband 1's y0 of halfband 2.

The antenna outputs stay low while the block is not running.

8.3 Latency
-----------

The latency is counted from S, the first cycle in which the releasing strobe
is sampled high, to the cycle in which ``ant_mark`` is high for the output of
frame 0's first carrier-0 sample. S begins with the rising edge of
``core_clk`` that samples ``frame_strobe`` high, and ``ant_mark`` is high in
the cycle that begins with edge S + ``LATENCY``. It equals ``LATENCY`` exactly, whatever the
resets before the release, the lane clock phases and up to 40 ns of lane
skew. Every later alignment marker gives a mark exactly a whole number of
multiframes later. ``FIXED_DELAY`` is the latency at a release delay of 0,
and is read back in the ``FIXED_DELAY`` register. Its value is given in
section 17.

9 Register bridge and AHB-Lite slave
====================================

The AHB-Lite slave decodes every address bit. Direct writes to the shadow
profile bank and the coefficient macros complete with no wait state on
``hclk``. All other accesses cross to the core through the register bridge,
with wait states.

The bridge is a four-phase handshake of two levels, request and acknowledge,
each crossing through a two-stage synchronizer. The address, data and write
flag are held stable while the request is high. The core half acts when it
sees the request, raises the acknowledge with any read data, and drops it
when the request falls. The hclk half completes the access when it sees the
acknowledge, drops the request, and starts no new access until it sees the
acknowledge low.

A bridged access ends with ERROR in these cases:

1. The core is in reset when the access starts, or enters reset during it
   (the core's reset state crosses to hclk).
2. No acknowledge arrives within 64 hclk cycles (timeout).
3. The hclk half is recovering from case 1 or 2. After a timeout it keeps
   the request high until the late acknowledge arrives or a core reset is
   seen, and only then drops it, because a request dropped earlier could stay
   in a stopped core and its acknowledge would complete a later access. It
   answers every bridged access with ERROR until it sees the acknowledge low
   and the core out of reset. The late acknowledge completes nothing.

A write that ends with ERROR by timeout may or may not have been performed. A
read that ends with ERROR returns zero data. After its own reset the core
half ignores the request until it has seen it low once, so a request left
high from before the reset is never performed. After ``hresetn`` the core
half returns to idle when it sees the request low.

10 Crossings
============

Every crossing is bounded at 720 ps by ``set_max_delay`` with
``-ignore_clock_latency`` and a false path for hold. No clock groups are
used.

=================================  ==============  ==================================
Crossing                           Direction       Scheme
=================================  ==============  ==================================
Write pointer, 7-bit Gray          lane to core    two-stage synchronizer, per lane
Read pointer, 7-bit Gray           core to lane    two-stage synchronizer, per lane
Lane ready, error event toggles    lane to core    two-stage synchronizers
Lane active                        core to lane    two-stage synchronizer
Bridge request and acknowledge     both            two-stage synchronizers
Bridge address, data, read data    both            held stable, qualified
Core reset state                   core to hclk    two-stage synchronizer
Commit state, 2-bit Gray           core to hclk    two-stage synchronizer
Interrupt request                  core to hclk    two-stage synchronizer
hresetn, registered on hclk        hclk to core    two-stage synchronizer
Resets                             to each         reset synchronizers
=================================  ==============  ==================================

Each Gray bus keeps its source register and its first synchronizer stage
beside its input buffer macro, so that its delay stays under 720 ps and its
bit-to-bit skew under 200 ps.

11 Profile commit
=================

11.1 Writing profiles
---------------------

Software writes the shadow bank through its window. A write to the shadow
bank while a commit is pending ends with ERROR and writes nothing. The active
bank is read-only.

11.2 Commit and swap
--------------------

A write of 1 to ``COMMIT.GO`` marks a commit pending in the core cycle of the
write's register access. A ``COMMIT.GO`` that meets a pending commit is
absorbed. The next frame strobe that comes at least 32 core cycles after the
commit makes the swap due, and the bank select changes at lane 0's first
control-word read in or after the strobe's cycle S, before any profile read
of that basic frame. So all eight carriers take their profiles from one bank
at any boundary. While the block is not running, the swap happens at the
strobe. A swap that is due when the block stops happens then.
``STATUS.COMMIT_PENDING`` falls at the swap, ``STATUS.ACTIVE_BANK`` changes,
and ``IRQ_STATUS.SWAP`` is set.

After the swap the shadow bank holds the previous active set, so software
rewrites in it what the previous commit changed.

The core passes its commit state to the hclk half as a 2-bit Gray count,
which steps once at a commit and once at a swap. The count is odd while a
commit is pending, and its upper bit names the active bank, so one bit
changes at each step. The 32-cycle minimum keeps the pending state for more
than two hclk cycles. The state after a swap lasts a single core cycle when
a ``COMMIT.GO`` reaches the core right after the swap.

The count crosses on a synchronizer of its own, so in the cycle in which the
hclk half sees an acknowledge the count can lag or lead it by a step. The
core half therefore returns with the acknowledge of a ``COMMIT.GO`` write, in
bit 0 of the read data, whether the write stepped the count (1) or was
absorbed (0). The hclk half takes that bit with the acknowledge. It completes
an absorbed write in the next hclk cycle, and a write that stepped the count
once it sees the count odd. So a shadow write after a completed commit is
refused until that commit's swap, and a ``COMMIT.GO`` that meets a swap ends
with OKAY like any other.

12 Interrupt
============

``irq`` is high while any bit of ``ERROR`` or ``IRQ_STATUS`` is set whose
enable bit in ``IRQ_ENABLE`` is set. It is a level on ``hclk``, synchronized
from the core. ``irq`` is low during ``hresetn`` and in the first two hclk
cycles after it.

13 Floorplan
============

The outline is a 3:2 rectangle, wider than tall, at 56% utilization.
Utilization counts standard cells, taps and macros over the core area,
without fill. A first estimate of 8,500 um2 of cells (hold buffers included)
and 5,033 um2 of macros gives a core of about 190 by 127 um. Release 1.0,
with 12,570 um2 of cells after placement, had a die of 220.32 by 146.88 um.
The gated design of release 1.1 places 11,938 um2 of cells and 146 um2 of
taps (run 18), so its die is 217.08 by 144.72 um, with a core of 214.92 by
142.56 um (528 rows) at 55.9%. Release 1.3 keeps that outline, and its
spare cells add 0.44 points (section 20.5). Section 17 records the
measured figures.

Macros stand upright (R0 or MY), flush with a core edge or with at least 14
um of rows beside them, and face their pins to the logic that uses them.
Every fakeram pin is on the macro's west edge (M4). The arrangement follows
the data flow:

- input buffers in a column on the west edge, mirrored so that their pins
  face east, one beside each lane's pins
- the lane logic, readers and deframers east of them, then the context
  manager and the gain stage
- the ramp and profile macros in one column west of the engine
- the history macros in two rows of four, along the south and north edges,
  with the MAC array between them
- the coefficient macros in a column east of the MAC array, each beside the
  MACs that it serves
- the halfbands, NCO mixer, combiner and output registers in the east band,
  the output registers beside the east pins
- the AHB slave on the north edge above the profile macros

The ports are grouped by interface, each on one edge (interface document,
section 1).

14 Clocks and power
===================

The core tree starts at ``core_clk`` on the north edge and uses LVT or SLVT
buffers. Its skew must stay within 80 ps and its insertion delay within 350
ps, measured over every sink of every clock, macro clock pins included, at
every corner. The SRAM clock pins are tapped about 40 ps before the
registers' mean at SS. That tap shrinks to about 20 ps at FF, so the 55 ps
derated hold of each SRAM input still needs one or two buffers, shared before
the net fans out where it can. Each lane tree is local to its lane at the
west edge. The hclk tree reaches the AHB slave and the write ports of the
profile and coefficient macros.

Hold binds in the small domains. The lane clocks carry 300 ps and hclk 120 ps
of hold uncertainty in both modes, so each register-to-register path there
needs about seven or three buffers. So the lane domain holds only the address
counter, marker alignment, Gray pointer and synchronizers, with lane words
written into the buffer macro straight from the ports. The register file sits
in the core domain behind the bridge, and the hclk domain holds only the
slave, the bridge's hclk half and the SRAM write staging. In scan shift
the lanes are driven like every other port, from the lane tree's mean
arrival with no minimum delay, so each lane input carries some 340 ps of
delay cells at FF on its way into the buffer macro. The layout is built to
the functional constraints with this window for the lanes.

The grid has rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and
M9 whose M9 straps are the block's supply pins. Signals route on M1 to M7.
M7 straps under the M9 straps carry the M6 straps up to the mesh, and M8,
which carries no signals, has a strap pair every 5.4 um. Each SRAM has a
grid of its own, with M5 straps at a quarter of the core's pitch across its
M4 supply bars and a pair of M7 straps, since 2 mW in the small area of a
macro otherwise drops most in the few vias under it. Static drop must stay
within 3% on each rail, with 2 mW for each SRAM. At most 32% of instances
are SLVT.

14.1 Clock gating
-----------------

Release 1.0 clocked every SRAM port and every register in every cycle. Its
sign-off power table (run 13, 159.2 mW at TT) gives 87.9 mW to the SRAM
macros' own Liberty power and 18.1 mW to the registers, while the locked
workload accesses most macro ports in few cycles. Each macro clock pin takes
1.345 pJ on each edge, so a port costs 2.97 mW on ``core_clk``, 0.67 mW on
``hclk`` and 0.25 mW on a lane clock, whether it is accessed or not. Release
1.1 therefore gates each macro port by its access enable, and each large
group of registers that loads under one condition by that condition.
Function, cycle timing and every register value stay as in release 1.0.

The table gives each macro port's access duty and the power that a gate on
the port saves. The duty is the share of cycles with the port's enable high
over the whole workload run of the testbench (from the activity of run 13),
which includes the set-up before the release. In sustained operation after
the release the duties are higher (a history macro is read in 20 of 36
cycles), and the saving there is about 61 mW. The power goal is judged in
sustained operation only (section 14.4).

============  =====  ======  ===========  ==========  ===============  =====
Macros        Count  Port    Clock        Duty        Saving (mW)      Gated
============  =====  ======  ===========  ==========  ===============  =====
Histories     8      read    core         22.1%       18.5             yes
Histories     8      write   core         2.2%        23.2             yes
Coefficients  4      read    core         17.5-27.6%  9.3              yes
Coefficients  4      write   ``hclk``     2.4%        2.6              no
Profiles      2      read    core         0-0.2%      5.9              yes
Profiles      2      write   ``hclk``     4.8%        1.3              no
Buffers       4      read    core         3.3%        11.5             yes
Buffers       4      write   lane N       51%         0.5              no
Ramp          1      access  core         9.9%        2.7              yes
Total         \-     \-      \-           \-          75.5             71.1
============  =====  ======  ===========  ==========  ===============  =====

Every port on ``core_clk`` is gated, 27 gates in all. The gate sits in the
SRAM wrapper, its enable is the port's read, write or chip enable, and the
macro still sees that enable. A macro holds its read data between reads, so
a read port that is not clocked leaves its output as it was. The write
ports on ``hclk`` and the lane clocks stay ungated. In run 18, which gated
them too, their gates put the macro pins 55 to 120 ps after the registers
of their small trees, against the skew limit of 80 ps, for 4.4 mW. A
buffer's write port is written in every lane cycle once its lane runs, so
its gate would save power only while the lane is idle.

Synthesis of release 1.0 built 5,868 registers with a load enable, each with
a recirculating multiplexer in front of its D input, most of them in the
MACs (3,020), the engine's entry and output registers (1,242), the NCO
mixer (768) and the context manager (244). A group of registers is driven
from a gated clock when it holds at least 16 bits. A gate costs one ICG cell
and a branch of the tree, and saves one multiplexer a bit, so smaller groups
keep their multiplexers, and the floor keeps the number of gated branches
that the tree must balance low. A gate's enable is the OR of every condition
under which any bit of its group changes, the synchronous reset included,
and a group whose bits change under different conditions is split. The
gated groups are listed in section 14.2.

Each gate is a ``duc_clock_gate`` instance, an ICG cell whose test enable is
``scan_en``. In scan shift every gate is open, so every register and macro
port is clocked in every shift cycle as in release 1.0. In capture and in
functional operation each gate follows its enable. Each mode holds
``scan_en`` constant, so no mode times it to the gates' test enables, and
the tester must change it at least one shift period before a capture edge
and after it.

A gate's enable is latched while the clock is low and must settle before
the gate's clock rises. A gate's clock input arrives ahead of its group's
registers by the gate's delay and its branch, so an enable comes straight
from a register or through a few gates. A group whose enable comes from an
SRAM read, a multiplier or an adder keeps its multiplexers.

14.2 Gated groups
-----------------

The table lists the register groups behind gates in release 1.1. Each MAC
has its six gates, each carrier and antenna its own. None of the enables
comes from an SRAM read, a multiplier or an adder.

==============  ==================================  =====  =====  ======================================
Unit            Group                               Gates  Bits   Enable
==============  ==================================  =====  =====  ======================================
MAC (each)      pending job tags                    1      22     ``issue``
MAC (each)      ``history_data``                    1      64     ``history_load_d2``
MAC (each)      ``coef_data``                       1      64     ``coef_load_d2``
MAC (each)      ``history_high``                    1      32     ``tap_active`` and even tap
MAC (each)      ``sum_i``, ``sum_q``                1      74     ``product_valid``
MAC (each)      ``result``                          1      32     ``sum_last``
Engine          entry tags                          1      23     ``gain_valid``
Engine          history write data                  1      35     ``gain_valid`` and ``gain_new``
Engine          history read side, per carrier      8      512    ``history_read_done[c]``
Engine          coefficient read side, per macro    4      256    ``coef_read_done[q]``
Engine output   release carrier and sample          1      35     any release due
NCO mixer       pending frequency, per carrier      8      256    carrier's load, or reset
NCO mixer       frequency, per carrier              8      256    carrier's new-profile sample, or reset
NCO mixer       phase pair, per antenna             4      256    antenna's sample, or reset
Context         applied profile, per carrier        8      192    carrier's profile applied, or reset
Context         NCO load                            1      35     profile applied, or reset
SRAM wrappers   one gate per core-clock port        27     \-     port's enable
Halfbands       delay lines (release 1.0)           36     \-     line's shift
==============  ==================================  =====  =====  ======================================

The MACs take 60 gates and 2,880 bits, and the register groups together 104
gates and 4,736 bits. A MAC's ``result`` register saves clock power only,
since its multiplexer also drives the MAC's result output.

14.3 Gates in the tree
----------------------

The macro gates are placed by the placer beside their macro, and each is
swapped for an ICGx4 cell before the tree is built, since the wrapper's
ICGx1 brought a macro pin its clock some 100 ps late. Before the tree is
built, each macro gate's clock input is taken off the clock, and after it
a tap from the register tree drives it, chosen and sized so that the macro's
clock pin keeps its lead of about 40 ps before the registers' mean at SS. A
tap that stays more than 10 ps early at every size, because the nearest
tree net is early, gets up to three delay buffers at its pin (run 20 had
one 37 ps early).
The register gates are sinks of the register tree, and the tree builder
balances the registers behind each gate with the ungated ones, so that a
gate's clock input arrives earlier by the gate and its branch. Skew and
insertion delay are measured over every sink behind every gate, with the
limits of section 14.

14.4 Power window
-----------------

The power goal of at most 145 mW at TT holds for sustained operation, in
which every carrier runs and ``ant_valid`` is high in 2 cycles of 9. The
power check therefore averages the activity of the testbench's workload run
over whole output periods only. That run spends its first 13,830 core
cycles on resets and on the register and memory set-up, at low duties, and
``ant_valid`` stays low for the 400 cycles of programmed latency after the
release.

The window starts at the first output after the release and ends with the
last whole output period of 9 cycles before the run ends. Core cycle c
starts with the rising edge of ``core_clk`` at 2 + 0.904c ns, cycle 0 being
the first edge. The table gives the points of the workload run at 904 ps.

============================================  ==========  ============
Point                                         Core cycle  Time (ns)
============================================  ==========  ============
Releasing strobe sampled                      13,830      12,504.320
First output and mark, window start           14,230      12,865.920
Last whole output period ends, window end     23,509      21,254.136
Run ends, at the falling edge                 23,514      21,259.108
============================================  ==========  ============

The window holds cycles 14,230 to 23,508, which are 1,031 output periods,
and ``ant_valid`` is high in the first 2 cycles of each (2,062 valid
cycles). Transitions at the window's start are left out and those at its
end counted, so it holds exactly 9,279 rising edges of ``core_clk``.
Nothing stops the block before the run ends, but the end of the run cuts
the output period that starts in cycle 23,509. The window follows from the
run's mark cycle and its end, so a change of the testbench's schedule, of
the programmed latency or of the core period needs it derived again.

Release 1.3's testbench is release 1.2's, whose workload run keeps release
1.1's schedule, so the window stands. The bench's own check of the first
mark against ``LATENCY`` passed in run 36, and the power check averaged
the same 8,388.216 ns there.


15 Test
=======

Every register is in a scan chain, except the reset synchronizers, whose
flops have asynchronous resets, and the spare flops, which join a chain
only when a metal change uses them (section 20.4). Chains never mix clock domains, so no lockup
latch is needed. There are 16 chains on ``core_clk`` (``scan_in[15:0]``), 2 on
``hclk`` (``scan_in[17:16]``) and one on each lane clock (``scan_in[21:18]``
for lanes 0 to 3). Scan flops are SDFH cells, which give QN, so chains
invert. Clock gates are ICG cells behind a wrapper, with the test enable tied
to ``scan_en``. No chain ends on a synchronizer's first stage, and every
chain ends on a register with a synchronous reset, so each scan output is
known after reset. The scan outputs are tied low in the RTL and driven by
the chains, through a buffer at each pin, after stitching.

16 Verification figures
=======================

The testbench prints these figures.

==========================  =====================================================  ============
Figure                      Meaning                                                Bound
==========================  =====================================================  ============
``antenna_msps``            valid output cycles per core cycle times 1105.92,      at least
                            over whole 9-cycle periods of the sustained workload   245.75
``reprime_cycles``          the largest re-prime time over every boundary in the   at most 72
                            run (section 6.4), read from ``REPRIME``
``latency_error_cycles``    the largest difference between a measured              0
                            frame-strobe-to-mark latency and ``LATENCY``
==========================  =====================================================  ============

17 Sizes and budgets
====================

17.1 Planned size
-----------------

The first estimate assumed 12 MACs of about 1,600 cells each and came to
55,000 cells, close to the requirements' figure of about 50,000. The
measured design at ``MAC_COUNT`` 10 is much larger, and 10 is already the
smallest count that meets the re-prime bound (9 MACs drop samples), so the
planned size follows the measurement. The table sets the measured cells by
unit (standard cells, the SRAM macros left out), from the synthesis run
that keeps the top-level units apart, beside the first estimate. The layout
rows count the cells that run 08 added to the synthesized netlist, by the
name that each step gives its cells.

==============================================  ========  ========
Unit or step                                    Estimate  Measured
==============================================  ========  ========
Channel-filter engine                           22,000    35,449
Halfbands                                       11,000    15,947
NCO mixer                                       5,000     10,151
Gain and ramp                                   2,500     2,388
Lanes, buffers, deframers and release           3,000     2,342
Context manager                                 1,500     1,662
AHB slave, bridge and registers                 3,000     1,066
Combiner and output                             1,000     1,531
Reset synchronizers and top level               \-        33
Flat synthesis over the units' sum              \-        6,728
Clock trees                                     1,500     456
Setup repair                                    \-        5,179
Port, tie, SRAM clock and other layout cells    \-        551
Hold buffers (lane, hclk, SRAM inputs, scan)    4,500     5,991
Total placed cells                              55,000    89,474
==============================================  ========  ========

The large departures have these causes.

- The engine takes about 3,400 cells a MAC, not 1,600. Each MAC keeps its
  partial products, accumulator and result in registers for the 904 ps
  period (6,427 registers in the engine).
- The halfbands hold their delay lines and registered results in flip-flops
  (5,487 registers), which takes them 45% over the estimate.
- The NCO mixer's pipelined CORDIC rotators (2,539 registers) make it twice
  the estimate.
- The kit's flip-flops have only an inverted output, so 11,437 inverters
  of the synthesized netlist sit directly on a register's output. They are
  spread over the units above, about 15% of the synthesized cells.
- Synthesis of the flat design restructures paths across the units for the
  period, which adds 6,728 cells over the sum of the units kept apart
  (77,297 against 70,569).
- Repair after the tree adds 5,179 buffers on long setup paths, and hold
  repair 5,991 cells, a third more than estimated (review finding B2).

Release 1.0 was planned at those 89,474 placed cells. Release 1.1 drives
4,736 register bits and 27 SRAM ports from clock gates (section 14), which
removes the multiplexers in front of the gated registers. Its layout (run
22) has 82,610 placed cells, 7.7% fewer than release 1.0's. The table gives
the cell types whose count changed most, from the final layouts of runs 13
and 22.

=================================  ========  ========
Cells                              Run 13    Run 22
=================================  ========  ========
AO32 (recirculating multiplexers)  7,046     3,472
Inverters                          20,916    17,522
AO21 and AO221                     3,678     2,336
ICG                                36        167
Buffers other than hold buffers    2,350     3,017
All placed cells                   89,474    82,610
=================================  ========  ========

The planned size is 82,610 placed cells, with a tolerance of 3%. A placed
count outside 80,132 to 85,088 cells fails the size check, so that a
change of one MAC (3.8%) or a large change of the repair or gating counts
is caught. Placed cells are the standard cells of the final layout without
taps, fill and decap cells. Removing the output inverters is outside this
plan.

From release 1.3 on, the spare cells and their ties (section 20) stand on
a line of their own. The size check holds the functional cells to the plan
above and counts the spares and ties, which must be exactly the 1,071 of
section 20.3. Release 1.1's goal of at most 85,000 placed cells counts
both.

17.2 Timing budget of the macro paths
-------------------------------------

A macro read takes 218 ps from its clock, 240 ps with the 10% derate. The
history and coefficient read paths then cross up to 60 um to the MACs, so
both are registered beside the macro and again at the MAC. A macro input
needs 55 ps of derated setup and hold.

17.3 Measured figures
---------------------

The measured size, ``MAC_COUNT``, ``FIXED_DELAY`` and utilization are
recorded in the run table of the repository, each with the run that gave it.

18 Unit interfaces
==================

18.1 Streams
------------

The units pass samples as streams on ``core_clk``. A stream element is valid
for one cycle, and every unit has a fixed latency, so the time of every
element is fixed from the release. Cycle numbers below count from R, the
cycle in which the reader presents the read address of the lane word that
the element comes from (section 5.2).

=================  ============================  ========================================
Stream             Cycle of the element          Fields
=================  ============================  ========================================
Lane word          R + 2 (lane output register)  word, control flag
Entry              R + 3 (context manager)       carrier, kind (new sample or second
                                                 half), I, Q, ratio, coef block, context,
                                                 prime, new-profile, symbol-start,
                                                 restart, gain, ramp mode
Gain               R + 7 (gain stage)            the entry with the scaled I and Q, less
                                                 gain and ramp mode
Channel filter     R + 40 and R + 41 (engine)    carrier, I, Q, new-profile,
                                                 symbol-start, restart
Halfband 1         fixed frame schedule          carrier, I, Q, new-profile,
                                                 symbol-start, restart
Halfband 2         fixed latency                 antenna, I and Q of both carriers,
                                                 new-profile and restart of each,
                                                 symbol-start
NCO                17 cycles                     antenna, x16 and y16 (20 bits) of
                                                 both carriers, symbol-start,
                                                 restart
=================  ============================  ========================================

Each carrier has exactly one entry per basic frame while running, in cycle
R(c) + 3. The prime flag of an entry is set only on its first new-profile
sample, and the ramp mode is non-zero only there. The restart flag marks
each carrier's first entry after a release, and every later unit clears
that carrier's state when the restart element reaches it. So elements in
flight at a release never mix with the new run. A second-half entry carries
its carrier, its kind and its restart flag, and its other fields are zero.
The channel-filter element in cycle R + 40 carries the entry's tags. The
halfbands put an input's tags on its y0 output. From halfband 2 on, an
element carries the two carriers of one antenna at the same output index,
because 64 outputs per 36 cycles cannot pass one sample per cycle. Halfband
1 sends four 9-cycle windows per basic frame, carriers 0 to 7 in slots 0 to 7
and slot 8 idle, timed from carrier 0's element, and the later units rely on
that order.

18.4 Output timing
------------------

The mark of frame 0's first carrier-0 sample leaves in cycle 97 of the
readers' count, where cycle 0 is the read of lane 0's marker, and that read is
in cycle S + D + 3. So ``FIXED_DELAY`` is 100 cycles. ``ant_valid`` is high
on two adjacent cycles in every 9.

18.2 Memory requests
--------------------

The register bridge reaches the profile banks, the coefficient macros and
the ramp table by requests on ``core_clk``. A request is a one-cycle pulse,
with its address and write data held until its acknowledge. The target
returns a one-cycle acknowledge, with read data valid in that cycle, after
serving its own reads first.

18.3 Profile application
------------------------

Lane n's control word is at the lane output register in cycle 3n + 2 of a
basic frame. The context manager reads the profiles of carriers 2n and 2n+1
from the active bank in cycles 3n + 3 and 3n + 4 and applies them by cycle
3n + 6. With each application it sends the carrier's new NCO frequency to
the NCO mixer, which keeps it pending until the carrier's new-profile
element arrives.

19 Release 1.2
==============

Release 1.2 adds a sticky saturation flag for each antenna (interface
document, section 4) to release 1.1, whose layout is frozen. The change is
made as an engineering change order on release 1.1's routed database, so
every cell of release 1.1 keeps its place and every clock sink its leaf.

19.1 Function
-------------

The combiner marks each element whose I or Q part sat16 clips (section 8.2):
a value fits in 16 bits exactly when its bits 18 to 15 all copy the sign.
The mark travels with the element through the six-element history, and the
output register takes antenna n's mark with its sample, so the flag of
antenna n is high in the cycle in which its clipped sample is on
``ant_data`` with ``ant_valid`` high. One register stage carries the four
flags from the east band to the register file, where they set ``ERROR``
bits 26 to 23. ``IRQ_ENABLE`` bits 29 to 26 enable them into ``irq``. The
output flags, the stage, the bits and their enables have the core reset.
The marks in the history have none, like the samples beside them, and reach
the output register only with an output sample. Outputs, latency and
re-prime time are those of release 1.1.

19.2 Patched cone
-----------------

The patched RTL is synthesized as release 1.1's was. Its netlist has 22
registers that release 1.1 lacks, and 8 registers of release 1.1 whose
inputs now reach them. The ECO takes the fan-in gates of these 30 register
inputs, back to registers, macros and ports, from the new netlist.

==================================================  =====
Part of the cone (synthesis of the patched RTL)     Count
==================================================  =====
New registers: ``recent_clipped`` (6),              22
``ant_saturated`` (4), ``saturation_events`` (4),
``saturation_bits`` (4), ``saturation_enable`` (4)
Changed registers: ``irq_level``, bridge read       8
data bits 29 to 23
Gates of the 30 register inputs                     229
Cells of the cone                                   251
==================================================  =====

The bridge's read data bits take the whole read multiplexer of their bit
with them, which is most of the 229 gates. The gates that fed the changed
registers before, and drive nothing else, are removed.

19.3 Targets
------------

The ECO is held to these bounds besides every limit and goal of release
1.1, its own checks on the new layout and the latency sweep on the patched
RTL and its final netlist.

==========================  ==========  ==============================================
Figure                      Bound       Derivation
==========================  ==========  ==============================================
Cells added                 800         the cone's 251 cells, with room for slew and
                                        hold buffers on the 190 um path from the east
                                        band and on the scan detours, about three
                                        times the cone
Cells of release 1.1 moved  0           a frozen layout
Nets rerouted               4,444       5% of release 1.1's 88,895 nets
Longest scan chain          1,011       release 1.1's longest chain
==========================  ==========  ==============================================

19.4 Layout
-----------

The removed cells leave their sites empty, and fill is taken out and put
back around the new cells. Each new register is placed at the mean of its
own unit's registers, so the combiner's new registers stay in the east band
and the register file's in the west. Each new gate goes to the mean of the
cells that drive and take its signals. Legalization then places the new
cells with every cell of release 1.1 held where it stands. Each new flop is
clocked from the nearest leaf net of its own clock's tree, and takes
``scan_en`` from the nearest net of its buffer tree.

The 16 core chains of release 1.1 hold 1,008 to 1,011 flops, which leaves
room for exactly 22 flops below 1,011. Each new flop goes into the chain
where it adds the least wire, the flop with the most to lose first, so every
core chain holds 1,011 flops in release 1.2. A new flop takes the signal
that reached the next scan input, after the chain's hold cells. Where that
is the functional output of a flop, a buffer beside that flop carries the
chain, so that no functional path gets a longer wire.

Only the touched nets are routed again. Slew, load, setup and hold are then
repaired with every cell and net of release 1.1 held, and the repaired nets
routed again.

20 Release 1.3 and spare cells
==============================

Release 1.3 is a full-layer revision of the block. Its RTL is release 1.2's,
with the saturation flags in the sources (section 19.1), and its layout is
built again from synthesis on the same floorplan and outline (section 13).
It adds spare cells, so that the changes that follow can be made in the
metal layers alone.

20.1 Expected changes
---------------------

A metal-only change can only rewire cells that are already placed. The
changes that this block can expect after tape-out are of release 1.2's kind:
a status or control bit added to the register file, a flag or qualifier
added in the context manager, the deframer or the combiner, or a hold or
setup repair on one path. Release 1.2's cone (section 19.2) shows what a
register or status change takes.

The table splits release 1.2's cone by the register inputs that each gate
feeds, from the ECO's patch of run 29.

=============================================  =====  =====  ===============
Part of release 1.2's cone                     Flops  Gates  Unit
=============================================  =====  =====  ===============
Flags and history marks (``ant_saturated``,    10     23     combiner
``recent_clipped``)
Status, enable and event bits                  12     23     register file
(``saturation_*``)
Bridge read data bits 29 to 23 and             0      132    register file
``irq_level``
Shared by the bits and the read data           0      51     register file
Whole cone                                     22     229
=============================================  =====  =====  ===============

A placement from synthesis puts a register where its loads are, so the
four ``ant_saturated`` flags, which feed the register file, stand beside it
in run 31 and not in the east band.

Most of the gates are the register read multiplexer, whose bits a new
register takes with it. A metal-only change that adds a read-back bit
instead ORs it into the multiplexer's output with a gate or two, so the
plan sizes the spares for a change of one to four register bits with their
enables, or a flag in a datapath unit: about 6 flops and 30 gates in one
unit.

20.2 Cluster
------------

Spares come in clusters, each abutted in one row. Every cell is LVT, the
flavor of the design's flops and of most cells off the critical paths, and
a metal change cannot alter a cell's threshold. The kit has no multiplexer
cell: a 2:1 multiplexer is the cluster's AO22 with one of its inverters on
the select. The scan flops give only QN, and most small cones need an
inversion or two, so a cluster holds three inverters. The table gives one
cluster.

==============  =======================  =====  ==========  ==============================
Kind            Cell                     Count  Area (um2)  Use
==============  =======================  =====  ==========  ==============================
``flop``        SDFHx1 (scan flop)       2      0.729       a new register bit
``nand2``       NAND2x1                  2      0.175       logic
``nor2``        NOR2x1                   2      0.175       logic
``aoi22``       AOI22x1                  1      0.146       logic, read multiplexer bit
``oai22``       OAI22x1                  1      0.146       logic
``ao22``        AO22x1                   1      0.131       2:1 multiplexer with an inverter
``xor2``        XOR2x1                   1      0.175       compare, parity
``inv``         INVx2                    3      0.175       polarity, multiplexer select
``buf``         BUFx4                    1      0.102       a long or loaded net
``delay``       HB2xp67                  1      0.073       hold repair
``tiehi``       TIEHIx1                  1      0.044       a constant 1
``tielo``       TIELOx1                  1      0.044       a constant 0
Tie             TIELOx1                  1      0.044       ties the cluster's spare inputs
Cluster                                  18     2.158
==============  =======================  =====  ==========  ==============================

Every input of every spare, the flops' clock, data, scan input and scan
enable included, is tied low by the cluster's tie cell, and every output is
left open. A spare flop is not a clock sink, so the tree builder leaves it
alone, and it holds no state that any other cell sees. The tie net and the
spare gates are marked so that no layout step sizes, buffers, moves or
removes them. The spare flops are held in place the same way, without the
marking that would stop the tree builder.

20.3 Count and placement
------------------------

Clusters stand at the centres of a grid of 9 columns by 6 rows over the
core, 23.9 um apart across and 23.8 um apart upright. In open rows any cell
then lies within 24 um, in x plus y, of a cluster. A grid point inside a
macro or its halo moves to the nearest free row that takes the whole
cluster, so cells beside the macros lie further away. The register file,
the context manager (which holds the deframers) and the combiner get three
more clusters each, spread over their registers, because changes come there
first. That makes 63 clusters: 1,071 spares and 63 tie cells.

The spares are placed after global placement and scan stitching, before
repair and the clock tree, by a script that finds each place by query of
the rows, the macros and the cells already fixed. Legalization then moves
the other cells around them. Repair, the tree, buffer removal and fill
never use, move or remove a spare, and the own spare check holds the final
layout to the plan: the count of every kind, no spare output connected, no
spare input floating, and the largest distance, in x plus y between cell
centres, from any standard cell to the nearest spare of each kind within
32 um. In run 35, whose layout release 1.3 keeps, 22 grid points moved off
macros, halos and taps by up to 11.5 um, and the largest distance was
28.7 um (the TIELO spares, from an input buffer at the north-west
corner).

The spare flops have no counterpart in the synthesized netlist. The
register-by-register equivalence proof of the placed netlist therefore
leaves them unpaired, and it fails unless the unpaired registers of the
placed side are exactly the plan's spare flops (2 in each of the 63
clusters, 126 in all) and none of the synthesized side is left unpaired.

Counting the clusters whose centres lie within 32 um, in x plus y, of the
mean of a unit's own three, nine serve the register file (its own three,
the context manager's three and three of the grid) and five the combiner,
in run 35's placement. The nine hold 18 flops and 117 gates, and the five
10 flops and 65 gates. A change of release 1.2's size would find all of
its 22 flops and the 46 gates outside its read multiplexer there, but only
117 of the 206 gates that it needs in the register file. Release 1.2's
cones map to the kit's whole cell range (AND5, OA332 and the like), so on
spares a cone takes more cells than it did there. The spares therefore
carry a change of section 20.1's size in full, and release 1.2's flags
without their read multiplexer, which needs a full-layer revision.

A spare is slower on a path than a cell placed for it, by its own delay
and by the detour to its cluster, up to twice the bound. The AO22 of a
spare multiplexer takes 27 to 44 ps at SS and 40 um of detour some 15 ps
more, so a spare can go on a setup path only with about 60 ps of slack.
The worst paths of the halfbands have about 20 ps, so a change there
needs a full-layer revision.

20.4 Metal-only changes
-----------------------

A metal-only change rewires spares on the signal layers M2 to M7 and the
vias V1 to V6. It keeps every base layer, each cell's own M1 and every
shape of the power grid: the rails on M1 and M2 and the straps on M5 to
M9. A spare is taken into use by cutting its inputs from the tie net and
connecting them and its output to the change's nets.

A spare flop takes its clock from the nearest leaf net of its own clock's
tree that no clock gate switches, or from a leaf behind the gate whose
enable the new register shares. That adds one sink to the leaf, so the
change must check the leaf's skew and slew again. It takes ``scan_en``
from the nearest net of that buffer tree, and goes into the scan chain that
passes nearest: the chain's link between two neighbouring flops is cut and
the spare put between them, with a buffer of the cluster where the link
also carries a functional load. That chain grows by one flop and by one
inversion (the SDFH cell gives QN), so the longest chain can exceed
release 1.3's, and the tester's patterns are generated again for the whole
block. A used spare gate is tested by those patterns where its cone ends at
a scanned flop. A gate in front of an SRAM input is not, because no scan
path bypasses the macros. Unused spares have no observable output, so
their faults count as untestable, and scan coverage is given over the
functional cells.

The procedure has been carried out once, for the commit answer of section
11.2 on release 1.3's layout, with 15 spares of two clusters and no cell
moved (run 38). A spare that has no connection at all, such as an unused
TIEHI, is best left unused, because a check that compares netlists can
take it for a cell that the change adds.

20.5 Cost
---------

The spares' cost is small against the block, as the table shows. Leakage
is the sum over a cluster's cells in the kit's LVT views, with every input
low, summed over both supply pins.

===============================  ======================================
Figure                           Spares of release 1.3
===============================  ======================================
Cells                            1,071 spares and 63 tie cells
Area                             135.9 um2, 0.44% of the core
Utilization after placement      56.38% with them, 55.93% without (run
                                 35)
Leakage, TT                      1.3 uW
Leakage, SS                      12.7 uW
Switching                        none while unused (inputs tied)
===============================  ======================================

21 Release 1.4
==============

Release 1.4 adds the commit answer of the register bridge (section 11.2)
to release 1.3's function and changes nothing else. Its layout is built
again from synthesis, on release 1.3's floorplan, outline and spare plan,
so its spares stand where the plan puts them and none is used.

22 Release 1.5
==============

Release 1.5 adds the engine's cancel at a release (section 6.2) to release
1.4's function and changes nothing else. A release while running drops no
channel-filter job of the new run at any ``MAC_COUNT`` from 10 to 16. Its
layout is built again from synthesis, on release 1.4's floorplan, outline
and spare plan, so its spares stand where the plan puts them and none is
used.
