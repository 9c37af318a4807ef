..
   -----------------------------------------------------------------------------
   closing-pass.rst  Closing pass to GDS and whole sign-off runs
   -----------------------------------------------------------------------------

============================================
Closing pass to GDS and a whole sign-off run
============================================

The chip was laid out and signed off in full from a clean checkout of commit ``4f611f1``, with
the build folder empty, by ``make signoff`` at the default of four threads. The run ended in
SIGNOFF PASS. A first closing run, from a clean checkout of ``7f61ba8``, had ended in SIGNOFF
FAIL on one electrical item, which the second run closes (section 2). The layout of each run
came out the same as the trial layout made from the same commit in a build of its own, DEF for
DEF. The figures of the second run stand in ``runs/signoff.csv``, which the run wrote.

.. image:: closing-pass.png
   :width: 480

1 Changes since the fourth pass
===============================

Each change below was made for a failing check, a mutant or a trial layout.

- Signal port terminals. The 48 signal ports now have their terminal on the Metal5 shape of
  their pad cell's ``pad`` pin, along the bond pad, in place of the bond pad's TopMetal2. The
  routing check's top layer item passes, LVS extracts the labels there, and bonding stays on the
  bond pads. The terminals are made at the floorplan, so the placed layout has them too.
- SRAM clock lead. The clock script plans a lead of 0.15 to 0.35 ns over the read-data flops and
  hangs an SRAM higher in its branch until it has it. The first form of the rule, without the
  upper bound, clocked ``ring_a`` 0.37 ns ahead and raised the CORE_CLK skew to 0.612 ns, and
  without the retry ``link_out`` kept 17 ps. The own clock check fails under 0.05 ns at the slow
  corner and 0.02 ns at the fast corner, and its new fault case ``clock_lead`` (12 ps at the fast
  corner) fails it.
- Flow constraints. Every stage of the flow now reads ``constraints/func.sdc`` itself, with
  propagated clocks once the tree stands, and the final report times the shift mode with
  ``constraints/shift.sdc`` (section 6).
- Repair margins. The setup margin of the repair rose from 0.3 to 0.5 ns, since the first trial
  of these changes ended at +0.137 ns after extraction. A capacitance margin of 15% came after
  the first closing run (section 2).
- Testbench. The resets run now checks the first ``tx_en`` after a soft reset of each port at
  the sixth transmit clock edge, with the clock held across the release, and catches mutant 29.
  The pending list is empty.
- Hand-off. ``make signoff`` extracts the parasitics in a sign-off run of their own, runs the
  own checks and ``make views`` on them, and then the whole run, whose ``rebuilt`` check
  compares the committed small views in ``handoff/`` with those just built.

2 First closing run
===================

The first closing run, at ``7f61ba8``, passed 29 checks, DRC with the extra rules, LVS and the
mutant check among them, and failed one.

::

    FAIL  electrical   17 of 19 items passed, 446 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5406/X
                 301.1 fF (at most 300)
    PASS  corners      12 of 12 items passed, 447 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
                  capacitance times 1.12 and 0.88
    PASS  mutants      2 of 2 items passed, 2560 s
    PASS  drc          3 of 3 items passed, 2581 s
    SIGNOFF FAIL redbox (not signed off): 29 passed; failed: electrical

The repair judges capacitance with the nominal wire capacitance, and sign-off takes 1.12 times
it at the slow corner, so a ``sg13g2_buf_1`` that the repair had left just under its limit ended
1.1 fF over it. The flow now keeps every load 15% under the limit (``CAP_MARGIN``), which covers
the 12%. Its worst slacks were setup +0.758 ns and hold +0.042 ns.

3 Second closing run
====================

The second closing run, at ``4f611f1``, ended in SIGNOFF PASS. The lines below are excerpts of
its report, with the sign-off command's own notes shortened.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed, 1752 s
            pass drop/VDD 1.1082 % (at most 3), 13.3 mV
            pass drop/VSS 1.0041 % (at most 3), 12 mV
    PASS  routing      6 of 6 items passed
            pass top_layer 0 nets above Metal5
    PASS  lvs          26 of 26 items passed, 1049 s
            pass top/redbox compared 122210 instances, 40497 nets and 52 ports
    PASS  mutants      2 of 2 items passed, 2442 s
            pass all 86.667 % (at least 85), 26 of 30 caught
            pass control 100 % (at least 70), 20 of 20 caught
    PASS  drc          3 of 3 items passed, 2401 s
            note: not counted: 933 markers inside black boxes, where a bond
                  pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redbox: 30 passed; not applicable: frozen, levels, faults, record

The worst path of each mode and corner after extraction is given in the following table. Every
path is clocked by CORE_CLK at both ends, and ``scan_lockup_3`` is a lockup latch open on the
low phase.

