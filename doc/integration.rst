########################
RedBox Integration Notes
########################

The RedBox is delivered as one hardened chip, ``redbox``, with its own pad ring and seal ring. It
is a single flat level in IHP SG13G2 with 72 pads and nine SRAMs, timed for a core supply of 1.08
to 1.32 V, a pad supply of 3.0 to 3.6 V and -40 to 125 C. Its pins and registers are specified in
the RedBox Interface and its function in the RedBox Specification.

Every measured figure stands in a table with the run that made it. Run C is the closing pass to
GDS and its whole sign-off run, laid out and signed off at commit ``4f611f1`` (run record
"Closing pass to GDS and a whole sign-off run"), together with the project's own reports on that
run's layout and extracted parasitics. Run C is the layout of release 1.0. Run D is the closing
run of release 1.0.1 (run record "Release run of version 1.0.1"). Its cells, their places and
its signal wiring are those of run C; only the supply terminals and the keep-out's routing
blockages in the routed DEF differ, and its extracted parasitics are the same files. Figures
that run D changed (the static IR drop, the views) are marked D.

Run E is the closing run of release 1.1 (run record "Release 1.1"), laid out and signed off from a
clean checkout of commit ``5f6a964``. Its layout is layout E10 of that record, with a denser metal
fill in the GDS. It adds register clock gating below the
regional gates of the three ports, a placement region for each of the five logic units, new repair
margins (0.75 ns of setup slack and 30% of capacitance), an AND gate at the end of each scan chain
that holds ``scan_out`` low in functional mode, and new balance steps in the clock trees. Its
figures are marked E. The pins, the outline, the pad ring, the keep-out, the supply terminals and
the LEF abstract are those of run D, and the LEF and the pad order view are byte for byte those of
run D, so the figures of those keep the letter of the run that measured them.

Run F is the closing run of release 1.2 (run record "Release 1.2"), a functional ECO on the
routed database of run E. Run G is the closing run of release 2.0 (run record "Release 2.0"),
signed off from a clean checkout of commit ``3bd9374``. Release 2.0 handles 802.1Q-tagged
frames in HSR and PRP as IEC 62439-3 does (RedBox Interface, sections 2 and 6), and its chip is
laid out anew on the frozen plan with the flow of release 1.1: the same outline, pads and pad
order, SRAM placement, placement regions, power grid, clock trunk, gates and scan. Its figures
are marked G. The LEF and the pad order view equal those of release 1.2 byte for byte, so the
figures of those keep the letter of the run that measured them.

Run H is the closing run of release 2.1 (run record "Release 2.1"), signed off from a clean
checkout of commit ``ff13fb5``. Release 2.1 keeps release 2.0's RTL and function and lays it out
anew on the same plan, with every data net held to 1.0 ns of slew, wire estimates fitted to
sign-off's extraction and new repair margins (RedBox Specification, sections 11.6 to 11.8). Its
figures are marked H. The LEF, the pad order view and the scan chains view equal those of release
2.0 byte for byte.

Run I is the closing run of release 2.2 (run record "Release 2.2"), signed off from a clean
checkout of commit ``a11a02e``. Release 2.2 keeps release 2.1's RTL, netlist and function and lays
it out anew on the same plan, with every repair buffer the work of a step that the plan governs
(RedBox Specification, section 11.9). Its figures are marked I. The LEF, the pad order view and
the scan chains view equal those of release 2.1 byte for byte.

Run J is the closing run of release 2.3 (run record "Release 2.3"), laid out and signed off from a
clean checkout of commit ``06ff505``. Release 2.3 mends six faults of release 2.2's RTL, in the
receive MACs at their release and on ``rx_er`` in the preamble, in the transmit MACs' gap after a
reset, and in counters C-7, 9 and C-10. Its chip is laid out anew on the same plan with repair
margins of 0.28 ns for setup, 0.15 ns for hold, 28% for capacitance and 25% for slew (RedBox
Specification, section 11.6), and its netlist holds 6,080 flops in place of 6,086. Its figures are
marked J. The LEF and the pad order view equal those of release 2.2 byte for byte. Every figure
measured on the layout is that of run J.

