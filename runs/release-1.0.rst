..
   -----------------------------------------------------------------------------
   release-1.0.rst  Release run of version 1.0
   -----------------------------------------------------------------------------

==========================
Release run of version 1.0
==========================

Release 1.0 is commit ``4f611f1``. From a clean checkout of it, with the build folder empty,
``make signoff views`` laid the chip out, extracted it, ran the project's checks, built the
views and ran the whole sign-off, which ended in SIGNOFF PASS (run record "Closing pass to GDS
and a whole sign-off run", second closing run). ``signoff run signoff/redbox.toml --release
--out build/signoff/release`` then ran on the same checkout and build and ended in SIGNOFF PASS.
The layout is the one shown in that record.

.. image:: closing-pass.png
   :width: 480

1 Release run
=============

The lines below are excerpts of the release run's report.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          26 of 26 items passed, 867 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 1267 s
            pass all 86.667 % (at least 85), 26 of 30 caught
    PASS  record       19 of 19 items passed
    figures: synth_cells=30850 die_area_um2=6.8837e+06 cell_area_um2=7.043e+05
             power_mw=40.528 period_ns=8.333 setup_slack_ns=0.46589 hold_slack_ns=0.04381
    SIGNOFF PASS redbox: 31 passed; not applicable: frozen, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv`` as the second
closing run had written it, and every one agreed. The release run's DRC reports 591 rules run
where the closing run's reports 863. Both passed, and the difference was not looked into.

2 Hand-off
==========

The views were built twice on the checkout, once inside ``make signoff`` and once by the
following ``make views``, and every checksum but the GDS's came out the same both times and the
same as in a trial build of the same commit. The GDS differs only in the write times it
records. The checksums of the release are given in the RedBox Release Notes, section 4.