=====  ======  =====  =======  ========================================  =========================================
Mode   Corner  Check  Slack    Start                                     End
=====  ======  =====  =======  ========================================  =========================================
func   slow    setup  +0.466   u_core.u_engine.stage3[0]                 u_core.u_engine.tie_pointer[1]
func   slow    hold   +0.199   u_core.u_port_b.u_manager.                u_core.ring_a.u_macro
                               ring_write_data[5]
func   fast    setup  +3.962   u_core.u_port_c.u_parser.                 scan_lockup_3
                               source_address[36]
func   fast    hold   +0.044   u_core.u_port_c.u_link_in.                u_core.link_in.u_macro
                               link_in_read_address[4]
shift  slow    setup  +1.343   rst_n (input port)                        u_core.u_port_a.u_parser.key_register[30]
shift  slow    hold   +0.199   u_core.u_port_b.u_manager.                u_core.ring_a.u_macro
                               ring_write_data[5]
shift  fast    setup  +5.632   rst_n (input port)                        u_core.u_port_a.u_parser.key_register[30]
shift  fast    hold   +0.044   u_core.u_port_c.u_link_in.                u_core.link_in.u_macro
                               link_in_read_address[4]
=====  ======  =====  =======  ========================================  =========================================

Power was 40.5 mW at the typical corner on the workload activity, 8.0 mW of it in the pads.
The pads took 6.0 mW in the fourth pass, and most of the rise of 2.2 mW is theirs. The cause,
likely the extracted load of the port nets now that their terminals sit on the pad pins, was not
looked into. The global route ended with no overflow and the router with no violation.

4 Before and after
==================

The main figures of the fourth pass and of both closing runs are given in the following table.

==============================  ============  ==============  ==============
Figure                          Fourth pass   Closing run 1   Closing run 2
==============================  ============  ==============  ==============
Verdict                         OPEN          FAIL            PASS
Setup slack, ns                 +0.571        +0.758          +0.466
Hold slack, ns                  +0.063        +0.042          +0.044
Mutants caught                  25 of 30      26 of 30        26 of 30
Ports above Metal5              48            0               0
Pins over capacitance limit     0             1               0
CORE_CLK skew, slow, ns         0.403         0.497           0.451
Least SRAM clock lead, slow ns  0.006         0.173           0.158
Hold buffers, % of cell area    1.10          1.16            0.97
Cell area, um2                  705,867       707,808         704,303
IR drop VDD / VSS, %            1.11 / 0.99   1.12 / 1.00     1.11 / 1.00
Power, mW                       38.3          40.4            40.5
==============================  ============  ==============  ==============

5 The project's own checks
==========================

Every own check passed on the layout of the second run with the parasitics of its extraction
run. The figures are given in the following table against the targets of the specification.

=========================================  =========================  ==============================
Check                                      Target                     Measured
=========================================  =========================  ==============================
CORE_CLK insertion, slow                   3.5 ns or less             1.801 to 2.252 ns
CORE_CLK skew, slow and fast               0.6 ns or less             0.451 and 0.236 ns
Trunk arrival at the five gates, slow      1.6 ns or less             0.963 to 0.998 ns
Trunk spread, slow and fast                0.15 ns or less            0.035 and 0.024 ns
Port clocks insertion, slow                3.5 ns or less             0.780 to 1.273 ns
Port clocks skew, slow and fast            0.5 ns or less             0.061 ns or less
REFCLK_C tree, slow                        1.0 to 1.8 ns              1.211 to 1.273 ns
SRAM clock lead over read-data flops       0.05 ns slow, 0.02 fast    0.158 and 0.067 ns or more
CORE_CLK flops behind a regional gate      85% or more                98.3%, every enable met
Hold buffers                               under 8% of cell area      0.97%
Starting utilization                       54% within 2 points        54.01%
DC current density, worst strap            within the LEF             92.0%, Metal3 and Metal5
Scan shift through the four chains         every bit                  256 of 256 in each chain
Four-state reset simulation                no unknown control output  none unknown
=========================================  =========================  ==============================

The SRAM clock leads after extraction are given in the following table. The flow's estimate
planned each between 0.15 and 0.35 ns, and ``ring_b`` stayed at 0.144 ns because the net above
it was full. The SRAM read paths had 0.678 ns (``link_out``) to 0.953 ns of setup slack at the
slow corner.

==========  ==========  ==========
SRAM        Slow ns     Fast ns
==========  ==========  ==========
link_in     0.163       0.077
link_out    0.162       0.077
ring_a      0.191       0.076
ring_b      0.158       0.067
state       0.183       0.090
way0        0.339       0.157
way1        0.190       0.088
way2        0.329       0.159
way3        0.189       0.088
==========  ==========  ==========

