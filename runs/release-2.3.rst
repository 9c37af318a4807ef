..
   -----------------------------------------------------------------------------
   release-2.3.rst  Faults mended, trial layouts and release runs of version 2.3
   -----------------------------------------------------------------------------

===========
Release 2.3
===========

Release 2.3 is commit ``06ff505``. It mends six faults of release 2.2's RTL against the RedBox
Interface, the RedBox Specification and IEEE 802.3, removes a module that nothing used, and lays
the chip out anew on the frozen plan with the repair margins that the specification's rule gave
for the next layout. From a clean checkout of ``06ff505`` in a folder beside the locked limits,
with the build folder empty, ``make signoff views`` synthesized the RTL, laid the chip out at four
threads, extracted it, ran the project's checks, built the views and ran the whole sign-off of
``redbox`` (run J). ``signoff run signoff/redbox.toml --release --out build/signoff/release`` then
ran on the same checkout and build.

.. image:: release-2.3.png
   :width: 480

The picture is the routed layout of run J (``scripts/layout_picture.tcl`` on the routed DEF of
layout J2, which equals run J's byte for byte, with the region table), with the cells coloured by
placement density.

1 Faults and mends
==================

Each fault broke a stated rule on legal input without losing good data. The faults, their causes
and their mends are given in the following table. Items 5 and 6 concern counters that are built
only with ``STAT_COUNTERS`` of 10 and 11 or more, so they do not change the netlist of the chip,
which is built with 9.

====  ===================================  ===================================  ===================================
Item  Fault                                Cause                                Mend
====  ===================================  ===================================  ===================================
1     A frame in progress when a receive   ``mii_rx``: the pad flop of          The ``rx_dv`` pad flop, and both
      MAC leaves reset is taken (A, B,     ``rx_dv`` reset low, so the wait     ``crs_dv`` flops of ``rmii_rx``,
      C), from its SFD or from any 0xD     for ``rx_dv`` low ended at the       reset high; ``rmii_rx`` waits in
      nibble of its data (RedBox           first edge; ``rmii_rx`` had no such  a new state until ``crs_dv`` has
      Specification, section 9.4)          wait                                 been low
2     ``rx_er`` in the preamble is         both receive MACs cleared their      an error seen once ``rx_dv``
      ignored, and the frame taken as      frame error until the SFD            (``crs_dv``) is high stays with the
      good (IEEE 802.3, 22.2.1.5)                                               frame; it is cleared when ``rx_dv``
                                                                                falls, so false carrier is as before
3     No 12-byte gap after a frame cut     ``mii_tx`` and ``rmii_tx`` reset     both reset into their gap state
      by a reset of its port (RedBox       into idle, which starts at once
      Specification, section 2.1)
4     C-7 counts a configuration frame     port C's parser raised C-7 for       the configuration parser reports
      that is discarded while the unit     every good configuration frame       the frame that it takes for
      is busy (RedBox Interface, section                                        execution, and the configuration
      3.2)                                                                      unit counts C-7 from that
5     Counter 9 counts copies dropped      the ring buffer manager counted      the copy engine reports each copy
      or abandoned after the frame         when the frame closed with a         finished whole, and counter 9
      closed                               deliver claim                        counts that
6     C-10 counts a frame skipped by       one skipped flag per frame, one      each skip raises C-10; B skips a
      both ring ports once                 event at its release                 cycle later when both would skip
                                                                                in one cycle
7     ``crc32_byte``, which no unit        left from an earlier design          file and its entry in the design's
      instantiates, is in the design's                                          file list removed
      file list
====  ===================================  ===================================  ===================================

The cases that show each fault are given in the following table, with the first failing lines on
the RTL of commit ``0777e04`` (release 2.2 with its records) and the result on the mended RTL.
The top-level cases are described in the RedBox Testbench Notes, section 11.

====  ========================================  ========================================================  ==========
Item  Case                                      Failing lines before the mend                             After
====  ========================================  ========================================================  ==========
1     ``release_in_frame`` (run ``resets``)     ``counter A0 is 1, expected 0..0``, ``counter C4 is       BENCH PASS
                                                1``, ``port A: unexpected good frame``, 20 errors
2     ``preamble_error`` (run                   ``port C: unexpected good frame``, ``counter A1 is 0,     BENCH PASS
      ``cut_through_error``)                    expected 1..1``, 34 errors
3     ``cut_gap`` (run ``review_cases``)        ``port A: inter-frame gap of 5 byte times``, 12 errors    BENCH PASS
4     ``test_served_count`` (``config_tb``)     ``C-7 after 25 pairs with 15 frames discarded: got        BENCH PASS
                                                0x32, expected 0x24``
5     ``test_copy_counter`` (``ring_port_tb``)  ``copy counter: 10 counted for 7 whole copies and 3       BENCH PASS
                                                dropped on request``
6     both ring ports in reset                  ``C-10 rose 3 times for 3 frames skipped by both          BENCH PASS
      (``port_c_tb``)                           ports, expected 6``
====  ========================================  ========================================================  ==========

The unit bench of the ring port was built against the RTL before the mend with its two
``copyq_copied`` connections left out, since that RTL has no such pin. The mends changed what
several earlier checks expected, each of them a check of the old behaviour: the first ``tx_en``
after a release now rises at the 28th edge of the transmit clock (52nd on C) in place of the sixth,
the ``resets`` run's release sweep moved 16 RX clocks later, a frame sent at the first RX clock
after a port's release is ignored in the unit benches of the ring port and port C, a frame cut by
a reset of its own port is no longer counted as a CRC error in case 5 of ``review_cases``, and
the unit benches of the configuration unit and port C count C-7 from the frames served.

Mutant 29 of release 2.2, the write-pointer synchronizer of A's transmit FIFO without reset, was
caught by the sixth-edge check. After mend 3 the MAC looks at the FIFO only from the 27th edge, so
that flop can no longer be seen at the pins (RedBox Testbench Notes, section 7).

2 Layout
========

Items 1 to 4 change the netlist: the reset state and the sequence of the four MACs (a new state in
the RMII receive MAC), two flops more in the copy engine, eight fewer in ``link_in``, and new
signals between the copy engine, port C, the ring ports and the configuration unit. The RedBox
Specification, section 12 keeps the functional ECO for a change of a few gates, so release 2.3
is a new layout on the frozen plan, as release 2.0 was: the outline, the pads and pad order, the
SRAM placement, the placement regions, the power grid, the trunk, the regional and bank gates, the
scan plan, the design rules, the fitted wire values and the flow of release 2.2. The ECO flow of
release 1.2 (``eco/``, ``flow/eco_patch.tcl`` and the ``eco_*`` scripts) stays in the tree,
outside the build and CI.

The RedBox Specification, section 11.6 gave the next layout a setup margin of 0.28 ns, a
capacitance margin of 28% and a slew margin of 25% from I4's comparison. Layout J1 was made with
release 2.2's margins and J2 with these, both on the netlist of release 2.3, and both were checked
with sign-off's slack, electrical, power and placement checks run alone and the project's slew
check. They are compared in the following table.

==================================  ======================  ======================
Figure                              J1 (margins of 2.2)     J2 (margins of 2.3)
==================================  ======================  ======================
Setup margin, capacitance, slew     0.12 ns, 34%, 20%       0.28 ns, 28%, 25%
Setup, func, slow                   +0.714 ns               +0.681 ns
Setup, shift, slow                  +2.298 ns               +1.554 ns
Hold, fast, func and shift          +0.117, +0.117 ns       +0.115, +0.115 ns
Data-net slew, worst, slow          0.870 ns                0.850 ns
Power, total                        29.30 mW                29.20 mW
Clock network                       8.355 mW                8.237 mW
Placed cells, without fill          40,197                  40,853
Cell area (sign-off)                699,556 um2             705,087 um2
==================================  ======================  ======================

With the rule's margins the repair placed 656 more cells (5,531 um2) and the worst setup slack at
the slow corner fell by 0.033 ns, while the worst data net's slew fell by 0.020 ns and the power by
0.10 mW, most of it in the clock network. Both layouts met every checked limit. J2 follows the
rule of the specification and was kept: the margins stand for the estimates' optimism, which a
layout's own slack does not show.

Run J was made with J2's flow, and its routed DEF equals J2's byte for byte.

3 Sign-off runs
===============

Run J, from a clean checkout of ``06ff505``, ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  placement    3 of 3 items passed, 233 s
    PASS  power        8 of 8 items passed, 886 s
    OPEN  electrical   13 of 19 items passed, 933 s
    PASS  slack        39 of 39 items passed, 935 s
    PASS  coverage     3 of 3 items passed, 935 s
    PASS  clocks       22 of 22 items passed, 1142 s
    PASS  lvs          26 of 26 items passed, 2016 s
    PASS  ir           2 of 2 items passed, 2331 s
    PASS  bench        20 of 20 items passed, 2416 s
    PASS  gatesim      24 of 24 items passed, 3651 s
    PASS  mutants      2 of 2 items passed, 4156 s
    PASS  drc          3 of 3 items passed, 5108 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN redbox (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The lines above are a selection. The other 13 checks (design, size, structure, antenna,
crossings, grid, parasitics, corners, constrained, exceptions, sdc, routing and macros) passed as
well. The six open items of the electrical check are its slew items, each over only on the 19
output pads' bond pads:

::

    fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_pad_rmii_c_txd0/pad 2.812 ns (at most 1), ... [open: tool: ...]
    fail slew/func/typ_1p20V_25C: 19 pins over; worst IO_BOND_pad_rmii_c_txd0/pad 1.835 ns (at most 1), ... [open: tool: ...]
    fail slew/func/fast_1p32V_m40C: 19 pins over; worst IO_BOND_pad_rmii_c_txd0/pad 1.298 ns (at most 1), ... [open: tool: ...]

and the same in ``shift``. ``make slew-check`` in the same ``make signoff`` passed in both modes at
all three corners, the worst data net at 0.850 ns at the slow corner (``hold48119/A``), none over
0.6 ns at the typical and fast corners. Among the items, the goal on power without the pads reads
24.24 mW (at most 27.6), power 29.20 mW on the run ``test=workload`` at the typical corner, the
mutant check 26 of 30 and 20 of 20 in control (sign-off's check marked mutant 29, the
write-pointer synchronizer flop without reset, equivalent and drew another, and set mutants 94
and 101 of the control draw aside by its rule and drew others; the survivors are 0, 1, 3 and 14,
as in release 2.2), the coverage 97.9% of lines and 97.3% of
branches, the IR drop 0.19% on VDD and 0.18% on VSS, and the DRC deck ran 863 rules, the extra
rules among them. The bench's runs took 42 s in all, over the 40 s above which sign-off notes that
gate-level simulation and mutants get slow. Sign-off's synthesized cell count is 27,925, and it
placed 40,853 cells in 705,087 um2 with 2.909 m of signal wire and 286,278 vias. The whole run
took 85 minutes, and ``make signoff views`` took 2 h 6 min from the empty build folder, with no
failed step.

The project's checks in the same ``make signoff`` passed: the clock trees and gate coverage at
both corners, hold buffers (667 cells, 1.19% of cell area), utilization (53.23%), the slew check,
scan shift through all four chains (256 of 256 bits each), placement regions (99.9% to 100.0% of
each unit's cells inside), four-state reset of the synthesized netlist and current density
(27.8% of the limit at worst, on Metal1 of VSS).

The release run on the same checkout and build ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 373 s
    FAIL  electrical   13 of 19 items passed, 859 s
            fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_pad_rmii_c_txd0/pad 2.812 ns (at most 1), ... [open: tool: ...]
    PASS  slack        39 of 39 items passed, 860 s
    PASS  lvs          26 of 26 items passed, 1644 s
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  mutants      2 of 2 items passed, 2720 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL redbox (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The release bars let nothing stand open, so the six slew items that ``signoff/pending`` holds in
run J fail here; every other check passed (the 21 not shown among them), and frozen, levels and
faults had nothing to judge. Its DRC ran 591 rules, without the kit's extra rules, which sign-off
leaves out of a release run of over 10,000 cells, and its record check found run J's figures in
``signoff.csv``. It took 45 min. CI on clean clones with an empty HOME passed on ``06ff505`` in
14 min 3 s and on ``45534b9``, which adds the unit benches to CI, in 14 min 10 s.

4 Before and after
==================

The figures of run I and run J are compared in the following table. Timing is sign-off's after
extraction, the worst late check and the worst early check of each mode and corner. Clock figures
are the project's clock check on the extracted parasitics, from the clock pad, without the OCV
derates. Repair cells are those of ``make repair-cells`` on each routed layout. The netlists
differ: run J's has 6,080 flops and 27,877 cells from synthesis, run I's 6,086 and 28,154.

==================================  ======================  ======================
Figure                              Run I (2.2)             Run J (2.3)
==================================  ======================  ======================
Setup, func, slow                   +0.682 ns               +0.681 ns
Setup, func, typical                +3.598 ns               +3.615 ns
Setup, func, fast                   +3.874 ns               +3.862 ns
Setup, shift, slow                  +2.162 ns               +1.554 ns
Setup, shift, typical               +4.488 ns               +4.127 ns
Setup, shift, fast                  +5.827 ns               +5.598 ns
Hold, func, slow, typical, fast     +0.377, +0.224, +0.121  +0.314, +0.204, +0.115
Hold, shift, slow, typical, fast    +0.377, +0.222, +0.092  +0.314, +0.204, +0.115
TNS, every mode and corner          0.00 ns                 0.00 ns
Data-net slew, worst, slow          1.000 ns                0.850 ns
Power, total                        29.52 mW                29.20 mW
Power without pads                  24.57 mW                24.24 mW
- clock                             8.543 mW                8.237 mW
- sequential                        10.340 mW               10.315 mW
- combinational                     0.711 mW                0.718 mW
- macros (SRAMs)                    4.971 mW                4.971 mW
Power, pads                         4.96 mW                 4.96 mW
Placed cells, without fill          40,579                  40,853
Cell area (sign-off)                703,107 um2             705,087 um2
Cells and area (make repair-cells)  37,620, 687,001 um2     37,891, 688,964 um2
Repair buffers                      5,917, 49,112 um2       6,290, 52,629 um2
- rebuffer                          1,306, 8,432 um2        1,062, 6,926 um2
- fanout                            719, 5,450 um2          1,260, 9,640 um2
- slew                              3,146, 29,816 um2       3,224, 30,662 um2
- capacitance                       746, 5,414 um2          744, 5,402 um2
Hold cells                          598, 7,648 um2 (1.11%)  667, 8,203 um2 (1.19%)
Signal wire                         2.928 m                 2.909 m
Vias                                285,733                 286,278
CORE_CLK insertion, slow            1.890 to 2.342 ns       1.980 to 2.432 ns
CORE_CLK skew, slow and fast        0.452 and 0.224 ns      0.452 and 0.217 ns
Trunk arrivals, slow                0.990 to 1.053 ns       1.003 to 1.040 ns
Trunk spread, slow and fast         0.062 and 0.027 ns      0.037 and 0.018 ns
Port clocks, insertion and skew     1.017 ns, 0.027 ns      1.075 ns, 0.026 ns
SRAM clock lead, slow and fast      0.124 and 0.049 ns      0.154 and 0.072 ns
Static IR drop, VDD and VSS         0.18% and 0.19%         0.19% and 0.18%
DC current density, worst segment   29.3% of the limit      27.8% of the limit
Setup margin, hold, capacitance,    0.12 ns, 0.15 ns, 34%,  0.28 ns, 0.15 ns, 28%,
slew                                20%                     25%
Margins by the rule from the        0.28 ns, 0.15 ns, 28%,  0.31 ns, 0.15 ns, 28%,
layout's own comparison             25%                     25%
Fit on global routes, slow:         0.994, 65.0%, 0.782     0.985, 63.2%, none
median, within 20%, lowest load                             loaded
ratio
DRC rules run, closing run          863                     863
==================================  ======================  ======================

Power without the pads fell by 0.33 mW, 0.31 mW of it in the clock network. The repair buffers
rose by 373 and the hold cells by 69 with the larger margins, and the fanout buffers by 541,
while the rebuffers fell by 244. Setup in ``shift`` at the slow corner fell by 0.608 ns, to
+1.554 ns, which is still far from the limit, and hold at the fast corner rose to +0.115 ns in both
modes. The worst data net's slew fell from 1.000 to 0.850 ns with the slew margin of 25%.

5 Views
=======

``make views`` renewed every hand-off view, and ``make handoff`` committed the small ones before
the release commit from layout J2, so run J's rebuilt check compared them with its own build. The
LEF and the pad order equal release 2.2's byte for byte. The scan chains view gives 1,520 flops
in each chain (1,522, 1,521, 1,522 and 1,521 in release 2.2) with the same ten lockup latches. The
gate arrivals moved by up to 17 ps and their spread fell from 0.062 to 0.037 ns at the slow
corner. 956 of the 960 Liberty arcs moved with the new layout and netlist, the
most the setup of ``mii_a_rx_dv`` against CORE_CLK in ``shift`` at the slow corner (+0.674 to
-0.057 ns), whose pad flop now resets high, and all 960 stay within the bounds of the arc
comparison against flat timing. The checksums stand in the RedBox Release Notes, section 12.

6 Not checked
=============

Sign-off's slew items stay open on the output pads' bond pads, and ``make slew-check`` stands in
for them; the retry with sign-off 1.6d on layout J2, with a bond pad listed under
``[[timing.macro_pin]]`` in a scratch copy of the configuration, ended as before:

::

    ERROR electrical   0 of 1 items passed, 164 s
            error run: [[timing.macro_pin]] IO_BOND_pad_mii_a_txd0/pad matches no macro or pad pin (INSTANCE/PIN)

The target of 4,000 repair buffers is not met (RedBox Specification, section 11.9), and the larger
margins raised the count. The setup margin in use does not cover run J's clock tree step's
optimism on near endpoints by the rule (0.31 ns asked). The fit misses its share within 20% as in
releases 2.1 and 2.2. The ID register still reads 0x52420200, since no mend touched it. The
repair trace by step (``make repair-trace``) was not run on this layout. Faults 4 to 6 are shown in the unit benches alone, which CI runs (``make unit``) and sign-off
does not; counter 9 and C-10 are not built in the chip, whose ``STAT_COUNTERS`` is 9. The C case of ``cut_gap`` cuts the gap after a
reply rather than a frame, since a soft reset of C waits for its reply, and before the mends it
failed in 7 of 40 rounds, depending on the drift of the clocks. The stricter antenna deck that
the kit's own deck passes was not run on this layout. A crosstalk analysis is not available with
the installed tools. Glitch power is left out of the power figures.
