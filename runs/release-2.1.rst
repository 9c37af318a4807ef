..
   -----------------------------------------------------------------------------
   release-2.1.rst  Design rules, fitted estimates and release runs of version 2.1
   -----------------------------------------------------------------------------

===========
Release 2.1
===========

Release 2.1 is commit ``ff13fb5``. It lays release 2.0's RTL out anew on the same plan, with every
data net held to 1.0 ns of slew, the flow's estimates fitted to sign-off's extraction at each
corner and repair margins taken again from the comparison with sign-off (RedBox Specification,
sections 11.6 to 11.8). From a clean checkout of ``ff13fb5`` in a folder beside the locked limits,
with the build folder empty, ``make signoff views`` synthesized the RTL, laid the chip out at four
threads, extracted it, ran the project's checks, built the views and ran the whole sign-off of
``redbox``, which ended in SIGNOFF OPEN (run H): every check passed but the slew items of the
electrical check, which the one row of ``signoff/pending`` holds open with a reason that starts
with "tool:". ``signoff run signoff/redbox.toml --release --out build/signoff/release`` then ran
on the same checkout and build and ended in SIGNOFF FAIL: the release bars let nothing stand
open, so the same slew items fail there, and every other check passed.

.. image:: release-2.1.png
   :width: 480

The picture is the routed layout of run H (``scripts/layout_picture.tcl`` on the routed DEF of
layout H3, which equals run H's byte for byte, with the region table), with the cells coloured
by placement density.

1 Design rule
=============

The constraints of both modes set ``set_max_transition 1.0`` on the design, and the sign-off
configuration sets ``max_slew_ns = 1.0`` under ``[timing]``. Before the new layout, sign-off's
electrical and constraint checks ran with the new constraints on release 2.0's routed layout (run
G's build, its own ``--out``). The constraint check passed (27 of 27 items); the electrical check
failed and flagged the 1.9 ns net.

::

    FAIL  electrical   13 of 19 items passed, 183 s
            fail slew/func/slow_1p08V_125C: 752 pins over; worst IO_BOND_pad_rmii_c_txd1/pad 2.812 ns (at most 1), IO_BOND_pad_mii_a_tx_er/pad 2.812 ns (at most 1)
            fail slew/func/typ_1p20V_25C: 21 pins over; worst IO_BOND_pad_rmii_c_txd1/pad 1.835 ns (at most 1), IO_BOND_pad_mii_a_tx_er/pad 1.835 ns (at most 1)
            fail slew/func/fast_1p32V_m40C: 19 pins over; worst IO_BOND_pad_rmii_c_txd1/pad 1.298 ns (at most 1), IO_BOND_pad_mii_a_tx_er/pad 1.298 ns (at most 1)
            note: 19 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    PASS  sdc          27 of 27 items passed, 290 s

Its timing report at the slow corner lists the data pins behind these: 733 over 1.0 ns, the worst
``u_core.u_engine._3207_/D`` at 1.902 ns, the ``nand4_1`` input that the ``xnor2_1``
``remap12875`` drives over the 601 um engine net on the path to
``u_core.u_engine.mask_seen_a[2]``; 2 at the typical corner (the same pin at 1.114 ns) and none at
the fast corner, in both modes.

The other 19 pins at every corner are the bond pads of the 19 output pads, a cover cell on each
output port's net with no wire between it and the pad's pad pin, which carry the 10 pF board
load's slew. Listed under ``[[timing.macro_pin]]`` beside the pad pins, they stop the check:

::

    ERROR electrical   0 of 1 items passed, 184 s
            error run: [[timing.macro_pin]] IO_BOND_pad_mii_a_txd0/pad matches no macro or pad pin (INSTANCE/PIN)

A Liberty view of the bond pad as a pad cell, given as an extra library, did not change that
answer. The slew items therefore stand in ``signoff/pending`` with a reason that starts with
"tool:", and ``make slew-check`` stands in for them: it times the routed layout with sign-off's
parasitics in both modes at every corner and fails on any pin over 1.0 ns but the pins on an
output port's net and the ports (it fails on its case design at a limit of 0.02 ns, and on layout
H1 below).

