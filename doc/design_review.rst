.. ----------------------------------------------------------------------------
.. design_review.rst  -  findings of the plan's reviews and their tests
.. ----------------------------------------------------------------------------

=======================
Delavan-DUC plan review
=======================

1 Method
========

The plan was reviewed before any design work, against the requirements
alone. The reviewers worked concrete cases through it in ordinary operation,
at limits, errors and mode changes, and against the budgets, and reported
only faults that they could show with a failing case. A second round of cases
was taken from a later reading of the plan and the requirements. Every
finding below was either fixed in the specification or declined with a
reason, and each has the test or run that covers it.

Severity is high where the block would miss a stated target or lose data,
medium where a case gives a wrong result that software or a test could miss,
and low where the outcome is only surprising.

2 First review
==============

The table gives each finding of the first round.

======  ========  ==============================================  ===============================================  ==============================================
Case    Severity  Failing case                                    Fix, or reason for none                          Covered by
======  ========  ==============================================  ===============================================  ==============================================
O1      high      A slot boundary could not fall on basic frame   The alignment marker carries the boundary bit    top bench ``test=reprime`` (boundary on a
                  0, because the marker holds that position.      and the profile numbers (specification 3.2).     marker), reference model case ``reprime``
O2      medium    Old-profile jobs in flight at a boundary read   Each job takes context, fill count and           engine unit bench assertion, top bench
                  the new context and coefficients.               coefficient block from its entry's tag at        ``test=reprime`` against the model
                                                                  issue (specification 6.2).
O3      medium    ``ant_mark`` marked multiframes, which never    A symbol-start bit in every control word;        top bench ``test=symbols`` over symbols of
                  line up with NR symbols.                        the mark follows carrier 0 (specification 8.2).  1,112 and 1,096 samples
O4      low       A swap without a copy brings back old entries.  Swap status bit, ERROR on shadow writes while    top bench ``test=registers``, ``test=swap`` (two
                                                                  a commit is pending, and the rewrite rule        commits, a shadow write while pending)
                                                                  (specification 11).
L1      high      Re-prime exceeded 72 cycles at 9 MACs.          Oldest-first taps, one word of prefetch per      engine unit bench at every ``MAC_COUNT``,
                                                                  MAC, and a measured bound at every               ``FIGURE reprime_cycles`` in ``test=reprime``
                                                                  ``MAC_COUNT`` (specification 6.2, 6.4).
L2      high      A core reset stalls or replays bridged          The core's reset state crosses to hclk, both     top bench ``test=bridge``, reset test case 2
                  accesses.                                       halves restart together, ERROR during a reset
                                                                  and on timeout (specification 9).
L3      medium    A lane reset replays stale samples unseen.      Lane ready crosses to the core, zeros and idle   top bench ``test=resets``, input-path unit
                                                                  words while the lane is out, an error bit, and   bench
                                                                  rejoin at the next armed release (5.2).
L4      medium    The first AHB transfer after ``hresetn`` was    ``hresetn`` is a synchronous reset of the hclk   top bench ``test=resets``, control unit bench
                  dropped by a reset synchronizer.                domain, timed as an AHB input (2.2).
L5      medium    Hold padding was not budgeted.                  Joined with B2.                                  see B2
B1      high      Greedy issue with port rules drifted at 9       As L1: prefetch removes the port rules from      engine unit bench, long runs showing a
                  MACs and would lose samples.                    job start.                                       periodic schedule
B2      medium    Hold repair was missing from the size budget.   Lane words go straight into the buffer macro,    hold-cell count in runs 03, 06 and 08 (8,129,
                                                                  the small domains are minimal, and hold cells    6,296 and 5,991 cells); the own size check
                                                                  are budgeted (specification 17.1).               against the planned size
B3      medium    The ``cells`` limit of 100,000 accepts 150,000  Not adopted. The limit is a ceiling against      the placed cell count in the README's target
                  synthesized cells.                              gross error. The planned size of specification   table, the own size check against the planned
                                                                  17.1 is held by the own size check.              size
B4      medium    Clock skew and insertion are not in the         Not adopted. The command counts only registers   the project's clock skew and insertion
                  limits.                                         of the level, so the project measures every      script in ``make signoff``
                                                                  clock with its macro pins itself.
