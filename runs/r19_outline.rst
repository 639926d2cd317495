.. ----------------------------------------------------------------------------
.. r19_outline.rst  -  the 56% outline of the gated design
.. ----------------------------------------------------------------------------

=====================================
Run 19: the gated design's outline
=====================================

Run 19 placed the gated design, with the ``hclk`` and lane write ports
ungated and input hold repaired for ideal edges, on the new outline of
217.08 by 144.72 um. Placement, the tree and global routing were clean,
but detailed routing stopped with 1,476 violations after its last round,
and extraction refused the layout::

    [WARNING DRT-9910] 1476 violations are left after 5 rounds; this layout does not close.
    [ERROR RCX-0577] 216 faults of the layout; no parasitics are kept.

Nearly all of them lay on M4 at two x positions, 35.4 and 61.8 um (1,402
of 1,476): the west pin edges of the ramp and profile column and of the
two west history macros, with shorts and spacing faults against the supply
and between the pin wires. The macros' x follows the core's width, so on
the narrower core these three columns fell on the 0.048 um track grid
itself, where release 1.0's stood 6 sites past a multiple of 8 sites (0.25
of a track off it). The coefficient column, which was off the grid, had no
violation.

The floorplan now puts every west-facing macro column 6 sites past a
multiple of 8 sites (commit ab1d4b1), which run 20 tried.
