.. ----------------------------------------------------------------------------
.. r30_fold.rst  -  release 1.2's patches folded into the sources
.. ----------------------------------------------------------------------------

==============================================
Run 30: release 1.2's patches folded into main
==============================================

Release 1.3 starts from one RTL. Release 1.2's three patches (RTL, model
and testbench) were applied to ``rtl/``, ``model/`` and ``tb/``, and the
patches, the ECO's sign-off configuration and the ECO stage left main.

The folded sources equal release 1.2's patched copies. A fresh clone at
commit 0e5aec6 ran ``make eco-sources``, which applies the patches to a
copy in ``build/eco/src``, and its folders were compared with main's
folded ones::

    eco-sources: patches applied
    diff -r rtl
      no difference
    diff -r model
      no difference
    diff -r tb
      no difference

The folded ``tb/`` equals the locked testbench (``signoff lock``: LOCK
PASS, 0 of 6 locked files missing or changed). The committed cases stay as
they are: ``make cases-check`` writes every case with the folded generator
and finds each of the 6 case folders equal to the committed one, and the
model's self-tests (``python3 tests/model/test_model.py``, 15 passed) now
compare ``saturation.hex`` and the saturation case with the generator too.
On the folded sources, ``make saturation-timing`` (SATURATION TIMING CHECK
PASS) and ``make saturation-stop-proof`` (5 fault runs caught) pass, and
the sign-off command's lock, design, bench and coverage checks pass.

The folded RTL then went through the whole flow on four threads (``make
gds``, 7 minutes), as the baseline of the spare cells that release 1.3
adds. Synthesis gave 70,082 cells (release 1.2's patched RTL gave 70,063),
and the flow's own timing on the extracted routes read the figures below.

================================  ==============
Figure (flow's report)            Run 30
================================  ==============
Setup WNS at SS                   +20.4 ps
Hold WNS at FF after the route    +5.9 ps (two nets routed again)
ECO
Placed cells                      82,718
Utilization after placement       56.25%
================================  ==============

No sign-off was run on this layout.