======  ========  ==============================================  ===============================================  ==============================================

3 Second review
===============

The table gives each case of the second round, with its outcome in the
design as built.

======  ========  ==============================================  ===============================================  ==============================================
Case    Severity  Failing case                                    Fix, or reason for none                          Covered by
======  ========  ==============================================  ===============================================  ==============================================
R1      high      A boundary in an odd basic frame breaks a       Boundary and symbol-start bits are accepted      model case ``errors``, top bench
                  ratio-16 carrier: its first new sample comes a  only in even frames, and flagged and ignored     ``test=errors`` and ``test=markers``
                  frame late, or four outputs meet a cadence of   elsewhere (specification 3.2).
                  two.
R2      high      A bank swap at the strobe can split one         The strobe only makes the swap due. The bank     top bench ``test=swap``, input-path unit
                  frame's boundaries between two profile sets.    select changes at lane 0's next control-word     bench
                                                                  read (specification 11.2).
R3      high      After a timeout without a reset, the toggle     A four-phase level handshake, ERROR until both   control unit bench (stopped core clock), top
                  bridge acknowledges an access that never        halves are idle, and late acknowledges           bench ``test=bridge``
                  happened.                                       discarded (specification 9).
R4      medium    A reset asserted near an edge writes a wrong    Only SRAM write enables are reset, so an         reasoning on the register structure; the
                  SRAM word.                                      interrupted write reaches its own word or none   reset runs of the top bench cannot show a
                                                                  (specification 2.2).                             metastable capture
R5      medium    With 192-word multiframes the fill level can    At the release the reader takes the wrap bit     input-path unit bench, top bench
                  read 64 too high.                               of the synchronized write pointer, so the fill   ``test=workload`` (release in the second
                                                                  counts from the marker's pointer (5.2).          multiframe)
R6      medium    Halfband history at a context change was        Only the channel filter has contexts. The        reference model, top bench ``test=reprime``
                  undefined.                                      halfband lines run on unchanged (section 7).
======  ========  ==============================================  ===============================================  ==============================================

4 Clock-gating review
=====================

The clock-gating plan of release 1.1 (specification, sections 14.1 to
14.3) was reviewed against the requirements and the specification alone,
by a reviewer who had not written it, working these cases: a macro access
in the first cycle after its gate opens, a slot boundary with a commit, a
lane rejoin, a reset of each domain alone and of all together, scan shift
through gated registers and macros, the gates in the tree, and the power
figures. The access in the first cycle, the commit, the lane rejoin, the
resets and scan shift showed no fault: each gate latches its enable while
the clock is low, a group with a synchronous reset is clocked while in
reset, and every gate is open in shift. The table gives each finding.

======  ========  ==============================================  ===============================================  ==============================================
Case    Severity  Failing case                                    Fix, or reason for none                          Covered by
======  ========  ==============================================  ===============================================  ==============================================
G1      high      Registers behind a gate arrive a gate and a     The tree builder balances the registers behind   the project's clock check over every sink at
                  branch after the ungated ones, and the SRAM     each gate with the ungated ones, the gate's      each mode and corner (runs 18, 20, 21 and 25)
                  pins lead them, so skew exceeds 80 ps.          clock input arriving earlier (section 14.3).
G2      medium    The duties of the savings table are averages    The table states that its duties are those of    the power check of runs 23 and 25
                  over a run that is idle much of the time, so    the power check's workload, and gives the        on the same workload
                  sustained operation saves less.                 sustained estimate of about 61 mW.
G3      medium    An analysis that reused release 1.0's           Not a change: the power check runs the           the power check of runs 23 and 25
                  activity would show no saving.                  workload on the final netlist, gates and macro   (macro power 16.7 mW against 87.9)
                                                                  clock pins included.
G4      medium    A group gated by its load condition alone       A gate's enable is the OR of every condition     co-simulations of each gated unit against
                  misses a clear, and bits without reset would    under which any bit of its group changes, and    release 1.0 (``make gating-test``), top bench
                  load during reset.                              groups are split where the conditions differ.
G5      medium    Removing some 4,700 multiplexers takes the      The planned size and the outline follow the      the own size and floorplan checks of runs 23
                  size below the planned range and the            gated design's measurement (sections 13 and      and 25
                  utilization below 56%.                          17.1).
