..
   -----------------------------------------------------------------------------
   release-1.1.rst  Power recovery and release runs of version 1.1
   -----------------------------------------------------------------------------

===========
Release 1.1
===========

Release 1.1 is commit ``5f6a964``. It keeps the function, the RTL, the testbench of release
1.0.1, the pins, the SRAMs, the frozen outline, the pad ring, the clocks and both modes, and cuts
the chip's power without its pads from 32.49 to 25.62 mW, against a target of 27.6 mW. A first
closing run, from a clean checkout of ``1fe390e``, failed one DRC item (section 3), which a
denser metal fill mended. From a clean checkout of ``5f6a964`` in a folder beside the locked
limits, with the build folder empty, ``make signoff views`` laid the chip out at four threads,
extracted it, ran the project's checks, built the views and ran the whole sign-off, which ended
in SIGNOFF PASS (run E). ``signoff run signoff/redbox.toml --release --out build/signoff/release``
then ran on the same checkout and build and ended in SIGNOFF PASS. Every lock check passed.

.. image:: release-1.1.png
   :width: 480

The picture is the routed layout of run E (``scripts/layout_picture.tcl`` on its routed DEF with
the region table), with the five placement regions in grey.

1 Baseline
==========

Sign-off's power of each instance in run D of release 1.0.1 was added up by unit and by kind of
cell (``scripts/power_table.py``, table in ``power-1.1.txt`` beside this record, which gives run
E beside it). Every one of the 142,469 pins took its activity from the workload. The figures of
run D are given in the following table, in mW at the typical corner.

=================================  =======  ===================================  =======
Group                              mW       Kind                                 mW
=================================  =======  ===================================  =======
clock                                9.161  trunk clock buffers (69)               0.909
sequential                          17.576  leaf clock buffers (1,194)             8.175
combinational                        0.782  regional gates (5)                     0.020
macro                                4.972  flops and lockup latches (6,081)      17.576
pad                                  8.036  SRAMs (9)                              4.972
internal                            26.120  repair buffers (5,750)                 0.402
switching                           14.396  hold cells (577)                       0.019
leakage                              0.011  other logic                            0.418
total                               40.528  pads                                   8.036
=================================  =======  ===================================  =======

By unit, with each buffer counted with the unit whose cells it drives and each SRAM with the unit
that uses it, run D took 6.82 mW in port A, 6.85 mW in port B, 9.32 mW in port C, 7.64 mW in the
engine (4.95 mW of it in its five SRAMs), 0.68 mW in the configuration unit, 1.14 mW in the clock
unit and its trunk, and 8.05 mW in the pad ring. Flops and their leaf clock buffers took 25.8 of
the 32.49 mW without pads. The enable flops of the three ports alone took 12.1 mW (3,193 flops),
while the configuration unit's 1,411 enable flops took 0.29 mW, because its regional gate is
closed most of the time. This is the reason for gating the ports' banks and no others.

Pad power rose from 6.03 mW in the fourth full pass (``dabb46e``) to 8.04 mW in the closing run
of release 1.0 (``4f611f1``) and in run D. Per pad pin, every pad but the scan outputs kept its
power to the microwatt. ``scan_out[1]`` rose from 0.43 to 2.97 mW, with its toggle rate from 7.0
to 48.0 per microsecond, because the stitching of the closing run ended chain 1 on
``u_port_b.u_watchdog.tx_stall[1]``, a flop that toggles 48 times a microsecond in function, and
the pad drives it into its 10 pF board load (10 pF x (3.3 V)^2 x 48 / us / 2 =
2.6 mW). The scan outputs are not needed in function, so this is a fault of the layout: each
chain now ends through an AND gate with ``scan_en``, and the pads' power fell to 5.02 mW with
every ``scan_out`` at rest (run E).

2 Changes
=========

The changes are given in the following table, each with its commit.

=======  ============================================================================================
Commit   Change
=======  ============================================================================================
a1ace6b  Each scan chain reaches its ``scan_out`` pad through ``scan_out_gateN``, an AND gate with
         ``scan_en``, and the functional constraints drop their ``scan_out`` bounds.
a3312f5  Placement regions for the five logic units (merged from ``9421529`` on), sized from their
         routed cell area at the placement density and held from global to detailed placement.
         The regions check fails under 85% of a unit's cells inside, and runs in ``make
         check-floorplan`` and ``make signoff``.
295270f  Repair margins from the comparison of each repair step with sign-off: setup 0.75 ns,
         capacitance 30%.
273f57a  Synthesis gates the register banks of ports A, B and C, four flops a gate at most. SRAM
         address and read-data registers, the engine and the configuration unit keep load
         enables. The layout ties each gate's test enable to ``scan_en``.
6e33f96  Bank gates hang as leaves of their regional trees, each regional tree is held to 0.15 ns
         of skew, late leaf buffers are resized, and early bank gates and write-only SRAM clock
         pins are delayed towards their region's mean.
