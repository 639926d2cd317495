.. ----------------------------------------------------------------------------
.. r10_clean_checkout.rst  -  make and make signoff from a clean checkout
.. ----------------------------------------------------------------------------

===============================================
Run 10: make and make signoff, clean checkout
===============================================

Commit 30dc79e was cloned afresh, with ``build/`` a link to an empty folder,
and ``make`` and then ``make signoff`` ran as a user would, on four threads
for the layout and four jobs for the sign-off. ``make`` passed in 595 s. The
sign-off command passed whole (SIGNOFF PASS, 28 checks, goals 4 of 4) in 68
minutes, but ``make signoff`` failed, because the floorplan check of the own
checks found no placed DEF. Every other own check passed. The lines below
are from ``runs/r10_report_excerpt.txt``::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS delavan_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    floorplan: cannot check: [Errno 2] No such file or directory: 'build/flow/results/asap7/delavan_duc/base/3_place.def'
    own checks failed: floorplan-targets

The lock check is not applicable in a clone outside the project's home,
where the locked copy is not found, and the goal ``die_area_um2`` (32,361
um2) passed.

1 Cause and fix
===============

``make`` builds the placement database but writes its DEF only for
``make place``, and the floorplan check reads that DEF. Every earlier own
check ran in a working copy that had once run ``make place``, so the miss
did not show. The sign-off target now builds the DEF (two seconds), and the
floorplan check lists it as a prerequisite (commits 3336af3 and 79ca53b).
With the DEF written in the same clone, the check passed::

    utilization_pct: 56.22
    die_um: 220.320 x 146.880 (ratio 1.5000)
    scan_chains: 22 stitched, 16380 flops
    floorplan: every target met

The own checks now also run four jobs at a time. In the working copy that
took 11 minutes against 35, with the same verdicts.

2 Repeatability
===============

The layout repeats exactly. Every database and file of the flow, from the
synthesized netlist through 6_final.def, the routed netlist and the SPEF,
is byte-identical to run 08's. The GDS differs only in the creation dates of
its library and of its 347 structures. Of the 125 figures of the sign-off's
report, 124 equal run 09's, and the one that differs is the wall time of
the RTL simulation (8.3 s against 6.2 s, a busier machine).

The table gives the wall time of each stage, from the time stamps of the
``make`` log.

================================  ========
Stage                             Time (s)
================================  ========
Synthesis and RTL reference       30
Floorplan, macros, grid, scan     23
Global placement, stitching       36
Placement repair, detailed        47
Clock trees and repair            114
Global routing                    37
Detailed routing, hold ECO, fill  118
Final report and GDS              48
Layout picture                    16
Hand-off views                    126
make, total                       595
Sign-off command                  4,091
Own checks and reset test         1,859
make signoff, total               5,950
================================  ========

3 Worst paths
=============

The five worst setup paths of ``func`` at SS and the five worst hold paths
at FF, from the command's own timing reports (``scripts/worst_paths.py``)::

     slack ps  mode         corner  launch     capture    start -> end
         12.4  func         SS      core_clk   core_clk   u_engine.g_mac[9].u_mac.low_i[8]$_DFF_P_ -> u_engine.g_mac[9].u_mac.product_i[31]$_DFF_P_/D
         13.6  func         SS      core_clk   core_clk   u_halfband2.pre_q[2][4]$_DFF_P_ -> u_halfband2.y1_even[1]$_DFFE_PP_/D
         15.1  func         SS      core_clk   core_clk   u_halfband2.pre_q[2][4]$_DFF_P_ -> u_halfband2.out_q[17]$_DFF_P_/D
         15.7  func         SS      core_clk   core_clk   u_halfband2.pre_q[2][4]$_DFF_P_ -> u_halfband2.out_q[16]$_DFF_P_/D
         16.3  func         SS      core_clk   core_clk   u_halfband2.pre_q[2][4]$_DFF_P_ -> u_halfband2.out_q[29]$_DFF_P_/D

     slack ps  mode         corner  launch     capture    start -> end
          5.7  func,shift   FF      hclk       hclk       u_ahb.staging_data[24]$_DFF_P_ -> u_context.u_profile_bank1.u_macro/wdata_in[56]
          6.5  func,shift   FF      hclk       hclk       u_ahb.staging_data[24]$_DFF_P_ -> u_context.u_profile_bank1.u_macro/wdata_in[24]
          7.3  func,shift   FF      core_clk   core_clk   u_engine.g_mac[6].u_mac.low_q[0]$_DFF_P_ -> u_engine.g_mac[6].u_mac.low_q[4]$_DFF_P_/SI
          9.0  func,shift   FF      core_clk   core_clk   u_engine.g_mac[1].u_mac.sum_q[28]$_DFFE_PP_ -> u_engine.g_mac[1].u_mac.sum_q[30]$_DFFE_PP_/SI
          9.1  func,shift   FF      core_clk   core_clk   u_nco.g_rotator[1].u_cordic.y_q[14][15]$_DFF_P_ -> u_nco.g_rotator[1].u_cordic.y_q[14][16]$_DFF_P_/SI

Two structures limit the period. The worst path is the MAC's product
adder, which sums the registered low partial products into the product
register through 31 cells, most of them full-adder and majority cells of
one carry chain (813 ps of the 904 ps cycle from clock to data). The next
four are halfband 2's pre-added pair into its constant multiply and result
registers. Hold binds on the hclk writes into the profile macros, which the
macros' derated hold time of 55 ps sets, and on the short scan paths between
neighbouring flops of one register, in both modes.

4 What the run left unchecked
=============================

The run's sign-off carries the notes of run 09: the DRC sample of 69 of 345
windows, the SRAMs' typical-only views, and 1,076 compare points of the RTL
check that rest on random cycles. The mutant check drew the same 30 and 20
mutants as run 09, and control mutant 108 (bit 5 of the lane reader's
settle counter) survived again. Run 09's record argued that no stimulus
could show it, with wrong cycle counts: the stuck bit ends the count after
63 cycles, not 127, and so shortens the mask of writer errors after a core
reset from 128 cycles to 64. Commit d9f72d5 states that mask in the
specification (section 5.1) and adds the bench run ``settle``, which the
mutant fails, so the next whole sign-off judges it. The hand-off views of
this run were still written from constraints with the input driver, which
a later change removes (commit 412fc69). That change alters no model: the
models written with and without the driver are byte-identical.