G6      low       The gated groups were not listed.               Section 14.2 lists them.                         167 ICG cells in the layouts of runs 23 and 25
G7      low       A lane buffer's write port is written in every  Those ports and the ``hclk`` write ports stay    run 18 (gated) against runs 21, 22
                  lane cycle, so its gate saves nothing in        ungated, since run 18 showed their gates         and 25, clock check
                  sustained operation.                            skewing the small trees (section 14.1).
G8      low       A macro gate's enable is due a gate's delay     Not a change of the design: the gates' enable    sign-off timing of both modes at SS and FF,
                  earlier than the macro's enable pin was.        paths are timed as clock-gating checks at        worst paths in the run records
                                                                  every corner.
G9      low       Nothing times ``scan_en`` to the gates' test    Each mode holds ``scan_en`` constant. The        integration notes, section 7; the check
                  enables, and a late change can cut a pulse.     tester changes it a shift period before and      ``make scan-enable-timing`` in
                                                                  after capture (section 14.1).                    ``make signoff``: arrival plus setup
                                                                                                                   requirement at most 5,452 ps (one 10 ns shift
                                                                                                                   period less 4,548 ps) and hold not negative,
                                                                                                                   at SS and FF (release 1.1: +3,757.9 ps at SS,
                                                                                                                   hold +117.6 ps at FF); not simulated
======  ========  ==============================================  ===============================================  ==============================================

5 Release 1.2 review
====================

The plan of release 1.2 (specification, section 19, and the interface
document, section 4) was reviewed against the requirements, the
specification and the plan, with the RTL patch, the ECO scripts and the
results of run 27's try c, by a reviewer who had not written it. These
cases were worked: a saturation in the cycle of a write of 1 to its bit and
one cycle either side, in the first valid sample after a release, during
``STOP`` and in a pair cut by it, during a core reset and around its end,
the enable set after the bit and cleared while it is set, a read of
``ERROR`` in the cycle the bit sets, scan shift through the new flops, room
for the new cells at 56% utilization, hold of the new paths at FF, and the
targets of section 19.3. The first six cases hold in the RTL: the flags
travel with their samples, ``fire`` masks the unreset history marks, a
write of 1 in cycle C + 1 leaves the bit set, and a read sees it from
C + 2. The table gives each finding, including the cases that hold.

======  ========  ==============================================  ===============================================  ==============================================
Case    Severity  Failing case                                    Fix, or reason for none                          Covered by
======  ========  ==============================================  ===============================================  ==============================================
R12-1   none      A write of 1 in C - 1 to C + 2 around a         Holds. A write in C + 1 keeps the bit, in C + 2  bench ``test=registers`` (extended run):
                  saturation.                                     it clears it, which a read in C + 2 already      writes swept across the cycle of a new
                                                                  saw set.                                         saturation; a fault that lets the write win
                                                                                                                   is caught (``tests/saturation/fault.sh``);
                                                                                                                   ``make saturation-timing`` checks each
                                                                                                                   clear against the flags' core cycles
R12-2   none      A saturation in the first sample after a        Holds. The history marks of the first output     bench ``test=registers``: each antenna alone
                  release.                                        pair come from the restart window.               clipped, exactly its bit set
R12-3   none      Saturation during ``STOP``, and ``STOP``        Holds. ``fire`` includes ``running``, so a cut   ``make saturation-stop-proof``: k-induction
                  within an output pair.                          pair sends one sample and its flag alone.        over free inputs: no output or flag after a
                                                                                                                   cycle with ``running`` low, a cut pair's
                                                                                                                   first sample alone; flags only on clipped
                                                                                                                   samples; four faults fail it. No bench run
                                                                                                                   stops the block with clipping input
R12-4   none      A saturation during and around a core reset.    Holds. The output flags, the stage and the       bench ``test=registers``: a core reset with
                                                                  bits share the core reset; ``fire`` stays low    every bit set clears ``ERROR`` and
                                                                  until the next release.                          ``IRQ_ENABLE``; the reset test
R12-5   low       The enable set after the bit, and cleared       Holds. ``IRQ_ENABLE`` bit 26 + n serves          bench ``test=registers``: ``irq`` rises with
                  while it is set.                                ``ERROR`` bit 23 + n, an offset that the         bit 26 + n alone and falls on its clear
                                                                  interface document states.
