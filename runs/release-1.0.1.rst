..
   -----------------------------------------------------------------------------
   release-1.0.1.rst  Closing and release runs of version 1.0.1
   -----------------------------------------------------------------------------

============================
Release run of version 1.0.1
============================

Release 1.0.1 is commit ``bd2bed4``. It keeps the RTL, the constraints and the placement and
routing of release 1.0 and corrects three faults of the hand-off views: the keep-out was missing
from the routed DEF and the LEF abstract, each supply net had a terminal on one of its bond pads
only, and the Liberty views were up to 0.2 ns optimistic. From a clean checkout of it, with the
build folder empty, ``make signoff views`` laid the chip out, extracted it, ran the project's
checks, built the views and ran the whole sign-off, which ended in SIGNOFF PASS (run D). The
checkout was then moved, unchanged, to a folder from which sign-off finds the original of the
locked limits, and ``signoff run signoff/redbox.toml --release --out build/signoff/release``
ran on it and the same build and ended in SIGNOFF PASS. Run D's lock check had nothing to
compare where the checkout first stood, and counted as not applicable; the release run's lock
check passed. The layout ran at four threads.

.. image:: release-1.0.1.png
   :width: 480

The picture is the routed layout of run D (``scripts/layout_picture.tcl`` on its routed DEF),
with the keep-out's placement blockage at the north-east corner of the core.

1 What changed
==============

The changes are given in the following table, each with the commit that made it.

=======  ============================================================================================
Commit   Change
=======  ============================================================================================
1e8f2cd  The final report stage gives every supply bond pad a terminal of its net, after routing,
         and puts the keep-out's Metal1 to Metal5 obstructions back before each DEF is written.
         The flow's own final report script deletes every routing obstruction between writing
         the final database and writing the final DEF (``deleteRoutingObstructions``), which is
         the step that dropped them from release 1.0's routed DEF.
54bce02  Liberty views from flat timing (section 4); the LEF abstract opened over the keep-out on
         Metal1 to Metal5 and Via1 to Via4 and checked against the routed DEF; the pad order
         view requires a terminal on every supply bond pad; new fault cases for the three.
c4789a8  The filled GDS is written without write times, so that its checksum repeats.
bd2bed4  The hand-off views renewed in ``handoff/``, the LEF among them.
=======  ============================================================================================