On the layout of release 2.1 (run H) the repair works to the rule as follows, from the flow's
own logs and reports. At placement, ``repair_design`` with the 20% slew margin found 142 slew, 868
fanout and 15 capacitance violations and left none (``Remaining 0``). The flow's report after
detailed placement, on its placement estimate, reads 126 data pins over 1.0 ns (1.39 ns at most),
since legalization moves cells after the repair. The global-route repair, the last that acts on the rule, leaves 4 data pins over
1.0 ns in its estimate (1.10 to 1.16 ns). Sign-off's extraction of the routed layout reads none
over 1.0 ns (0.96 ns at worst, slow corner; ``make slew-check``).

2 Fitted estimates
==================

``scripts/fit_rc.py`` fitted the layer and via values to run G's routed DEF and sign-off's SPEF of
each corner, over 16,478 routed nets of 20 um or more (``fit-rc-2.0.txt`` beside this record). At
the slow corner it gives, per micron, 0.127, 0.181, 0.133 and 0.146 fF on Metal2 to Metal5 (0.169,
0.183, 0.166 and 0.086 stock) and 0.44 ohm on each (2.54, 1.54, 0.63 and 0.68 stock), and 20 ohm
a via on Via1 to Via4 (2 stock); the fast corner takes the capacitance times 0.88/1.12. The fit's
own residual on the routed lengths is a median of 0.955 with 68.4% of the nets within 20% for the
capacitance, and a median of 0.999 with 99.9% within 20% for the resistance. The stock
resistance of Metal2 and Metal3 is 5.8 and 3.5 times sign-off's, and the stock resistance of a via
a tenth of it.

The flow reads the values through a platform folder of links whose ``setRC.tcl`` sources
``flow/layer_rc.tcl``; the repair comparison, the timing scripts and the ECO scripts source the
file itself. The flow's final report now reads 0.19 to 0.24 pF on the port nets (``core_clk`` and
``rmii_c_ref_clk``), as sign-off does, where release 2.0's read 1.88 pF on ``rmii_c_ref_clk``.

3 Trial layouts
===============

Each layout was built from synthesis to the filled GDS at four threads from release 2.0's
netlist, which synthesis gave again byte for byte, and judged with sign-off's slack, electrical
and clock checks run alone, ``make slew-check``, the project's checks where named, the repair
comparison and ``make fit-check``. Global routing ended with 1, 1 and 2 congested gcell edges with
free tracks, and the detailed route with no violation.

Layout H1 took the fitted values, the slew rule and first margins (setup 0.15 ns, hold 0.15 ns,
capacitance 36%, slew 20%). It met timing (+0.512 ns setup, +0.071 ns hold at the fast corner)
and the clock check, but ``make slew-check`` failed at the slow and typical corners.

::

    slew_check func slow: limit 1.0 ns; worst data-net slew 1.870 ns at scan_out_gate0/B; 7 pins over the limit
    FAIL slew_check: 7 pins over 1.0 ns in func at slow, first scan_out_gate0/B 1.870 ns

All seven pins are on the scan enable's buffer tree, which both modes hold constant by case
analysis, so no repair step saw them: a ``buf_1`` drove 290 fF of wire to one scan output gate.
The global-route step now repairs the design rules once more with ``scan_en`` free in both modes
and sets the case analysis back. H1's comparison gave +0.152 ns of setup optimism on endpoints
under 1 ns of sign-off slack and a load ratio of 0.811 on the nets that sign-off loads to half
their limit (the same scan enable nets), so by the rule the setup margin became 0.20 ns and the
capacitance margin 24%.

Layout H2 passed ``make slew-check`` at every corner (worst 0.94 ns, slow) and met timing
(+0.628 ns, +0.115 ns), but failed sign-off's clock slew at the typical corner.

::

    FAIL  clocks       20 of 22 items passed, 228 s
            fail slew/func/typ_1p20V_25C: 150.12 ps (at most 150), u_core.u_port_b.u_manager.slot_start[5][1]$_DFFE_PN0P_/CLK; 4 of 6096 pins over