6 Flow reports against sign-off
===============================

Every stage now times with the functional constraint file itself, so the scan-data bounds that
the file adds once scan flops exist are in every stage's timing, and the final report covers the
shift mode with its own file. The flow's final report gives a worst slack of -1.46 ns on a
shift-mode path from ``rst_n`` and -0.40 ns on the RMII output ``rmii_c_tx_en``, paths that
sign-off also times (+1.343 and +1.645 ns there). The two differ because the
flow's extraction puts 1.6 to 1.9 pF on each port net (the bond pad and the pad pin's metal
stack), where sign-off's extraction gives about 0.24 pF. The input slew at the pad then reads
2.4 ns in the flow against 0.4 ns in sign-off, and the pad's delay 2.4 ns against 0.17 ns.
Inside the core the flow's report is optimistic instead. Its worst CORE_CLK path, an SRAM read
of ``ring_b``, has +0.71 ns, where sign-off's worst is +0.466 ns on an engine path, since the
flow extracts at nominal RC and sign-off at 1.12 times the capacitance for the slow corner.
Neither difference was acted on, and the repair margins of the flow allow for the second.

7 Pad budgets
=============

The MII and RMII budgets are constrained as input and output delays at the port, on the board
side of the pad cell, so the pad cell's own delay is spent inside them. The paths below come
from the port path report (``scripts/port_paths.tcl``) at the slow corner, with the extracted
parasitics and the board driver and load of the constraints.

::

    MII A input, setup
      30.000  input external delay            mii_a_rxd[0], RXCLK_A
      31.109  pad_mii_a_rxd0/p2c              0.862 ns in the input pad
      u_core.u_port_a.u_mii_rx.rxd_sample[0]/D                 slack  6.944
    MII A output, setup
      pad_mii_a_tx_er/pad                     4.738 ns in the output pad into 10 pF
      mii_a_tx_er (out), -15.000 output external delay, TXCLK_A slack 17.248
    RMII C input, setup
      14.000  input external delay            rmii_c_crs_dv, REFCLK_C
      15.091  pad_rmii_c_crs_dv/p2c           0.844 ns in the input pad
      u_core.u_port_c.u_rmii_rx.crs_sample/D                   slack  4.243
    RMII C output, setup
       1.973  u_core.u_port_c.u_rmii_tx.rmii_c_tx_en/Q, then 2.9 ns of hold delay cells
       9.755  pad_rmii_c_tx_en/pad            4.833 ns in the output pad into 10 pF
      rmii_c_tx_en (out), -8.000 output external delay         slack  1.645

The worst margins of each interface are given in the RedBox Integration Notes, section 5.2, and
the RedBox Specification, section 11.4.

8 Placement against the plan
============================

Each unit's placed cells against its planned region (RedBox Specification, section 10.2) are
given in the following table, from ``make placement-regions`` on the layout of the second run.
In plan is the share of the unit's cells inside its region, fill the unit's cell area over the
region's area, and off the distance of the centroid from the region in um.

==========  =====  ==========  ================  =======  =====  ====
Unit        Cells  Area um2    Centroid um       In plan  Fill   Off
==========  =====  ==========  ================  =======  =====  ====
u_port_a    5,355  113,033     (858.9, 990.4)    88.5%    0.19   0
u_port_b    5,321  112,754     (1326.7, 983.8)   28.7%    0.19   499
u_port_c    6,292  138,381     (1243.7, 982.8)   14.8%    1.25   223
u_engine    2,234  40,387      (1381.0, 1644.7)  99.5%    0.10   0
u_config    7,680  148,168     (2080.0, 1088.1)  13.4%    0.57   255
==========  =====  ==========  ================  =======  =====  ====

The engine band, the SRAM wrappers and the pad-side flops follow the plan. The middle column of
the plan cannot hold port C, which needs 1.25 times its channel, and the configuration unit,
which would fill its column to 0.57 against a placement density of 0.60, so the placer put the
configuration unit in the east and spread port C over the west and the middle. Port B's egress
(centroid 985, 965) and read arbiter follow their strongest connections to ``ring_a``'s manager
and ``link_in``, about 1.2 mm west of ``ring_b``, which they read (mean reach 959 um, at most
1,579 um). Timing is met with margin on those paths, so the floorplan was not changed. A later
revision would size the middle column by area and give port B's egress a region above
``ring_b``.

9 Not checked
=============

The ECO stage was not run, since sign-off found nothing to repair on the second run's layout.
The flow's own timing report was read but not made to agree with sign-off on the port nets
(section 6). The Liberty views were compared with flat timing on three arcs of each view only.
The GDS repeats a rebuild only up to the write times that it records, so its checksum changes
with each build, while every other view repeats exactly.