================
1 Hand-off views
================

``make views`` builds the views from the signed-off layout and the parasitics of its sign-off
run into ``build/views``. The small text views are also committed in ``handoff/``, and
``SHA256SUMS`` holds the checksum of every view. The views are given in the following table.

==========================  ==============================  ================================================================
View                        File                            Contents
==========================  ==============================  ================================================================
GDS                         ``redbox.gds``                  The whole die with pad ring, seal ring and fill, as signed off.
Netlist                     ``redbox.v``                    Routed netlist with pad cells, scan chains, clock tree and repair
                                                            cells, without supply pins.
Netlist with supply pins    ``redbox_supply.v``             The same with supply pins, and with the antenna diodes, pad
                                                            fillers and corners that LVS compares.
LEF                         ``redbox.lef``                  Abstract of the die with its port terminals (each supply pad's
                                                            bond pad among them) and an obstruction over the die on every
                                                            layer, open over the keep-out on Metal1 to Metal5 and Via1 to
                                                            Via4 (section 8).
Liberty, late               ``redbox_MODE_CORNER.lib``      Timing model of the pins with the latest clock-to-output
                                                            delays, MODE ``func`` or ``shift`` and CORNER ``slow`` or
                                                            ``fast`` (section 5.4).
Liberty, early              ``redbox_MODE_CORNER_min.lib``  The same with the earliest clock-to-output delays.
SPEF                        ``redbox_CORNER.spef``          Parasitics at the slow and fast corners, from the extraction run
                                                            of sign-off, without the extraction date.
SDC                         ``func.sdc``, ``shift.sdc``     Constraints of the two modes, as signed off.
Pad order                   ``redbox_pads.txt``             Pads of each side in order, each with master, port and the centre
                                                            of its bond pad in um, from the routed layout.
Gate arrivals               ``gate_arrivals.txt``           CORE_CLK arrival at the five regional gates and their spread at
                                                            both corners, after extraction (section 5.3).
Scan chains                 ``redbox_scan_chains.txt``      For each chain its scan_in and scan_out, its length, its runs of
                                                            flops by clock and clock tree, and its lockup latches.
Arc comparison              ``redbox_arcs.txt``             Every arc of the eight Liberty views, as read and as timed,
                                                            against flat timing of the layout.
Checksums                   ``SHA256SUMS``                  SHA-256 of the sixteen released views.
==========================  ==============================  ================================================================

The small views (LEF, pad order, gate arrivals, scan chains and arc comparison) are kept in
``handoff/``, and sign-off compares them with each build. The routed DEF, which sign-off reads,
is ``build/layout/results/ihp-sg13g2/redbox/base/6_final.def``, and it carries the keep-out's
blockages and a terminal on each supply pad's bond pad. The checksums of the views of each
release, and how to rebuild the earlier releases from their commits, stand in the RedBox Release
Notes.

The figures in these notes are those of the views' run. Targets against measured figures and the
verdict of every sign-off run stand in the RedBox Release Notes.

=========
2 Outline
=========

The outline was fixed when the RTL was frozen (RedBox Specification, section 10.1).
Coordinates are in um from the lower-left corner of the die. The outline, the pad rows and the
size of the logic are given in the following table.

==========================  =========================================  =====
Item                        Value                                      Run
==========================  =========================================  =====
Die                         2,965.92 x 2,320.92 um, 6,883,663 um2      fixed
Core                        (360.00, 359.10) to (2,605.92, 1,961.82)   fixed
Keep-out                    (2,305.92, 1,661.82) to (2,605.92,         fixed
                            1,961.82), 300 x 300 um