R12-6   low       The interface document did not say which        The access cycle is defined as the cycle in      bench ``test=registers``: reads bisected
                  cycle of a bridged access reads the bit set     which the core half samples the register,        against the first clipped output, writes
                  from C + 2.                                     in which a write also acts.                      against the last; ``make saturation-timing``
                                                                                                                   checks every read in its access cycle
R12-7   medium    Ten core chains gained an odd number of flops   The integration notes give release 1.2's chain   own scan-shift flush on the ECO's netlist
                  and changed their end-to-end polarity, and the  lengths and polarity (section 7).                (16 core chains of 1,011 flops)
                  integration notes gave release 1.1's lengths.
R12-8   none      Room for the new cells at 56% utilization.      Holds. Local utilization rose from 63% to 74%    frozen and placement checks of the ECO
                                                                  at the register file and from 28% to 39% at      configuration (run 28); no release 1.1 cell
                                                                  the combiner; the largest move was 7.9 um        moved
                                                                  (run 27, try c).
R12-9   none      Hold of the new paths at FF.                    Holds. Every endpoint at a new flop meets by     sign-off hold at FF in both modes (run 28);
                                                                  24.7 ps or more; the worst, +5.6 ps, is a        the design's worst is release 1.1's
                                                                  release 1.1 path.                                ``staging_data`` path
R12-10  high      The bench and the model were not patched, and   Model and bench patches in ``eco/``: every       sign-off bench of the ECO configuration, 12
                  three runs failed on the patched RTL.           case run checks the bits against the model's     runs, and the gate-level runs (run 28)
                                                                  flags, and the registers run is extended.
R12-11  high      New flops were named unlike the layout's        The stage names new cells as the layout does     sign-off parasitics check of the ECO
                  registers, so sign-off found no parasitics      (run 27, try d).                                 configuration (run 28)
                  at their pins.
R12-12  medium    The new cone read the core reset at the         Each read of a release 1.1 signal comes from     run 27 try d: ``reset_stage2`` drives
                  synchronizer's output, slowing every reset      the nearest net of its buffer tree (run 27,      ``rebuffer5202`` alone, as in release 1.1;
                  path by 129 ps.                                 try d).                                          sign-off timing (run 28)
R12-13  low       Two inverters of release 1.1 and a new hold     The stage removes cells without loads again      run 27 try e: no cell output without a load,
                  buffer were left without loads.                 after each repair round.                         as in release 1.1
R12-14  low       The history marks have no reset, against the    Section 19.1 corrected: the marks, like the      four-state check on the patched RTL; the
                  specification's text. After a reset of fewer    samples beside them, have none. The core         proof's task ``power_up`` (4-cycle reset)
                  than four cycles, an input out of the mixer's   reset's minimum of 23 cycles (section 2.2)       proves every flag property, and its
                  window order could send a power-up entry with   covers the short case, which only an input       one-cycle case without the guard fails
                  its flag in cycles 4 to 6 (found by the         order that the mixer never sends reaches.        (``tests/saturation/stop_proof_fault.sh``)
                  flag proof).
R12-15  none      The targets of section 19.3.                    Holds: 278 cells added, none moved, 843 nets     goals of the ECO configuration (run 28)
                                                                  rerouted, longest chain 1,011 (run 28).
======  ========  ==============================================  ===============================================  ==============================================

6 Spare-cell review
===================

The spare-cell plan of release 1.3 (specification, section 20) was
reviewed against the requirements, the specification and the plan, by a
reviewer who had not written it, on run 31's layout and the first sign-off
reports of run 32. These cases were worked: a metal-only fix of a flop and
three gates in the combiner's east band and another in the register file,
a hold buffer on an FF-critical path into a coefficient macro, a
multiplexer on the worst setup path of the second halfband at SS, the
spares' ties under LVS and equivalence, spares beside macro halos and in
the pin channels, spare flops and scan coverage, the spares' leakage in the
power figure, and the tree builder and repair with the spares present. The
table gives each finding, including the cases that hold.