2319590  Lockup latches take the clock above a bank gate.
1fe390e  Hand-off views renewed.
5f6a964  Metal fill laid 0.6 um apart, which the first closing run showed to be needed.
=======  ============================================================================================

The clock tree took most of the trials. Each trial layout was judged with the project's clock
check on sign-off's extracted parasitics before anything else, and with sign-off's power, timing
and logic checks run alone once the clock targets were met. The trials are given in the
following table.

=======  ===================================================  ============  ============  ========
Layout   Change against the one before                        Skew slow     Skew fast     Without
                                                                                          pads mW
=======  ===================================================  ============  ============  ========
E1       release 1.0.1 with the scan outputs held low         not run       not run       32.48
CG1      every bank of 8 bits or more gated, each gate with   1.665         not run       23.72
         a tree of its own
R2       placement regions alone                              0.464         0.236         31.79
E2       only the ports' banks gated, eight flops a gate,     0.665         not run       25.62
         gates as leaves of the regional trees
E3       with the regions and the repair margins              1.010         not run       not run
E4       each regional tree held to 0.25 ns of skew           0.643         not run       not run
E5       held to 0.15 ns, write-only SRAM clocks moved to a   0.779         not run       not run
         leaf net far from the pin
E6       late leaf buffers resized                            0.673         not run       not run
E8       write-only SRAM clocks delayed in place              0.490         0.210         24.26
E9       one buffer behind each bank gate                     0.773         not run       not run
E10      four flops a gate, no buffer behind it               0.458         0.182         25.62
=======  ===================================================  ============  ============  ========

Layout E8 met the skew targets but failed two of sign-off's checks run alone: two lockup latches
had taken a bank gate's output as their clock, which made its fanout 9 against 8, and the bank
gates' outputs into eight flops gave a clock slew of 214 ps against 150 ps at the typical corner
on 686 flop clock pins. The buffer of E9 mended the slew but put the tree out of balance, and
four flops a gate in E10 mended both. Layout E10 is that of run E: its routed DEF and netlist
have the same checksums as run E's.

3 Sign-off runs
===============

The first closing run, from a clean checkout of ``1fe390e`` beside the locked limits, passed 29 checks and failed one DRC item.

::

    FAIL  drc          3 of 4 items passed, 2341 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
            ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in redbox
    SIGNOFF FAIL redbox (not signed off): 29 passed; failed: drc; not applicable: frozen,
    levels, faults, record

