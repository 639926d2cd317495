.. ----------------------------------------------------------------------------
.. r12_latency_sweep.rst  -  latency sweep on the RTL and the final netlist
.. ----------------------------------------------------------------------------

=================================
Run 12: latency sweep, no change
=================================

``make sweep`` ran the 104 cases of the latency sweep (Delavan-DUC top
testbench, section 6) on the RTL and on the final netlist of run 08's
layout, which runs 10 and 11 rebuilt byte for byte, each with the
synchronizer model off and on: 416 releases. Every measured latency equals
``LATENCY``, so the variation over resets, lane phases and 0 to 40 ns of
lane skew is zero cycles. The lines below are from
``runs/r12_sweep_excerpt.txt``::

    rtl: 104 of 104 cases with zero difference
    rtl_jitter: 104 of 104 cases with zero difference
    netlist: 104 of 104 cases with zero difference
    netlist_jitter: 104 of 104 cases with zero difference
    SWEEP PASS: 104 cases in 4 variants, largest difference 0 cycles

The run took 1,807 s on four cores, 99 s for the RTL and 1,707 s for the
netlist. The files were those of commit d7be1cb, run in the working copy
before it was committed. An earlier pass of the same cases, while the
report was written, gave the same verdicts.

Each case also measures a first release before its reset, so 416 more
latencies were checked, all exact. With the synchronizer model on, the
bench's first register read after power-up could end with ERROR for some
seeds, because the core's reset state reached hclk a cycle later. The
specification (section 9) gives ERROR for an access that starts while the
core is in reset, so the sweep mode reads ``ID`` until OKAY first, and the
other runs are unchanged: their logs equal those of the bench before the
sweep, line for line.

1 What the run left unchecked
=============================

- The netlist runs at zero delay with models of the slow corner's cells, so
  the sweep shows the logic's fixed latency, not the timing of the real
  synchronizers, which the synchronizer model stands in for.
- The model makes a change one cycle late at random, per bit. It does not
  model a metastable value that resolves to the old level and then to the
  new one within a cycle, which the two-stage synchronizers are there for.
- The skew column gives the skew that the bench achieved in each case.
  Each lane keeps its exact phase, so the achieved skew lands within half
  a core period of the nominal 4 ns step (0 to 39.889 ns in all).
- The netlist runs with the model held off use the same wrapped netlist
  with ``+sync_jitter=0``. An earlier pass on the unwrapped netlist in a
  build of its own also passed.