======  ========  ==============================================  ===============================================  ==============================================
Case    Severity  Failing case                                    Fix, or reason for none                          Covered by
======  ========  ==============================================  ===============================================  ==============================================
R13-1   low       A flop and three gates at the combiner's        Holds for reach: every output register has a     own spare check's reach bound on the placed
                  output registers. Section 20.4 let a spare      spare flop within 23.1 um and gates within       (CI) and final (``make signoff``) layouts; the
                  flop take any nearest leaf, also one behind a   21.9 um. Section 20.4 now names an ungated leaf  review's distances on run 31
                  halfband's clock gate, and a scan link that     or one behind the matching gate, and a buffer
                  also carries a functional load.                 where the link has a functional load. The
                                                                  combiner's clusters stay at its registers'
                                                                  medians, inside the bound.
R13-2   none      A status bit with its enable in the register    Holds: a spare flop within 9.3 um of every       own spare check's reach bound
                  file.                                           register of the file, gates within 14.6 um.
R13-3   none      A hold buffer into a coefficient macro at FF.   Holds: the nearest spare delay cell is 10.4 um   sign-off hold at FF in both modes; own spare
                                                                  from the worst pin, and its 22 to 36 ps at FF    check's reach bound
                                                                  leave the path's 3,291 ps of setup at SS.
R13-4   medium    A multiplexer on the worst setup path of the    Not carried. The path has 20 ps at SS, less      the review's timing of run 31's path against
                  second halfband at SS: the spare AO22 alone     than the spare's own delay. Section 20.3 now     the AO22's Liberty delays; listed as a limit
                  takes 27 to 44 ps. Section 20.2 said a spare    gives the 60 ps that a spare on a setup path     of the plan, no test
                  is no slower than the cell it replaces.         needs, and the claim is gone. SLVT spares were
                                                                  not added: the detour alone takes some 15 ps,
                                                                  so no spare fits a path that tight.
R13-5   low       The layout's equivalence proof left the 126     ``make ci-equiv`` now fails unless the           ``make ci-equiv`` in CI, and its unit test on
                  spare flops unpaired and still passed, so any   unpaired registers are exactly the placed        reports with one register too many, a spare
                  other unpaired register would pass too.         netlist's spare flops.                           missing and one unpaired on the golden side
R13-6   low       29 of the 54 grid clusters abut a macro halo,   Kept: the pin channels are where hold repairs    hand-off constraint check in scan shift at
                  many in the SRAM pin channels, four in the      need the spare delay cells (R13-3), and the      FF (``make handoff``), which run 31 failed by
                  lane buffers' channels.                         lane input's hold chain lies 7 um from the       1.1 ps before the lanes took the flow's 10 ps
                                                                  nearest cluster, with local density 10.8% to     input hold margin
                                                                  11.0%.
R13-7   low       Section 20.4 said every used spare gate feeds   Reworded: gates in front of an SRAM input stay   own scan-shift check, which leaves the tied
                  a scanned flop, that only one chain's patterns  untested, patterns are generated again for the   spare flops out, counts them, and fails if one
                  change, and not that a chain can grow past      whole block, and the longest chain can grow.     sits on a chain
                  the longest.
R13-8   low       The leakage of section 20.5 counted each        Section 20.5 now gives 1.3 uW at TT and 12.7 uW  sign-off power figure of the release run, which
                  state's supply pins half (0.63 uW at TT).       at SS for the tied state, with three inverters.  includes every spare
R13-9   none      Repair, the tree and fill with the spares       Holds: every spare keeps master and place from   own spare check on the final layout; clock
                  present.                                        global placement to the final layout, no tie     check (skew within 80 ps); the stage dump of
                                                                  net is buffered and no spare flop is a clock     run 31
                                                                  sink. core_clk skew rose from 62.6 to 71.5 ps
                                                                  at SS over run 30, in a full new placement.
R13-10  low       Section 20 put the power grid on M1, M6 and     Corrected: rails on M1 and M2, straps on M5 to   the specification; the per-kind count of the
                  above, counted clusters without a rule, put     M9, clusters counted within 32 um of the unit's  own spare check
                  the flags in the east band, and counted gates   own cluster mean, the flags placed beside the
                  without their kinds: two inverters a cluster    register file, and a third inverter in each
                  run out first, since the flops give only QN.    cluster.
======  ========  ==============================================  ===============================================  ==============================================