Pad cell centres            x = 230.00 west, 2,735.00 east,            C
                            y = 230.00 south, 2,090.00 north
Bond pads                   70 x 70 um, one outside each pad cell      C
Bond pad centres            x = 105.00 west, 2,860.00 east,            C
                            y = 105.00 south, 2,215.00 north
Standard cells              27,877 from the synthesis of release 2.3   J
Placed cells                40,853 without fill, 705,087 um2           J
==========================  =========================================  =====

====================
3 Pads and pad order
====================

Each side carries six supply pads besides its signal pads. Each bond pad is centred on its pad cell
along the side, so a pad's position along the side is the same for both. West and east run from
south to north, south and north from west to east. The pad order is given in the following
table, and the pad order view gives every position.

=====  ====  ==============  ==========  ===========================================================
Side   Pads  First centre    Pitch       Order
=====  ====  ==============  ==========  ===========================================================
West   20    y = 362.00      84 um       vss_w0, vdd_w0, mii_a_tx_clk, mii_a_txd0 to mii_a_txd3,
                                         mii_a_tx_en, mii_a_tx_er, iovdd_w, iovss_w, mii_a_rx_clk,
                                         mii_a_rxd0 to mii_a_rxd3, mii_a_rx_dv, mii_a_rx_er, vdd_w1,
                                         vss_w1
East   20    y = 362.00      84 um       mii_b_tx_clk, mii_b_txd0 to mii_b_txd3, mii_b_tx_en,
                                         mii_b_tx_er, mii_b_rx_clk, mii_b_rxd0 to mii_b_rxd3,
                                         mii_b_rx_dv, vdd_e0, vss_e0, mii_b_rx_er, iovdd_e, iovss_e,
                                         vdd_e1, vss_e1
South  14    x = 403.00      166 um      vss_s0, vdd_s0, iovss_s, rmii_c_ref_clk, rmii_c_crs_dv,
                                         rmii_c_rxd0, rmii_c_rxd1, rmii_c_rx_er, rmii_c_tx_en,
                                         rmii_c_txd0, rmii_c_txd1, iovdd_s, vdd_s1, vss_s1
North  18    x = 386.00      129 um      iovss_n, vss_n0, scan_in0 to scan_in3, vdd_n0, scan_en,
                                         core_clk, rst_n, test_mode, scan_out0 to scan_out3, vdd_n1,
                                         vss_n1, iovdd_n
=====  ====  ==============  ==========  ===========================================================

Pad instances are named ``pad_`` followed by the name in the table. The positions are those of
run C. The terminal of each signal port is the Metal5 shape of its pad cell's ``pad`` pin, the
70 x 3 um strip along the cell's outer edge. Each supply port has a terminal on every one of its
bond pads, 24 in all, as a TopMetal2 square with its label in the GDS, a pin in the routed DEF
and a port in the LEF (run D). Bonding is on the bond pads' TopMetal2 in every case, at the
centres that the pad order view gives, which lists the supply pads as it does the signal pads.

==========
4 Supplies
==========

The supply pads are given in the following table.

==========  ===================  ========  ==============  =======================
Supply      Pad cell             Per side  Pads in total   Voltage
==========  ===================  ========  ==============  =======================
VDD         sg13g2_IOPadVdd      2         8               1.2 V, core
VSS         sg13g2_IOPadVss      2         8               core ground
IOVDD       sg13g2_IOPadIOVdd    1         4               3.3 V, pad ring
IOVSS       sg13g2_IOPadIOVss    1         4               pad ring ground
==========  ===================  ========  ==============  =======================

The whole static IR drop limit of 3% per rail is taken inside the chip, from the supply pads
inward, so drops in the package and on the board come on top. Each supply pad's bond pad is a
terminal of its net, and sign-off feeds each net from all of them (run D); in run C each net was
fed from one bond pad, which gave the larger drops below. The measured supply figures are given
in the following table. Power and IR drop are taken at the typical corner (1.2 V, 25 C) with the
activity of the workload test.

