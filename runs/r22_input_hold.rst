.. ----------------------------------------------------------------------------
.. r22_input_hold.rst  -  input hold margin, the layout of release 1.1
.. ----------------------------------------------------------------------------

==========================================
Run 22: input hold margin, release layout
==========================================

Run 22 repeated run 21 with 10 ps more hold asked of the frame strobe, AHB
and scan inputs in the layout's constraints. ``make gds`` took 8 min 7 s on
four threads, and the flow's final report gave setup +13.0 ps at SS, hold
+8.1 ps at FF, core_clk skew 64.1 ps at SS (43.0 ps between registers) and
82,610 placed cells. The constraint check of the hand-off then passed at
every corner, with ideal input edges::

    mode   corner checks  timed differ misses  largest    worst  result
    func   SS        810    801      0      0      0.0     62.4  pass
    func   FF        810    801      0      0      0.0      5.3  pass
    shift  FF        810    801      0      0      0.0      5.3  pass
    constraint comparison: pass

The specification's planned size follows this layout (82,610 cells), and
the release run of the same commit rebuilt it from a clean checkout.