The bank gate ``u_core.u_port_b.clockgate$_94`` stood 129 um from its four flops, a span of 174 um,
under the 180 um at which the clock script buffers a gate's loads. The fitted values give the tree
builder about a sixth of the stock clock-wire resistance (0.44 against 2.49 ohm per micron), and it
lays its leaves with less in hand. The clock
script now buffers the loads of gates spanning more than 150 um (four gates in H3). H2's
comparison gave +0.185 ns of setup optimism on near endpoints, so the setup margin became 0.24 ns;
no net was loaded to half its limit at sign-off. H2's power was 31.195 mW, 26.24 mW without the
pads.

Layout H3 passed every check run but sign-off's slew items on the output pads' bond pads, and is
the layout of run H.

================================  ============  ============  ============
Figure                            H1            H2            H3 (run H)
================================  ============  ============  ============
Setup margin in the repair        0.15 ns       0.20 ns       0.24 ns
Capacitance margin                36%           24%           24%
Setup, worst, func slow           +0.512 ns     +0.628 ns     +0.661 ns
Hold, worst, fast                 +0.071 ns     +0.115 ns     +0.115 ns
Worst data-net slew, slow         1.870 ns      0.940 ns      0.960 ns
Pins over 1.0 ns, slow            7             0             0
Clock slew at typical             passed        150.12 ps     passed
Repair buffers, hold cells        not counted   7,256, 706    6,651, 600
Power, total                      not run       31.20 mW      29.95 mW
Fit: median, within 20%, slow     0.991, 62.2%  0.975, 62.3%  0.994, 62.4%
Loaded nets at sign-off, lowest   2, 0.887      none          1, 0.667
load ratio, slow
================================  ============  ============  ============

The repair comparisons of H3, H2 and H1 are in ``repair-margins-2.1.txt``,
``repair-margins-2.1-h2.txt`` and ``repair-margins-2.1-h1.txt`` beside this record, and H3's fit
check, with every net outside 20% and its cause, in ``fit-check-2.1.txt``; the margins that they
gave stand in the RedBox Specification, section 11.6, and the fit's figures in section 11.8. H1's
routed layout was replaced by H2's in the same build folder before its repair cells were counted.
H2 has 605 more repair buffers than H3, most of them named as fanout and slew buffers (1,247 and
465 against 739 and 365); its setup repair on global routes inserted 532 buffers while it
finished above its margin, where H3's inserted none and its repair after the clock tree 589
(H2: 377).

4 Sign-off runs
===============

