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
