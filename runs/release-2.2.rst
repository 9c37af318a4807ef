..
   -----------------------------------------------------------------------------
   release-2.2.rst  Repair accounting, trial layouts and release runs of version 2.2
   -----------------------------------------------------------------------------

===========
Release 2.2
===========

Release 2.2 is commit ``a11a02e``. It lays release 2.1's RTL out anew on the same plan, with every
repair buffer and every sizing the work of a step that the plan governs, and a recovery of what
sign-off does not need (RedBox Specification, section 11.9). The synthesized netlist is release
2.1's byte for byte. From a clean checkout of ``a11a02e`` in a folder beside the locked limits,
with the build folder empty, ``make signoff views`` synthesized the RTL, laid the chip out at four
threads, extracted it, ran the project's checks, built the views and ran the whole sign-off of
``redbox``, which ended in SIGNOFF OPEN (run I). ``signoff run signoff/redbox.toml --release --out
build/signoff/release`` then ran on the same checkout and build and ended in SIGNOFF FAIL.

.. image:: release-2.2.png
   :width: 480

The picture is the routed layout of run I (``scripts/layout_picture.tcl`` on the routed DEF of
layout I4, which equals run I's byte for byte, with the region table), with the cells coloured by placement density.

1 Accounting
============

``make repair-trace`` (``scripts/repair_trace.py``, commit ``70ab446``) traced each repair buffer
and hold cell of run H's layout through the DEFs that the flow writes beside its stage databases,
from run H's own build of ``ff13fb5``, before any flow change. Its table is
``repair-trace-2.1.txt`` beside this record, and each cell with its step, master, area, sign-off
slack, slew and load is in ``repair-trace-2.1-cells.tsv``. Slack is OpenSTA's on sign-off's
extraction with the project's constraints, the worst of both modes (setup at the slow corner, hold
at the fast one).

::

    step                         kind       cells  area um2 setup min  median  >=1ns hold min slew max  median load med  max fF
    floorplan                    rebuffer     281    1554.9     1.146   3.497    281    0.299    0.572   0.250    34.45  118.10
    global placement             rebuffer    4732   35594.9     1.146   5.117   4732    0.092    0.786   0.284    45.19  471.56
    placement repair             fanout       540    3969.9     1.279   4.080    540    0.207    0.556   0.280    44.31  171.04
    placement repair             max_cap        2      47.2     0.639   0.647      0    2.338    0.067   0.063    54.03   58.02
    placement repair             max_slew     187    2064.8     1.512   5.471    187    0.138    0.630   0.243    52.65  285.17
    clock tree and its repair    hold         540    6646.1     1.813   6.913    540    0.083    0.225   0.058     3.98   28.50
    clock tree and its repair    rebuffer     525    3875.6     0.655   4.065    521    0.168    0.654   0.273    42.41  370.74
    global-route repair          fanout       199    1531.4     1.341   4.708    199    0.148    0.767   0.179    28.16  130.09
    global-route repair          hold          60     763.9     1.813   6.811     60    0.124    0.594   0.054     3.75   99.86
    global-route repair          max_cap        7     165.1     0.640   0.746      0    2.256    0.068   0.056    45.69   58.34
    global-route repair          max_slew     178    2010.4     2.598   5.311    178    0.156    0.962   0.192    42.76  240.60

    Cells sized by each step (same name and output net, new master):
      floorplan                    down     248
      floorplan                    up         6
      global placement             down      39
      global placement             up       254
      placement repair             down      44
      placement repair             up       522
      clock tree and its repair    down    1045
      clock tree and its repair    up       444
      global-route repair          down      74
      global-route repair          up       364

The floorplan's repair and the placer's virtual repair stood for 5,013 of the 6,651 repair buffers
(38,150 um2), every one on a path with more than 1.1 ns of setup slack at sign-off. The routed
layout had no repair of its own. The timing-driven placer removed all 1,376 buffers standing before
it (its log line RSZ-0026), so its buffers are its own; the floorplan's 281 cells are inverter
pairs, which it does not remove.

2 Flow
======

Each change names the rows of the table above that it removes.

* The floorplan's timing repair is dropped and synthesis' buffers are removed in its place
  (row "floorplan", 281 cells, and its 254 sizings).
* The timing-driven placer keeps none of its virtual repair (row "global placement", 4,732 cells,
  and its 293 sizings).
* Placement repairs design rules alone, as before (its rows stay, and grow by the trees that the
  placer had built).