===========================================  ========================================  =====
Figure                                       Measured                                  Run
===========================================  ========================================  =====
Static IR drop in %, VDD, from all 8 pads    0.19 (0.18 in I)                          J
Static IR drop in %, VSS, from all 8 pads    0.18 (0.19 in I)                          J
Static IR drop, VDD and VSS, from one pad    1.11% (13.3 mV) and 1.00% (12.0 mV)       C
Power                                        29.20 mW, of which 4.96 mW in the pads    J
DC current density, worst grid segment, in   27.8 (29.3 in I, 37.6 in D, 92.0          J
% of the technology LEF's limit              from one pad in C)
===========================================  ========================================  =====

The power and the drops of run J come from sign-off's power and IR checks on its layout, and the
current density from the project's check on the currents of that IR analysis.

=======================
5 Clocks and pin timing
=======================

5.1 Clocks
----------

The board must drive the clock pins given in the following table. The clocks are asynchronous to
each other, and no clock is divided inside the chip. CORE_CLK passes the regional gates and, in
the three ports, the 460 bank gates below them (RedBox Specification, section 10.6). In test mode
it replaces every port clock (section 7). The insertion delay is measured by the project's clock
check from the clock's pad pin to its flops and SRAM clock pins, without the OCV derates, on the
routed layout and extracted parasitics of the run.

==============  ========  ========  ==============================  ==============  ==============  =====
Pin             Clock     Rate      Source                          Insertion slow  Insertion fast  Run
==============  ========  ========  ==============================  ==============  ==============  =====
core_clk        CORE_CLK  120 MHz   board oscillator                1.980 to 2.432  0.819 to 1.035  J
mii_a_rx_clk    RXCLK_A   25 MHz    PHY A, recovered                0.716 to 0.742  0.298 to 0.321  J
mii_a_tx_clk    TXCLK_A   25 MHz    PHY A                           0.752 to 0.769  0.311 to 0.333  J
mii_b_rx_clk    RXCLK_B   25 MHz    PHY B, recovered                0.943 to 0.960  0.388 to 0.407  J
mii_b_tx_clk    TXCLK_B   25 MHz    PHY B                           0.838 to 0.857  0.355 to 0.372  J
rmii_c_ref_clk  REFCLK_C  50 MHz    board oscillator that also      1.051 to 1.075  0.448 to 0.473  J
                                    clocks PHY C
==============  ========  ========  ==============================  ==============  ==============  =====

Insertion delays are in ns. The CORE_CLK skew of run J is 0.452 ns at the slow corner and 0.217 ns
at the fast corner, and no port clock is skewed by more than 0.026 ns. CORE_CLK must run for any function. A stopped port
clock is tolerated. Its port goes down after 160 core cycles of work without progress and comes
back once the clock has been seen running again, while the other ports go on.

5.2 Data pins
-------------

The budgets at the pins and their measured margins are given in the following table. Times are
from the rising edge of the named clock at its pin. Every output is timed into 10 pF. The
margins are the worst slack of each group, setup at the slow corner and hold at the worse of the
two corners, from the port path report (``scripts/port_paths.tcl``) on the layout and extracted
parasitics of the run.

==============  ========  ================================================  ========  =======  =====
Pins            Clock     The board must meet                               Setup ns  Hold ns  Run
==============  ========  ================================================  ========  =======  =====
mii_a inputs    RXCLK_A   data valid from 10 ns before to 10 ns after the   6.792     10.033   J
                          edge
mii_b inputs    RXCLK_B   as mii_a inputs                                   7.077     9.907    J
mii_a outputs   TXCLK_A   sampling from 25 ns after the edge up to the      17.293    1.957    J
                          next edge (outputs change 0 to 25 ns after it)
mii_b outputs   TXCLK_B   as mii_a outputs                                  17.148    1.981    J
rmii_c inputs   REFCLK_C  data changing only 2 to 14 ns after the edge      3.695     1.810    J
rmii_c outputs  REFCLK_C  sampling from 12 ns after the edge up to 2 ns     2.397     0.886    J
                          after the next (outputs change 2 to 12 ns after
                          it)
==============  ========  ================================================  ========  =======  =====

Input budgets are constrained as input delays of 10 to 30 ns on MII and 2 to 14 ns on RMII, and
output budgets as output delays of 0 to 15 ns on MII and -2 to 8 ns on RMII. Both are applied at
the port, on the board side of the pad cell, so each pad cell's own delay is spent inside the
budget. In run E at the slow corner the input pad takes 0.87 ns from ``pad`` to ``p2c`` on
``mii_a_rx_dv`` and 0.85 ns on ``rmii_c_crs_dv``, and the output pad takes 4.73 ns from ``c2p``
to ``pad`` into 10 pF on ``mii_a_tx_er`` and 4.87 ns on ``rmii_c_txd[1]``. Every input is also
driven by a board driver modelled as ``sg13g2_buf_4``, whose 0.25 ns into the pad comes on top of
the budget. The output pads drive the 10 pF beyond their Liberty capacitance limit of 2.1 pF, but
inside their delay tables.

``rst_n`` is asynchronous and reaches every reset synchronizer within one CORE_CLK period
(8.333 ns). ``test_mode`` and ``scan_en`` are static in function. The scan pins are timed in the
``shift`` mode only (section 7).

5.3 Gate arrivals
-----------------

CORE_CLK reaches the five regional gates over a balanced trunk. The arrivals from the
``core_clk`` pad pin at each gate's clock pin, without the OCV derates, are given in the
following table. The trunk must reach every gate within 1.6 ns and within 0.15 ns of the others.

====================================  ============  ============  =====
Gate                                  Slow ns       Fast ns       Run
====================================  ============  ============  =====
``u_core.u_clocks.u_gate_port_a``     1.037         0.436         J
``u_core.u_clocks.u_gate_port_b``     1.040         0.435         J
``u_core.u_clocks.u_gate_port_c``     1.003         0.420         J
``u_core.u_clocks.u_gate_engine``     1.014         0.432         J
``u_core.u_clocks.u_gate_config``     1.031         0.438         J
Spread                                0.037         0.018         J
====================================  ============  ============  =====

The trunk is built by the same script as in release 1.1 on the new placement, so the arrivals
moved by up to 17 ps against release 2.2's (run I), and their spread fell from 0.062 to 0.037 ns at
the slow corner.

5.4 Liberty views
-----------------

The Liberty views are written from flat timing of the layout (``scripts/port_arcs.tcl``), one
timer run for each mode and corner, with the extracted parasitics and the 5% OCV derates of the
constraints. Each arc runs from pin to pin. The board driver's delay before an input or clock
pin is left out and its slew, that of ``sg13g2_buf_4`` into the pad, is kept; the clock
uncertainty is left out. The arcs are the following.

- Each clock pin: the earliest and latest arrival at the clock pins of its registers and SRAMs
  (``min_clock_tree_path``, ``max_clock_tree_path``).
- Each data input: setup and hold against the clock that captures it, as scalars, the worst over
  the registers that it reaches.
- Each output: clock-to-output delay and transition as tables over the output load, 1 to 15 pF
  with 10 pF as a point of its own. ``redbox_MODE_CORNER.lib`` holds the latest delays and
  ``redbox_MODE_CORNER_min.lib`` the earliest.

OpenSTA ignores a second clock-to-output arc marked ``min_delay_flag``, so the earliest delays
stand in a view of their own. A top-level timer reads the two views of a corner as its late and
early library (``read_liberty -max redbox_func_slow.lib``, ``read_liberty -min
redbox_func_slow_min.lib``) and times with propagated clocks: with ideal clocks OpenSTA takes
the views' clock tree arcs out of every clock-to-output delay. The derates are already in the
figures, so the top must not derate the ``redbox`` cell again, and it adds its own clock
uncertainty and board delays. Pins that the constraints bound only with ``set_max_delay
-ignore_clock_latency`` have no arc: ``rst_n`` in both modes and ``scan_in`` in ``func``. The
constraint files bound them. ``scan_out`` has no arc in ``func`` for another reason. It is held
low there by its gate with ``scan_en`` (section 7), so no timing path reaches it, and the
functional constraints no longer bound it. In run J the functional views hold 118 arcs, none of
them on ``scan_out``, and in run E flat timing of the layout at the slow corner found no path to
any ``scan_out`` in ``func``, constrained or not.

``make views`` reads every view back with the timer, times each pair of views in a harness that
brings every pin of ``redbox`` out (``scripts/time_views.tcl``), and compares every arc, as read
and as timed, with its flat figure (``redbox_arcs.txt``). No figure may be more than 10 ps
optimistic or 3% pessimistic. In run J all 960 arcs of the eight views equal their flat figures
to the five decimals in ns that both carry, since the views are written from them; the
comparison checks that they are written, read and timed as meant, and is not a second
calculation of the flat figures. Against the views of release 2.2 (run I), 956 of the 960 arcs
moved with the new layout, the most the setup time of a falling ``mii_a_rx_dv`` against
``core_clk`` in ``shift`` at the slow corner, which is 0.731 ns shorter (-0.057 against
0.674 ns).

====================
6 Reset and power-up
====================

``rst_n`` resets the chip asynchronously and may be asserted without clocks. It must be held low
for at least two CORE_CLK periods (17 ns). After it rises, each clock domain leaves reset at the
second edge of its own clock, and a domain whose clock is stopped stays in reset until the clock
starts. The steps after the release are given in the following table.

================  ==============================  ===========================================================
Step              Time after the release          What the ports do
================  ==============================  ===========================================================
Table clear       512 core cycles (4.3 us)        All ports held in reset, outputs low, frames ignored.
Ports released    after the table clear           Ring frames handled, configuration frames on C served.
Hold-off          ``AGE_LIMIT`` x ``AGE_PERIOD``  Frames from C dropped and counted, neither numbered nor
                  core cycles, 400 ms at reset    sent.
Normal operation  after the hold-off              Frames from C tagged and sent on A and B.
================  ==============================  ===========================================================

``STATUS`` shows the end of the table clear (bit 3) and of the hold-off (bit 4). A port's transmit
MAC leaves reset into a 12-byte interframe gap, so the first ``tx_en`` of a port after its release
rises no earlier than the 28th rising edge of its transmit clock (the 52nd of REFCLK_C on C). A
frame that a receive MAC sees in progress when it leaves reset is ignored. The node address resets to 02:00:00:00:00:01 and is written with a configuration frame on
C.

The hold-off keeps the RedBox from reusing sequence numbers that ring nodes may still hold from
before the reset. It can be shortened by writing ``AGE_PERIOD`` or ``AGE_LIMIT``, which is safe
only when every node of the network forgets its entries at least as fast. Writing 0 to
``AGE_PERIOD`` ends it at once and stops aging. A nonzero ``AGE_PERIOD`` must be 2,048 or more.
Soft resets and watchdog trips do not restart the hold-off, and the sequence counter keeps its
value through them.

====================
7 Test mode and scan
====================

The chip has four scan chains, from ``scan_in[3:0]`` to ``scan_out[3:0]``. A chain that passes from
one clock tree to another does so through a lockup latch. Each chain ends in an AND gate with
``scan_en`` in front of its ``scan_out`` pad, so ``scan_out`` is held low while ``scan_en`` is low
and shows the chain's last flop only while ``scan_en`` is high. The chains are given in the
following table.

======  ===========  ============  =====  =====
Chain   From         To            Flops  Run
======  ===========  ============  =====  =====
0       scan_in[0]   scan_out[0]   1,520  J
1       scan_in[1]   scan_out[1]   1,520  J
2       scan_in[2]   scan_out[2]   1,520  J
3       scan_in[3]   scan_out[3]   1,520  J
======  ===========  ============  =====  =====

The 6,080 flops are joined by 10 lockup latches in run J, as in runs G to I. The scan chains view gives each chain's
runs of flops by clock tree and the place of every latch. The pin settings of each phase of a scan
test are given in the following table.

=========  ===========  =========  ========  ================================================
Phase      test_mode    scan_en    rst_n     core_clk
=========  ===========  =========  ========  ================================================
Shift      1            1          1         25 MHz (40 ns)
Capture    1            0          1         no faster than the shift
Function   0            0          as used   120 MHz
=========  ===========  =========  ========  ================================================

In test mode a mux in front of each port clock tree selects ``core_clk``, so every domain runs
from that pad, and every internal reset follows ``rst_n`` directly, which must therefore stay
high while shifting. ``scan_en`` holds the five regional gates open, and it is also the test
enable of every bank gate below them, so scan shift clocks every flop. During capture the gates
follow their units' enables again. Capture is not constrained as a mode of its own. In shift the
tester drives ``scan_in`` and the port data inputs 2 to 20 ns after the ``core_clk`` edge at its
pin, and samples ``scan_out`` and the port data outputs in the last 20 ns before the next edge.
Because ``scan_out`` is low during capture, the first bit of a chain after a capture can be
sampled only once ``scan_en`` is high again. In function ``test_mode``, ``scan_en`` and
``scan_in`` are tied low on the board, and the board sees every ``scan_out`` low.

The measured shift figures are given in the following table.

===========================================  =====================================  =====
Figure                                       Measured                               Run
===========================================  =====================================  =====
Worst setup slack in shift, slow corner      +1.554 ns                              J
Worst hold slack in shift, fast corner       +0.115 ns                              J
Shift simulation through the four chains     256 of 256 bits in each chain          J
===========================================  =====================================  =====

The slacks come from sign-off's slack check and the shift simulation from the project's scan
shift check, each on the routed layout of its run. The worst shift setup path runs from ``rst_n``
to ``u_port_b.u_requester.state[0]``.

==================================
8 Keep-out for the process monitor
==================================

The square at the core's north-east corner, from (2,305.92, 1,661.82) to (2,605.92, 1,961.82), is
left for the process monitor and its ESD clamp. In runs C and E it held no cells, no signal wires
and no supply shapes below TopMetal1. Run G is laid out with the same placement and routing
blockages over it, which ``scripts/check_lef.py`` finds in its routed DEF, and so are runs H to J. The rows stop at its edge, so the Metal1 rails do not enter it. The density
fill leaves it free of Activ, GatPoly and Metal1 to Metal5 fill, while TopMetal1 and TopMetal2
fill may lie in it. The core grid's TopMetal1 and TopMetal2 stripes, 3.6 um
wide in VDD and VSS pairs at a pitch of 75.6 um, cross it, and the core ring runs along its north
and east edges outside the core.

Whatever is placed there must keep to the following rules:

- Every shape of the monitor and its clamp lies inside the square.
- The monitor uses Metal1 to Metal5 and the vias between them. It keeps the TopMetal1 and
  TopMetal2 stripes as they are, and may take VDD and VSS from them through vias.
- Its shapes keep the DRC spacings to the stripes above, to the core ring and to the cells and
  SRAM halos outside the square. ``way1`` with its 40 um halo ends 33.28 um west of the square,
  and ``state`` with its halo 69.68 um below it.
- No port or pad of the chip is reserved for the monitor. The pads nearest to the square are
  supply pads (``pad_vdd_n1``, ``pad_vss_n1`` and ``pad_iovdd_n`` on the north side,
  ``pad_iovdd_e``, ``pad_iovss_e``, ``pad_vdd_e1`` and ``pad_vss_e1`` on the east side).
- The merged GDS is checked again with the DRC deck, density included, and with LVS against a
  netlist that holds the monitor.

The hand-off views mark the square (run D). The routed DEF carries its placement blockage and
its routing blockages on Metal1 to Metal5. The LEF abstract obstructs the die on every layer
except over the square on Metal1 to Metal5 and Via1 to Via4, where it leaves four rectangles
around the square; on TopVia1, TopMetal1, TopVia2 and TopMetal2 the whole die stays obstructed,
the stripes that cross the square included, so a monitor that takes its supply from them needs
TopVia1 there, which the abstract does not offer. ``scripts/check_lef.py`` checks the abstract
against the routed DEF in every build.

=============================
9 Known limits and open items
=============================

The known limits and open items are given in the following table.

=========================================  ==============================================================  =====
Item                                       State                                                           Run
=========================================  ==============================================================  =====
Sign-off                                   SIGNOFF PASS in the closing runs and the release runs of        C to J
                                           releases 1.0 to 2.0. Releases 2.1 to 2.3 have SIGNOFF OPEN
                                           in runs H to J, whose one open row holds sign-off's slew
                                           items on the output pads' bond pads with a reason that
                                           starts with "tool:". Releases 2.1 to 2.3 have SIGNOFF FAIL
                                           in their release runs on the same items. ``make
                                           slew-check`` stands in for those items (RedBox Release
                                           Notes).
RMII outputs                               The smallest pin margins, setup 2.397 ns at the slow corner     J
                                           and hold 0.886 ns at the fast corner. Delay cells sit between
                                           each output flop and its pad, to hold the outputs 2 ns after
                                           REF_CLK at the fast corner.
SRAM read                                  The SRAM clocks lead their read-data flops by 0.154 ns or       J
                                           more at the slow corner and 0.072 ns or more at the fast
                                           corner.
Fast-corner SRAM models                    The kit characterizes the SRAMs fast at -55 C, so the fast
                                           corner times them slightly faster than the cells at -40 C.
Output load                                10 pF, beyond the pad Liberty capacitance limit of 2.1 pF.
Slew                                       Every data net inside the chip at 1.0 ns or less at every       J
                                           corner (0.850 ns at worst, slow). The output pads drive the
                                           board load with its own slew, 1.30 ns at the fast corner to
                                           2.81 ns at the slow one into 10 pF, which the rule leaves
                                           out (RedBox Specification, section 11.7).
Capture                                    Not constrained as a mode. It must be clocked no faster
                                           than the shift.
Liberty views                              Written from flat timing, so they cannot be more exact than     J
                                           it. Setup and hold are scalars at the board driver's slew
                                           only, and rst_n, and scan_in in ``func``, have no arcs,
                                           since the constraint files bound them. scan_out has no arc
                                           in ``func`` because it is held low there and no timing path
                                           reaches it (section 5.4).
Placement                                  Each logic unit is held in its placement region (RedBox         J
                                           Specification, section 10.7), with 99.9% or more of its
                                           cells inside in the routed layout. Port A writes
                                           ``ring_b``, port B writes ``ring_a`` and port C reads both,
                                           so these links cross the core as buffered wires. Timing is
                                           met on those paths.
Statistics counters                        ``STAT_COUNTERS`` = 9, so counters 9 to 15 read 0, and a
                                           frame discarded in HSR mode for want of an HSR tag shows
                                           only in counter 0 (RedBox Interface, section 6.3).
Stacked VLAN tags                          Only one 802.1Q tag with TPID 0x8100 is recognized. QinQ and
                                           a second tag are handled like any other EtherType (RedBox
                                           Interface, section 6.1).
HSR supervision frames                     Handled like any other HSR frame, and the RedBox sends none
                                           of its own (RedBox Interface, section 6.2).
=========================================  ==============================================================  =====