The supply terminals are set after routing because a trial layout that set all 24 before global
routing came out with 955 of the 40,445 signal nets routed differently and one antenna diode
moved (``scripts/compare_def.py`` against release 1.0's routed DEF). The detailed router reads
the supply pins, so the one terminal that release 1.0 routed with is kept until routing is done.

2 Same layout as release 1.0
============================

The routed DEF of run D was compared with that of the second closing run of release 1.0, built
from a clean checkout of ``4f611f1``, with ``scripts/compare_def.py`` (which ``make
compare-layout REFERENCE_DEF=...`` runs). The result is given below.

::

    # scripts/compare_def.py, release 1.0 (old) against run D (new)
    section           old      new    equal  changed added/removed
    COMPONENTS     122210   122210   122210        0    0/0   
    NETS            40445    40445    40445        0    0/0   
    SPECIALNETS        52       52       52        0    0/0   
    PINS               52       52       48        4    0/0   
    BLOCKAGES           7       12        7        0    5/0   
    die, rows and units: equal
    PINS changed (4): IOVDD IOVSS VDD VSS
    BLOCKAGES added:
      - LAYER Metal1 RECT ( 2305920 1661820 ) ( 2605920 1961820 ) ;
      - LAYER Metal2 RECT ( 2305920 1661820 ) ( 2605920 1961820 ) ;
      - LAYER Metal3 RECT ( 2305920 1661820 ) ( 2605920 1961820 ) ;
      - LAYER Metal4 RECT ( 2305920 1661820 ) ( 2605920 1961820 ) ;
      - LAYER Metal5 RECT ( 2305920 1661820 ) ( 2605920 1961820 ) ;

Every component with its master, status, place and orientation, every signal net with its
wiring and every special net with its wires are the same. What differs are the four supply pins,
now one terminal on each of their 8, 8, 4 and 4 bond pads in place of one terminal with the grid
stripes, and the five routing blockages of the keep-out. The routed netlist, the netlist with
supply pins and both SPEF files have the checksums of release 1.0. The GDS carries 24 supply
labels on TopMetal2 (8 VDD, 8 VSS, 4 IOVDD, 4 IOVSS) where release 1.0's had one of each, and
the 48 signal labels on Metal5 as before.

3 Closing run
=============

The lines below are excerpts of run D's report.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  grid         11 of 11 items passed, 259 s
    PASS  electrical   19 of 19 items passed, 517 s
    PASS  slack        39 of 39 items passed, 518 s
    PASS  power        8 of 8 items passed, 614 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  ir           2 of 2 items passed, 703 s
            note: static, with ideal supplies: VDD over its 8 pin shapes on TopMetal2, at pads;
                  VSS over its 8 pin shapes on TopMetal2, at pads
            drop/VDD  0.25792 % (at most 3), 3.09 mV at clkbuf_5_1_0_u_core__1266_ (1000.39, 1081.52)
            drop/VSS  0.2485 % (at most 3), 2.98 mV at u_core.u_port_b._04646_ (1098.77, 971.13)
    PASS  lvs          26 of 26 items passed, 1428 s
            top/redbox  compared 122210 instances, 40497 nets and 52 ports
    PASS  mutants      2 of 2 items passed, 2582 s
            all  86.667 % (at least 85), 26 of 30 caught
    PASS  drc          3 of 3 items passed, 3268 s
            deck  ran 863 KLayout rules, density
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=30850 die_area_um2=6.8837e+06 cell_area_um2=7.043e+05 power_mw=40.528
             period_ns=8.333 setup_slack_ns=0.46589 hold_slack_ns=0.04381
    SIGNOFF PASS redbox: 29 passed; not applicable: lock, frozen, levels, faults, record

The static IR drop is now fed from every supply bond pad, where release 1.0 fed each net from
one. The supply figures are given in the following table.

=======================  ===================  ===================
Figure                   Run C (1.0)          Run D (1.0.1)
=======================  ===================  ===================
Static IR drop, VDD      1.11% (13.3 mV)      0.26% (3.09 mV)
Static IR drop, VSS      1.00% (12.0 mV)      0.25% (2.98 mV)
Feeds of each net        1 bond pad           8 bond pads
Current density, worst   92.0%                37.6% (Metal1, VDD)
Power                    40.53 mW             40.53 mW
=======================  ===================  ===================

The project's own checks ran on run D's layout and parasitics, which are run C's. The clock,
gating, hold buffer, utilization, scan shift and four-state reset checks passed with the figures
of run C, line for line. The current density check, which reads the drop analysis'
segment currents, passed at 37.6% of the technology LEF's limit at worst (Metal1 of VDD), where
run C's one feed gave 92.0%.

4 Liberty views
===============

The views of release 1.0 came from OpenSTA's ``write_timing_model``. Sessions on release 1.0's
layout and parasitics (func, slow corner) found three causes of their optimism:

- The model leaves out the OCV derates of the constraints. With the late cell derate raised from
  1.05 to 2.0 the flat arrival at ``rmii_c_txd[0]`` rose from 9.494 to 17.655 ns, and the model
  came out unchanged to the last digit.
- The model counts the board driver's delay before the clock port into every clock-to-output
  arc. With ``sg13g2_buf_16`` in place of ``sg13g2_buf_4`` on the inputs, the clock-to-output of
  ``rmii_c_txd[0]`` at 1 pF fell from 7.377 to 7.161 ns.
- It writes one clock-to-output table, the latest, which a timer then takes for hold as well.

The two errors of the clock-to-output cancel where the output path is short: ``mii_a_txd[0]``
read 6.168 ns in the view and 6.179 flat, since 6.179 / 1.05 plus the 0.283 ns of the driver is
6.168. On RMII the delay cells before the pads make the path longer: 9.196 / 1.05 + 0.283 =
9.041 ns against 9.042 in the view and 9.196 flat, 155 ps optimistic. The input setup lost the
derates on both sides: 1.850 ns flat for ``mii_a_rxd[0]`` falling, 1.712 in the view, and the
figures without derates give 1.708.

The views are now written from flat timing (``scripts/port_arcs.tcl``,
``scripts/write_liberty.py``), a late and an early view for each mode and corner, and compared
arc by arc with it. In run D the eight views hold 960 arcs, 118 in each functional view and 122
in each shift view, and every one equals its flat figure as read from the view and as timed
(``redbox_arcs.txt``), to the five decimals in ns that both carry. The largest difference of
each view is 0.0 ps. The figures of the views are those of flat timing by construction, so the
comparison shows that they are written, read and timed as meant. As a check of the flat figure
itself, the view's setup of ``mii_a_rxd[0]`` falling (1.850 ns) with the constraints' budget
(input delay 30 ns, board driver 0.246 ns before the data pin and 0.218 ns before the clock pin,
1.2 ns uncertainty) gives 40 + 0.218 - 1.2 - 1.850 - 30.246 = 6.922 ns of slack, the flat slack
of that path on the same parasitics.

5 Release run
=============

The lines below are excerpts of the release run's report. The record check compared the run's
main figures with ``runs/signoff.csv`` as run D had written it, and every one agreed.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
            handoff/redbox.lef  equals build/views/redbox.lef
    PASS  electrical   19 of 19 items passed, 133 s
    PASS  slack        39 of 39 items passed, 136 s
    PASS  routing      6 of 6 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 702 s
            all  86.667 % (at least 85), 26 of 30 caught
    PASS  ir           2 of 2 items passed, 751 s
            drop/VDD  0.25792 % (at most 3), 3.09 mV
            drop/VSS  0.2485 % (at most 3), 2.98 mV
    PASS  lvs          26 of 26 items passed, 1240 s
            top/redbox  compared 122210 instances, 40497 nets and 52 ports
    PASS  drc          3 of 3 items passed, 1337 s
            deck  ran 591 KLayout rules, density
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=30850 die_area_um2=6.8837e+06 cell_area_um2=7.043e+05
             power_mw=40.528 period_ns=8.333 setup_slack_ns=0.46589 hold_slack_ns=0.04381
    SIGNOFF PASS redbox: 31 passed; not applicable: frozen, levels, faults

6 Hand-off
==========

The views were built twice on run D's checkout, once inside ``make signoff`` and once by the
following ``make views``, and their checksums came out the same both times. A second build of
the same flow in another folder gave the same GDS (``aff55ca...``), now that the GDS is written
without write times, and the same checksums for every other view. The routed netlist, the
netlist with supply pins and both SPEF files also have the checksums of release 1.0. The
checksums are given in the RedBox Release Notes, section 6. The five small views committed in
``handoff/``, the LEF among them, equal the build (``rebuilt``, 5 of 5).

CI (``.ci/run`` on a clean clone of ``bd2bed4`` with an empty ``HOME``) passed in 10.4 minutes,
with the new fault cases: the placed DEF without one IOVDD terminal fails the pad order view,
the unopened abstract fails ``check_lef`` (keepout_open), and a late view 20 ps short on one
clock-to-output arc fails ``compare_arcs`` as optimistic.

7 Not checked
=============

- The views were not tried in another vendor's timer, and the early views rely on the timer
  taking them with ``read_liberty -min``.
- The supply terminals were not tried in a package or top-level LVS beyond sign-off's LVS of
  the chip itself.
- A monitor in the keep-out was not placed and checked against the opened abstract.
- The release run's DRC reports 591 KLayout rules run where run D's reports 863, as in release
  1.0's two runs. The sign-off command leaves the kit's extra rules out of a ``--release`` run
  of over 10,000 cells (``signoff help decks``), and its DRC folder holds no extra-rule part;
  the extra rules were run, and passed, in run D.