* The clock tree repair is the first setup and hold repair, as before.
* The global-route repairs run in the flow's hook: design rules with ``scan_en`` and ``test_mode``
  free, setup and hold, design rules again, then the recovery (``flow/recover.tcl``).
* Margins by the specification's rule: setup 0.12 ns from I1's comparison, capacitance 34% from
  H3's; hold 0.15 ns and slew 20% stay.
* The tree builder aims the clock leaves at 120 ps in place of the libraries' 83.6 ps, and an SRAM
  whose move up its tree would lead by more than the maximum gets one or two small buffers before
  its clock pin.

3 Trial layouts
===============

Each layout was built from the floorplan to the filled GDS at four threads from run H's
synthesized netlist (run I's synthesis gave the same netlist again byte for byte), and judged with sign-off's slack, electrical,
power and placement checks run alone, ``make slew-check``, the project's checks where named, and
on I1 and I4 the repair comparison and the repair trace. Global routing ended with at most two
congested gcell edges with free tracks, and the detailed route with no violation.

==================================  ============  ============  ============  ============
Figure                              I1            I2            I3            I4 (run I)
==================================  ============  ============  ============  ============
Setup margin, capacitance margin    0.24 ns, 24%  0.12 ns, 34%  0.12 ns, 34%  0.12 ns, 34%
Design repair after timing repair   no            yes           yes           yes
Clock leaves aimed at               83.6 ps       83.6 ps       120 ps        120 ps
SRAM lead buffers                   no            no            no            yes
Repair buffers (make repair-cells)  5,973         5,877         5,801         5,917
Hold cells                          613           658           610           598
Setup, worst, func slow             +0.446 ns     +0.758 ns     +0.535 ns     +0.682 ns
Hold, worst, fast                   +0.122 ns     +0.129 ns     +0.115 ns     +0.092 ns
Worst data-net slew, slow           1.040 ns      0.940 ns      0.860 ns      1.000 ns
Power, total (clock)                30.15 mW      31.11 mW      29.51 mW      29.52 mW
                                    (9.124)       (10.093)      (8.536)       (8.543)
Placed cells, sign-off              not run       40,664        40,464        40,579
Cell area, sign-off                 not run       707,231 um2   701,420 um2   703,107 um2
Clock check                         not run       not run       failed        passed
==================================  ============  ============  ============  ============

I1 took the plan's flow with release 2.1's margins: no floorplan repair, no virtual repair kept by
the placer, the global-route repairs and the recovery in the flow's hook. It removed the two rows
of the accounting that no margin governs, and its repair buffers fell from 6,651 to 5,973, but
``make slew-check`` failed at the slow corner on one pin:

::

    slew_check func slow: limit 1.0 ns; worst data-net slew 1.040 ns at hold53535/A; 1 pins over the limit
    FAIL slew_check: 1 pins over 1.0 ns in func at slow, first hold53535/A 1.040 ns

The hold repair on global routes had put that cell on a net after the last design repair, and
timing repair keeps no slew margin; the global-route step now repairs design rules once more after
it. I1's comparison gave +0.068 ns of setup optimism on near endpoints, so by the rule the setup
margin became 0.12 ns, and the capacitance margin took the 34% that H3's comparison had asked for,
since I1 matched no net that sign-off loads to half its limit. Its power was 30.15 mW (25.19 mW
without the pads), 0.21 mW over run H, 0.20 mW of it in the clock network.

I2 passed the slew check (0.94 ns at worst) and timing, but read 31.11 mW: its clock network took
10.093 mW, 1.17 mW over run H's, and its cell area 707,231 um2, over run H's 705,128 um2. The tree
builder had aimed the leaves at the libraries' pace of 83.6 ps and put 112 ``buf_16`` in the tree
where run H had 59. I3 aimed them at 120 ps, under sign-off's limit of 150 ps at the typical
corner, and met every figure of the plan but one: the clock check failed on one SRAM's lead.

::

    sram      u_core.ring_b.u_macro/B_CLK              clock 2.082 ns    32 read flops from 2.090 ns   lead  0.008 ns
    FAIL clock_tree: u_core.ring_b.u_macro leads its read data flops by 0.008 ns, under 0.05

The clock script could not hang that SRAM one stage higher: the move over its long leaf net gave
more than the 0.35 ns maximum, and it was taken back. The script now puts one or two small buffers
before such a pin to take the excess back. A first version, a copy of the driver above a full net,
left the same layout unchanged (its case did not arise) and was replaced before I4. I4 passed
every check run but sign-off's slew items on the output pads' bond pads, and is the layout of run
I; its comparison is in ``repair-margins-2.2.txt``, its repair table in ``repair-trace-2.2.txt`` and
its fit check in ``fit-check-2.2.txt`` beside this record.

The following trials were judged at global route or on a routed layout without becoming the
release, and each is named in the RedBox Specification, section 11.9, where it bears on the count
of 4,000 repair buffers:

=========================================================  =======================================
Trial                                                      Result
=========================================================  =======================================
Clock tree repair on failing paths alone (``-few_cells``)  7,011 repair buffers on global routes;
                                                           four endpoints left at -1.444 ns
Timing repairs that remove no buffer                       6,787 on global routes: the placement's
(``SKIP_BUFFER_REMOVAL``)                                  trees for ``scan_en`` and the resets
                                                           were buffered again (603 and 220 more)
Drivers sized up ahead of buffering at placement           4,887 at placement (5,285), 6,186 on
                                                           global routes; 6,451 with the above
Placement density 0.70 (0.60)                              5,271 at placement (5,285)
Placement repair planning all nets anew                     no change at placement
(``-pre_placement``)
Buffer pruning off in the repair                           no change
Registers lined up for their clock in placement            30.33 mW (I2's flow), 29.20 mW (I3's
(``set_opt_config -area_per_power 1``)                     flow) but 706,520 um2 of cells
Less area for slack (``-area_per_period 0.6``, I3's flow)  CORE_CLK skew 0.606 ns (0.6)
Clock leaves aimed at 110 ps (I3's flow)                   ``make slew-check`` failed: 1.030 ns at
                                                           ``load_slew48643/A``, slow corner
=========================================================  =======================================

4 Sign-off runs
===============

Run I, from a clean checkout of ``a11a02e``, ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  placement    3 of 3 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  rtl          6 of 6 items passed, 690 s
    OPEN  electrical   13 of 19 items passed, 764 s
    PASS  slack        39 of 39 items passed, 774 s
    PASS  clocks       22 of 22 items passed, 868 s
    PASS  sdc          27 of 27 items passed, 869 s
    PASS  bench        20 of 20 items passed, 772 s
    PASS  lvs          26 of 26 items passed, 1495 s
    PASS  power        8 of 8 items passed, 3189 s
    PASS  ir           2 of 2 items passed, 3334 s
    PASS  gatesim      24 of 24 items passed, 3616 s
    PASS  drc          3 of 3 items passed, 3766 s
    PASS  mutants      2 of 2 items passed, 4046 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN redbox (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The lines above are a selection. The other 13 checks (design, size, structure, antenna,
crossings, grid, parasitics, corners, constrained, exceptions, coverage, routing and macros)
passed as well. The six open items of the electrical check are its slew items, each over only on
the 19 output pads' bond pads:

::

    fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_pad_mii_a_tx_en/pad 2.812 ns (at most 1), ... [open: tool: ...]
    fail slew/func/typ_1p20V_25C: 19 pins over; worst IO_BOND_pad_rmii_c_txd0/pad 1.835 ns (at most 1), ... [open: tool: ...]
    fail slew/func/fast_1p32V_m40C: 19 pins over; worst IO_BOND_pad_rmii_c_txd0/pad 1.298 ns (at most 1), ... [open: tool: ...]

and the same in ``shift``. ``make slew-check`` in the same ``make signoff`` passed in both modes at
all three corners, the worst data net at 1.000 ns at the slow corner (``rebuffer52585/A``, on the
scan enable's tree), none over 0.6 ns at the typical and fast corners. Among the items, the goal
on power without the pads reads ``core_power_mw | 24.565 (at most 27.6)``, power ``29.52 mW on the
run test=workload, mode func, corner typ_1p20V_25C`` with 100% of 134,570 pins annotated, the
mutant check 26 of 30 and 19 of 20 in control, as in release 2.1, the coverage
97.9% of lines and 97.2% of branches, the IR drop 0.18% on VDD and 0.19% on VSS, and the DRC deck
ran 863 rules, the extra rules among them. Sign-off's synthesized cell count is 28,202 (as for
release 2.1), and it placed 40,579 cells in 703,107 um2 with 2.928 m of signal wire and 285,733
vias. The whole run took 67 minutes, and ``make signoff views`` took 1 h 35 min from the empty
build folder, with no failed step.

The project's checks in the same ``make signoff`` passed: the clock trees and gate coverage at
both corners, hold buffers (598 cells, 1.11% of cell area), utilization (53.29%), the slew check,
scan shift through all four chains, placement regions (99.9% to 100.0% of each unit's cells
inside), four-state reset of the synthesized netlist and current density (29.3% of the limit at
worst, on Metal1).

The release run on the same checkout and build ended as follows.

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 137 s
    FAIL  electrical   13 of 19 items passed, 483 s
            fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_pad_mii_a_tx_en/pad 2.812 ns (at most 1), ... [open: tool: ...]
    PASS  slack        39 of 39 items passed, 541 s
    PASS  lvs          26 of 26 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 2021 s
    PASS  mutants      2 of 2 items passed, 2719 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL redbox (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The release bars let nothing stand open, so the six slew items that ``signoff/pending`` holds in
run I fail here; every other check passed (the 21 not shown among them), and frozen, levels and
faults had nothing to judge. Its DRC ran 591 rules, without the kit's extra rules, which sign-off
leaves out of a release run of over 10,000 cells, and its record check found run I's figures in
``signoff.csv``. It took 45 min. CI on a clean clone of ``a11a02e`` passed in 9 min 27 s with an
empty HOME.

5 Before and after
==================

The figures of run H and run I are compared in the following table. Timing is sign-off's after
extraction, the worst late check (setup, recovery, outputs) and the worst early check (hold,
removal, outputs) of each mode and corner. Clock figures are the project's clock check on the
extracted parasitics, from the clock pad, without the OCV derates. Repair cells are those of
``make repair-cells`` on each routed layout, and the steps those of ``make repair-trace``.

==================================  ======================  ======================
Figure                              Run H (2.1)             Run I (2.2)
==================================  ======================  ======================
Setup, func, slow                   +0.661 ns               +0.682 ns
Setup, func, typical                +3.662 ns               +3.598 ns
Setup, func, fast                   +3.908 ns               +3.874 ns
Setup, shift, slow                  +2.042 ns               +2.162 ns
Setup, shift, typical               +4.427 ns               +4.488 ns
Setup, shift, fast                  +5.808 ns               +5.827 ns
Hold, func, slow, typical, fast     +0.366, +0.222, +0.115  +0.377, +0.224, +0.121
Hold, shift, slow, typical, fast    +0.366, +0.222, +0.115  +0.377, +0.222, +0.092
TNS, every mode and corner          0.00 ns                 0.00 ns
Data-net slew, worst, slow          0.96 ns                 1.000 ns
Data pins over 1.0 ns, slow,        0, 0, 0                 0, 0, 0
typical, fast
Power, total                        29.95 mW                29.52 mW
Power without pads                  24.99 mW                24.57 mW
- clock                             8.927 mW                8.543 mW
- sequential                        10.380 mW               10.340 mW
- combinational                     0.708 mW                0.711 mW
- macros (SRAMs)                    4.972 mW                4.971 mW
- leakage (in the groups above)     0.012 mW                0.012 mW
Power, pads                         4.96 mW                 4.96 mW
Placed cells, without fill          41,123                  40,579
Cell area (sign-off)                705,128 um2             703,107 um2
Cells and area (make repair-cells)  38,161, 689,006 um2     37,620, 687,001 um2
Repair buffers                      6,651, 50,814 um2       5,917, 49,112 um2
- rebuffer                          5,538, 41,025 um2       1,306, 8,432 um2
- fanout                            739, 5,501 um2          719, 5,450 um2
- slew                              365, 4,075 um2          3,146, 29,816 um2
- capacitance                       9, 212 um2              746, 5,414 um2
Hold cells                          600, 7,410 um2 (1.08%)  598, 7,648 um2 (1.11%)
Repair buffers by step: floorplan,  281, 4,732, 729, 525,   none, none, 4,324,
placement, placement repair, clock  384                     1,306, 287
tree, global routes
Cells sized by step: floorplan,     254, 293, 566, 1,489,   none, none, 164, 1,477,
placement, placement repair, clock  438                     346
tree, global routes
Signal wire                         2.982 m                 2.928 m
Vias                                289,682                 285,733
CORE_CLK insertion, slow            1.769 to 2.258 ns       1.890 to 2.342 ns
CORE_CLK skew, slow and fast        0.489 and 0.189 ns      0.452 and 0.224 ns
Trunk arrivals, slow                1.004 to 1.039 ns       0.990 to 1.053 ns
Trunk spread, slow and fast         0.035 and 0.018 ns      0.062 and 0.027 ns
Port clocks, insertion and skew     1.153 ns, 0.023 ns      1.017 ns, 0.027 ns
SRAM clock lead, slow and fast      0.149 and 0.062 ns      0.124 and 0.049 ns
Clock tree builder's cells          912 (59 buf_16)         853 (68 buf_16)
Static IR drop, VDD and VSS         0.21% and 0.19%         0.18% and 0.19%
DC current density, worst segment   28.0% of the limit      29.3% of the limit
Setup margin, hold, capacitance,    0.24 ns, 0.15 ns, 24%,  0.12 ns, 0.15 ns, 34%,
slew                                20%                     20%
Margins by the rule from the        0.16 ns, 0.15 ns, 34%,  0.28 ns, 0.15 ns, 28%,
layout's own comparison             20%                     25%
Fit on global routes, slow:         0.994, 62.4%, 0.667     0.994, 65.0%, 0.782
median, within 20%, lowest load
ratio
DRC rules run, closing run          863                     863
==================================  ======================  ======================

Power without the pads fell by 0.42 mW: 0.38 mW in the clock network, whose leaves are aimed at
120 ps in place of the libraries' 83.6 ps (853 cells of the tree builder against 912; on I2, at
83.6 ps, the network took 10.09 mW), and 0.04 mW in the sequential group; the combinational group rose by 0.003 mW and the SRAMs and leakage
stayed. The placed cells fell by 544 and the cell area by 2,021 um2, while the repair buffers fell
by 734 and their area by 1,702 um2; hold cells stayed at 598 (600). The repair buffers are now
named after the design rule that placement repairs (slew, capacitance and fanout) in place of the
placer's rebuffers, and the clock tree repair's 1,306 rebuffers replace 1,114 of placement's
buffers that it removed while sizing. Setup at the slow corner rose by 0.021 ns with a setup
margin half as large, and hold at the fast corner fell to +0.092 ns in ``shift``, above the
target of +0.05 ns. The margins of the last row but two follow the rule of the RedBox
Specification, section 11.6, from each layout's own comparison; release 2.2 was laid out with
the values of the row above it.

6 Views
=======

``make views`` renewed every hand-off view, and ``make handoff`` committed the small ones before
the release commit from layout I4, so run I's rebuilt check compared them with its own build. The
LEF, the pad order and the scan chains view equal release 2.1's byte for byte: the outline, the
pads, their pins and the keep-out did not change, and the scan stitching after the first global
placement, which the dropped repairs do not reach, gave the same chains. The gate arrivals moved
by up to 14 ps (port C's gate 0.990 ns against 1.004 ns at the slow corner, port A's 1.053 ns
against 1.039 ns). All 960 Liberty arcs moved with the new layout, the most the clock-to-output
of ``scan_out[0]`` in ``shift`` at the slow corner (1.270 ns later), and all 960 stay within the
bounds of the arc comparison against flat timing. Every view of run I, the GDS among them, has the checksum of layout I4's build. The checksums stand in the RedBox
Release Notes, section 11.

7 Not checked
=============

Sign-off's slew items stay open on the output pads' bond pads, and ``make slew-check`` stands in
for them; the retry with sign-off 1.6d on layout I1, with two bond pads listed under
``[[timing.macro_pin]]`` in a scratch copy of the configuration, ended as before:

::

    ERROR electrical   0 of 1 items passed, 194 s
            error run: [[timing.macro_pin]] IO_BOND_pad_mii_a_txd0/pad matches no macro or pad pin (INSTANCE/PIN)

The target of 4,000 repair buffers is not met (RedBox Specification, section 11.9). The worst data
net reads 1.000 ns at the slow corner, at the rule, on the scan enable's tree (``rebuffer52585/A``;
the net that drives it reads 0.782 of its extracted load on global routes), and a trial with
the clock leaves at 110 ps read 1.030 ns on another net: the slew margin of 20% leaves no room,
and by I4's comparison the next layout takes 25%. The setup margin in use does not cover the clock
tree step's optimism on near endpoints by the rule (RedBox Specification, section 11.6). The fit
misses its share within 20% and its load ratio as in release 2.1. The recovery judges every net
that it changes with ``scan_en`` and ``test_mode`` free, but times setup and hold under the
modes' case analysis, since with ``test_mode`` free both clocks of every test multiplexer reach
the port flops and the asynchronous groups read -8.46 ns that no mode has. The trace of a cell to
its step goes by instance and net names; a cell that a step removed and a later step made again
under both freed names would count as the earlier step's. The slack figures of the trace are
OpenSTA's on sign-off's extraction, not sign-off's own report. The stricter antenna deck that the
kit's own deck passes was not run on this layout. A crosstalk analysis is not available with the
installed tools. Glitch power is left out of the power figures, since the workload activity comes
from a simulation without cell delays.