The window is the one from (400, 400) to (1200, 1200) um, over ``ring_a`` and port C's region,
where the routed Metal2 and its fill covered 24.2%. The fill laid its shapes 1.0 um apart where
the rule asks 0.42 um. With 0.6 um, the same layout's thinnest Metal2 window holds 27.8% and
the fullest window of any metal 62.2% against the 75% limit (``flow/finish_fill.py`` run on
that layout's unfilled GDS, windows counted as the deck places them). Sign-off's DRC check run
alone on that GDS, with the extra rules, passed.

The second closing run (run E), from a clean checkout of ``5f6a964``, ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  rtl          6 of 6 items passed, 276 s
    PASS  slack        39 of 39 items passed, 569 s
    PASS  power        8 of 8 items passed, 600 s
    PASS  lvs          26 of 26 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  gatesim      24 of 24 items passed, 2427 s
    PASS  mutants      2 of 2 items passed, 2767 s
    PASS  drc          3 of 3 items passed, 3256 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS redbox: 30 passed; not applicable: frozen, levels, faults, record

Among its items, the goal on power without the pads reads ``core_power_mw | 25.62 (at most
27.6)``, power ``30.64 mW on the run test=workload, mode func, corner typ_1p20V_25C`` with
100% of 133,679 pins annotated, the mutant check 26 of 30 and 20 of 20 in control, and the DRC
deck ran 863 rules, the extra rules among them. The project's checks in the same ``make signoff``
all passed: clock tree at both corners, gate coverage at both corners, hold buffers,
utilization, scan shift through all four chains, placement regions, four-state reset and current
density. ``make signoff views`` took 1 h 16 min.

The release run on the same checkout and build ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 757 s
    PASS  lvs          26 of 26 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS redbox: 31 passed; not applicable: frozen, levels, faults

Its DRC ran 591 rules, without the kit's extra rules, which sign-off leaves out of a release run
of over 10,000 cells, and its record check found run E's figures in ``signoff.csv``. CI on a
clean clone of ``5f6a964`` passed in 11 min 11 s.

4 Before and after
==================

The figures of run D and run E are compared in the following table. Timing is sign-off's after
extraction. Clock figures are the project's clock check on the extracted parasitics, from the
clock pad, without the OCV derates.

==============================  ===================  ===================
Figure                          Run D (1.0.1)        Run E (1.1)
==============================  ===================  ===================
Power, total                    40.53 mW             30.64 mW
Power without pads              32.49 mW             25.62 mW
Power, clock                    9.161 mW             9.704 mW
Power, sequential               17.576 mW            10.250 mW
Power, combinational            0.782 mW             0.694 mW
Power, macro                    4.972 mW             4.973 mW
Power, pad                      8.036 mW             5.023 mW
Power, internal                 26.120 mW            21.223 mW
Power, switching                14.396 mW            9.409 mW
Power, leakage                  0.011 mW             0.011 mW
Standard cells, synthesis       30,850               27,757
Placed cells, without fill      42,840               40,361
Cell area                       704,303 um2          697,553 um2
Wire length                     2.460 m              2.947 m
Setup, hold, func slow          +0.466, +0.199 ns    +0.653, +0.210 ns
Setup, hold, func fast          +3.962, +0.044 ns    +3.921, +0.039 ns
Setup, hold, shift slow         +1.343, +0.199 ns    +2.401, +0.210 ns
Setup, hold, shift fast         +5.632, +0.044 ns    +5.909, +0.039 ns
Static IR drop, worst rail      0.258% (3.09 mV)     0.188% (2.26 mV)
CORE_CLK insertion, slow        1.801 to 2.252 ns    2.004 to 2.462 ns
CORE_CLK insertion, fast        0.777 to 1.013 ns    0.860 to 1.042 ns
CORE_CLK skew, slow and fast    0.451, 0.236 ns      0.458, 0.182 ns
Trunk at the five gates, slow   0.963 to 0.998 ns    0.968 to 1.019 ns
Trunk spread, slow and fast     0.035, 0.024 ns      0.051, 0.035 ns
Port clocks, largest insertion  1.273 ns (REFCLK_C)  1.090 ns (REFCLK_C)
Port clocks, largest skew       0.061 ns             0.022 ns
SRAM lead, least, slow, fast    0.158, 0.067 ns      0.155, 0.068 ns
CORE_CLK flops, regional gate   98.3% of 5,265       98.3% of 5,265
Flops behind a bank gate        none                 1,741 (463 gates)
Leaf and trunk clock buffers    1,194 and 69         937 and 77
Repair buffers                  5,750, 41,722 um2    6,115, 46,013 um2
Hold cells                      577, 6,646 um2       405, 4,875 um2
DC current density, worst       37.6% of the limit   25.7% of the limit
==============================  ===================  ===================

The power figures are sign-off's at the typical corner on the workload, the clock figures the
project's clock check, and the repair and hold cells ``make repair-cells``. Run D's clock figures
are those of run C, whose layout it keeps. The wire grew by a fifth, because port A writes
``ring_b`` and port B writes ``ring_a``, and the regions keep each port's writer in its own
region. The power saved by gating far outweighs it.

5 Regions and repair
====================

The units' share of cells inside their regions in run E, from ``make placement-regions`` on the
routed layout, is given in the following table with that of run D against the same boxes.

=========================  ======  =========  ========  ===============  ===============
Unit                       Cells   Area um2   Inside    Inside, run D    Centroid um
=========================  ======  =========  ========  ===============  ===============
``u_port_a``                4,587    109,430    99.9%    33.1%           510.8, 992.4
``u_port_b``                4,631    109,764    99.8%    15.7%           2448.5, 981.2
``u_port_c``                5,191    133,895   100.0%    33.8%           881.3, 951.4
``u_config``                7,593    148,075   100.0%    26.5%           1552.4, 1167.5
``u_engine``                2,311     41,381    99.9%    88.3%           1381.9, 1645.9
=========================  ======  =========  ========  ===============  ===============

The repair comparison of run E (``make repair-compare``) is in ``repair-margins-1.1.txt`` beside
this record, and that of run D in ``repair-margins-1.0.1.txt``. Run E's largest setup optimism,
+0.898 ns at the clock tree step over the 100 worst endpoints, is above the 0.75 ns margin taken
from run D; the margin was kept, because those endpoints have +0.65 ns or more at sign-off
(Specification, section 11.6). ``make repair-cells`` counts 6,115 repair buffers (46,013 um2,
6.75% of the cell area) and 405 hold cells (4,875 um2, 0.72%) in run E, against 5,750 (41,722
um2, 6.06%) and 577 (6,646 um2, 0.97%) in run D.

6 Not checked or open
=====================

Run E's DRC ran the kit's extra rules, and the release run left them out, as sign-off does in a
release run of over 10,000 cells. The standard cell count from synthesis, 27,757, lies 10.5%
under the specification's size of about 31,000, because the load multiplexers of 1,741 flops
went into 463 clock gates; no cells were added to make up for it. The repair does not price
power from the workload's activity. Trial layouts CG1 and R2 were made on their own branches and
merged; their figures are those of their own records and were not measured again.