Run H, from a clean checkout of ``ff13fb5``, ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 382 s
    OPEN  electrical   13 of 19 items passed, 383 s
    PASS  slack        39 of 39 items passed, 417 s
    PASS  clocks       22 of 22 items passed, 665 s
    PASS  sdc          27 of 27 items passed, 720 s
    PASS  power        8 of 8 items passed, 770 s
    PASS  bench        20 of 20 items passed, 779 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  lvs          26 of 26 items passed, 2736 s
    PASS  gatesim      24 of 24 items passed, 3433 s
    PASS  mutants      2 of 2 items passed, 3828 s
    PASS  drc          3 of 3 items passed, 4001 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN redbox (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The lines above are a selection. The other 14 checks (design, size, structure, crossings,
placement, antenna, grid, parasitics, corners, constrained, exceptions, coverage, routing and
macros) passed as well. The six open items of the electrical check are its slew items, each over
only on the 19 output pads' bond pads:

::

    fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_pad_rmii_c_txd1/pad 2.812 ns (at most 1), ... [open: tool: ...]
    fail slew/func/typ_1p20V_25C: 19 pins over; worst IO_BOND_pad_rmii_c_txd1/pad 1.835 ns (at most 1), ... [open: tool: ...]
    fail slew/func/fast_1p32V_m40C: 19 pins over; worst IO_BOND_pad_rmii_c_txd1/pad 1.298 ns (at most 1), ... [open: tool: ...]

and the same in ``shift``. ``make slew-check`` in the same ``make signoff`` passed in both modes
at all three corners, the worst data net at 0.96 ns at the slow corner (``load_slew12941/A``),
none over 0.6 ns at the typical and fast corners. Among the items, the goal on power without the
pads reads ``core_power_mw | 24.987 (at most 27.6)``, power ``29.95 mW on the run test=workload,
mode func, corner typ_1p20V_25C`` with 100% of the pins annotated, the mutant check 26 of 30 and
19 of 20 in control, with the survivors of release 2.0, and the DRC deck ran 863 rules, the extra
rules among them. Sign-off's synthesized cell count is 28,202 (as for release 2.0), and it placed
41,123 cells in 705,128 um2 with 2.982 m of signal wire and 289,682 vias. The run took 67 minutes,
and ``make signoff views`` took 1 h 34 min from the empty build folder, with no failed step.

The project's checks in the same ``make signoff`` passed: the clock trees and gate coverage at
both corners, hold buffers (600 cells, 1.08% of cell area), utilization (53.71%), the slew check,
scan shift through all four chains, placement regions (99.9% to 100.0% of each unit's cells
inside), four-state reset of the synthesized netlist and current density (28.0% of the limit at
worst).

The release run on the same checkout and build ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 136 s
    FAIL  electrical   13 of 19 items passed, 957 s
            fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_pad_rmii_c_txd0/pad 2.812 ns (at most 1), ... [open: tool: ...]
    PASS  slack        39 of 39 items passed, 963 s
    PASS  lvs          26 of 26 items passed, 1646 s
    PASS  drc          3 of 3 items passed, 2070 s
    PASS  mutants      2 of 2 items passed, 2798 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL redbox (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The release bars let nothing stand open, so the six slew items that ``signoff/pending`` holds in
run H fail here; every other check passed (the 20 not shown among them), and frozen, levels and
faults had nothing to judge. Its DRC ran 591 rules, without the kit's extra rules, which sign-off
leaves out of a release run of over 10,000 cells, and its record check found run H's figures in
``signoff.csv``. It took 47 min. CI on a clean clone of ``3760bc2``, the commit after the release
commit, which changes a test case of the SRAM lead check only, passed in 9 min 29 s with an empty
HOME; on the release commit itself that case had passed where it must fail (the fitted values
read less wire resistance in the case too), which the commit mends.

5 Before and after
==================

The figures of run G and run H are compared in the following table. Timing is sign-off's after
extraction. Clock figures are the project's clock check on the extracted parasitics, from the
clock pad, without the OCV derates. Repair cells are those of ``make repair-cells`` on each
routed layout.

==================================  ======================  ======================
Figure                              Run G (2.0)             Run H (2.1)
==================================  ======================  ======================
Setup, func, slow                   +0.807 ns               +0.661 ns
Setup, func, typical                +3.752 ns               +3.662 ns
Setup, func, fast                   +3.921 ns               +3.908 ns
Setup, shift, slow                  +2.364 ns               +2.042 ns
Setup, shift, typical               +4.630 ns               +4.427 ns
Setup, shift, fast                  +5.928 ns               +5.808 ns
Hold, func, slow                    +0.223 ns               +0.366 ns
Hold, func, typical                 +0.104 ns               +0.222 ns
Hold, func, fast                    +0.030 ns               +0.115 ns
Hold, shift, slow, typical, fast    +0.223, +0.104, +0.030  +0.366, +0.222, +0.115
TNS, every mode and corner          0.00 ns                 0.00 ns
Data-net slew, worst, slow          1.902 ns                0.96 ns
Data pins over 1.0 ns, slow,        733, 2, 0               0, 0, 0
typical, fast
Power, total                        31.09 mW                29.95 mW
Power without pads                  26.13 mW                24.99 mW
Power, pads                         4.96 mW                 4.96 mW
Power, clock                        9.982 mW                8.927 mW
Standard cells, synthesis           28,154                  28,154 (same netlist)
Placed cells, without fill          41,040                  41,123
Cell area (sign-off)                707,101 um2             705,128 um2
Cells and area (make repair-cells)  38,080, 690,989 um2     38,161, 689,006 um2
Repair buffers                      6,353, 48,853 um2       6,651, 50,814 um2
- rebuffer                          5,144, 38,126 um2       5,538, 41,025 um2
- fanout                            883, 6,967 um2          739, 5,501 um2
- slew                              230, 2,985 um2          365, 4,075 um2
- capacitance                       96, 775 um2             9, 212 um2
Hold cells                          420, 5,028 um2 (0.73%)  600, 7,410 um2 (1.08%)
Signal wire                         3.045 m                 2.982 m
Vias                                299,877                 289,682
CORE_CLK insertion, slow            1.948 to 2.402 ns       1.769 to 2.258 ns
CORE_CLK skew, slow and fast        0.453 and 0.218 ns      0.489 and 0.189 ns
Trunk arrivals, slow                0.964 to 1.024 ns       1.004 to 1.039 ns
Trunk spread, slow and fast         0.060 and 0.037 ns      0.035 and 0.018 ns
Port clocks, insertion and skew     1.162 ns, 0.028 ns      1.153 ns, 0.023 ns
SRAM clock lead, slow and fast      0.193 and 0.089 ns      0.149 and 0.062 ns
Static IR drop, VDD and VSS         0.20% and 0.19%         0.21% and 0.19%
DC current density, worst segment   27.3% of the limit      28.0% of the limit
Setup margin, hold, capacitance,    0.81 ns, 0.1 ns, 36%,   0.24 ns, 0.15 ns, 24%,
slew                                none                    20%
Fit on global routes, slow:         0.805, 44.4%, 0.373     0.994, 62.4%, 0.667
median, within 20%, lowest load     (stock values)          (fitted values)
ratio
DRC rules run, closing run          863                     863
==================================  ======================  ======================

Setup at the slow corner is 0.146 ns lower than in run G, since the setup margin fell from 0.81 to
0.24 ns, and stays 0.42 ns above the margin. Hold at the fast corner rose from +0.030 to +0.115
ns, above the target of +0.05 ns, with 180 more hold cells (1.08% of cell area against the limit
of 8%). Power without the pads fell by 1.14 mW, of which 1.06 mW in the clock network, and stays
2.61 mW below the goal. The repair buffers rose by 298: the slew rule adds slew buffers and the
rebuffering of slow nets, which the lower setup margin does not make up for, so the chip is not
less repaired than in release 2.0, against the expectation of the plan. On run G the stock values
read the fit figures given in the last rows but one; on run G's own global routes the fitted
values read 0.969, 60.6% and 0.571 (RedBox Specification, section 11.8).

6 Views
=======

``make views`` renewed every hand-off view, and ``make handoff`` committed the small ones before
the release commit from layout H3, so run H's rebuilt check compared them with its own build. The
LEF, the pad order and the scan chains view equal release 2.0's byte for byte: the outline, the
pads, their pins and the keep-out did not change, and the scan stitching after global placement
gave the same chains. The gate arrivals moved by up to 70 ps. Of the 960 Liberty arcs, 958 moved
with the new layout, the most the clock-to-output of ``scan_out[0]`` in ``shift`` at the slow
corner (1.107 ns earlier), and all 960 stay within the bounds of the arc comparison against flat
timing. Every view of run H, the GDS among them, has the checksum of layout H3's build. The
checksums stand in the RedBox Release Notes, section 10.

7 Not checked
=============

Sign-off's slew items stay open on the output pads' bond pads, as section 1 says, and ``make
slew-check`` stands in for them. The fit misses its share within 20% and its load ratio, and the
capacitance margin does not cover one net by the rule (RedBox Specification, sections 11.6 and
11.8). The repair comparison's global-route step still routes the placement again with the open
router instead of reading the flow's own global routes; the fit is judged on the flow's own
estimate. The stricter antenna deck that the kit's own deck passes was not run on this layout. A
crosstalk analysis is not available with the installed tools. Glitch power is left out of the
power figures, since the workload activity comes from a simulation without cell delays.
