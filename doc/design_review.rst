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
