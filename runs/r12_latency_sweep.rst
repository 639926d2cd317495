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

1 What the run left unchecked
=============================

- The netlist runs at zero delay with models of the slow corner's cells, so
  the sweep shows the logic's fixed latency, not the timing of the real
  synchronizers, which the synchronizer model stands in for.
- The model makes a change one cycle late at random, per bit. It does not
  model a metastable value that resolves to the old level and then to the
  new one within a cycle, which the two-stage synchronizers are there for.
- The skew column gives the skew that the bench achieved in each case,
  which is not exactly the nominal step.
