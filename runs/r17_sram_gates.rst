.. ----------------------------------------------------------------------------
.. r17_sram_gates.rst  -  first layout with gated SRAM clocks
.. ----------------------------------------------------------------------------

=====================================
Run 17: first layout with SRAM gates
=====================================

Commit a42d0e1 puts a clock gate in front of each of the 37 SRAM clock
pins, inside the wrappers, and taps each gate's clock input from the
register tree in place of the macro pin. The register groups were not yet
gated. A fresh clone ran ``make gds`` on four threads in 9 min 38 s, and
the project's clock check then read the final layout at SS in ``func``.

The layout met timing in the flow's own report (setup +15.2 ps at SS, hold
+8.1 ps at FF, 90,081 placed cells), but every clock failed the clock
check::

    clock        sinks  macro buffer  gates   earliest     latest     skew  max slew  result
    core_clk     16183     27    524     63      316.6      478.7    162.1         -  FAIL
    hclk           128      6     17      6      114.4      334.3    219.9         -  FAIL

The wrapper's gate is an ICGx1, which drove the 25 fF clock pin of a macro
85 to 190 ps late. No tap could make up for it, so every tap was sized to
the largest buffer, and those inputs on the tree nets slowed the register
tree by about 100 ps, which took insertion delay over 350 ps as well.

The flow now swaps each SRAM gate for an ICGx4 (SLVT) before the tree
(commit 76a9c26), and the taps still aim at the macro pin's arrival. Run 18
tried it with the register groups gated too.
