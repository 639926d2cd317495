.. ----------------------------------------------------------------------------
.. table.rst  -  run table of the Delavan-DUC
.. ----------------------------------------------------------------------------

=========
Run table
=========

Each row is one run of the flow that decided something. Timing is at SS with
5% OCV, from the flow's own report at the stage reached, except the sign-off
runs 04, 07, 09, 10, 11, 13, 16, 23, 25, 26, 28, 29, 33, 35, 36, 37, 38, 39, 40 and 41, whose figures are
the sign-off command's (run 04's hold figure is the shift mode's worst, those of
the later runs the worst of both modes at FF, and their DRC counts the
deck's markers beyond a stock block's). Run 13 made release 1.0, run 26
release 1.1, run 29 release 1.2, run 36 release 1.3, run 39 release 1.4 and run 41 release 1.5. From run 31 on, the
cells include the spare cells and their ties.

===  ==========  =========  =========  =======  =======  ==========  ===  ==========  ============================
Run  MAC_COUNT   Stage      WNS (ps)   TNS      Hold     Overflow    DRC  Cells       Note
===  ==========  =========  =========  =======  =======  ==========  ===  ==========  ============================
01   12          placement  +15.3      0        n/a      n/a         n/a  80,796 syn  first synthesis, 47.8% util.
02   10          placement  +18.0      0        n/a      n/a         n/a  82,323      56.00% util., 22 chains
03   10          final      +9.5       0        +7.3     0           12   90,576      GDS, hold at FF, 2 corners
04   10          sign-off   met        0        -312     n/a         954  90,576      run 03's layout, SIGNOFF FAIL
05   10          final      -18.0      -3,153   +4.2     0           0    see r05     history pairs one site apart
06   10          final      +14.6      0        +8.1     0           0    89,809      halfband pipeline, grid vias, hold
07   10          sign-off   +19.6      0        +7.4     n/a         0    89,809      run 06's layout, IR drop 3.68%
08   10          final      +8.0       0        +7.9     0           0    89,474      SRAM grids, M8 every 5.4 um, hold ECO
09   10          sign-off   +12.4      0        +5.7     n/a         0    89,474      run 08's layout, SIGNOFF PASS
10   10          sign-off   +12.4      0        +5.7     n/a         0    89,474      clean checkout, own check miss
11   10          sign-off   +12.4      0        +5.7     n/a         0    89,474      clean checkout, make signoff passes
12   10          sweep      n/a        n/a      n/a      n/a         n/a  89,474      latency sweep, 0 cycles, 416 runs
13   10          sign-off   +12.4      0        +5.7     n/a         0    89,474      make release passes: release 1.0
14   10          hand-off   n/a        n/a      n/a      n/a         n/a  89,474      TT and scan-port model check, 0.8 ps
15   10          hand-off   n/a        n/a      n/a      n/a         n/a  89,474      constraints at each corner, 0 ps
16   10          sign-off   +12.4      0        +5.7     n/a         0    89,474      make signoff passes again, 5,221 s
17   10          final      +15.2      0        +8.1     0           0    90,081      SRAM gates: ICGx1 late, skew 162 ps
18   10          final      +16.3      0        +6.9     0           0    83,719      every gate, release 1.0 outline
19   10          route      n/a        n/a      n/a      0           n/a  see r19     new outline, 1,476 router faults
20   10          final      +15.7      0        +6.8     0           0    82,551      macros on track phase, skew 94 ps
21   10          final      +18.9      0        +3.7     0           0    82,477      early SRAM taps delayed, skew 64 ps
22   10          final      +13.0      0        +8.1     0           0    82,610      input hold margin, hand-off passes
23   10          sign-off   +19.3      0        +6.9     n/a         0    82,610      make release fails: rtl, slew, record, X
24   10          final      n/a        n/a      n/a      0           0    see r25     slew ECO; stopped in sign-off
25   10          sign-off   +21.8      0        +6.0     n/a         0    82,159      gated design: make signoff passes
26   10          sign-off   +21.8      0        +6.0     n/a         0    82,159      make release passes: release 1.1
27   10          ECO        +13.1      0        +7.9     0           0    82,321      release 1.2 ECO, five tries
28   10          sign-off   +21.8      0        +5.6     n/a         0    82,321      ECO's configuration: SIGNOFF PASS
29   10          sign-off   +21.8      0        +5.6     n/a         0    82,321      make release passes: release 1.2
30   10          final      +20.4      0        +5.9     1           0    82,718      folded RTL, no spares
31   10          final      +11.8      0        +6.8     0           0    84,043      63 spare clusters; lane hold miss
32   10          final      +11.7      0        +2.5     2           0    84,097      lane margin; sign-off: port buffer, hold
33   10          sign-off   +19.3      0        +9.1     n/a         0    84,143      port buffers, hold margin; slew miss
34   10          final      +14.8      0        +9.1     1           0    84,143      slew margin alone: no change; stopped
35   10          sign-off   +19.3      0        +9.1     n/a         0    84,145      scan_en slew repaired; partial sign-off
36   10          sign-off   +19.3      0        +9.1     n/a         0    84,145      make release passes: release 1.3
37   10          sign-off   +19.1      0        +7.4     n/a         0    84,131      commit answer, new layout: PASS
38   10          sign-off   +19.3      0        +9.1     n/a         0    84,145      metal-only change of 1.3: PASS
39   10          sign-off   +19.1      0        +7.4     n/a         0    84,131      make release passes: release 1.4
40   10          sign-off   +17.8      0        +8.0     n/a         0    82,875      release cancel, new layout: PASS
41   10          sign-off   +17.8      0        +8.0     n/a         0    82,875      make release passes: release 1.5
===  ==========  =========  =========  =======  =======  ==========  ===  ==========  ============================
