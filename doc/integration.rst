########################
RedBox Integration Notes
########################

The RedBox is delivered as one hardened block, ``redbox``, that carries its own pad ring and
seal ring. It is a single flat level in IHP SG13G2 with 72 pads, nine SRAMs and an estimated
31,000 standard cells, and its sign-off runs at the slow corner (1.08 V, 125 C) with 5% OCV and
at the fast corner (1.32 V, -40 C) for hold. Its pins and registers are specified in the RedBox
Interface and its function in the RedBox Specification.

================
1 Hand-off views
================

The Makefile builds every view from a clean checkout. The views are given in the following
table.

=============  ================================================================================
View           Contents
=============  ================================================================================
GDS            The whole die, pad ring and seal ring included.
LEF            Abstract of the die with its bond pad pins and blockages.
Liberty        Timing of the pins at the slow and fast corners, per mode.
Netlist        Routed Verilog netlist of redbox, pad cells and stitched scan chains included.
SPEF           Extracted parasitics at each corner.
SDC            Constraints of the func and shift modes.
Pad order      Pads of each side in order, with cell and position, exported from the floorplan
               script.
Gate arrivals  Measured CORE_CLK arrival at the five regional gates at both corners.
=============  ================================================================================

The README gives the targets against the measured results and says whether the design is signed
off. A figure that rests on an abstract or typical-only SRAM model is marked there as an
estimate.

=========
2 Outline
=========

The outline is fixed at RTL freeze from the measured synthesis area. Its first estimate is given
in the following table.

========================================  =================  ==================================
Item                                      Estimate           Measured
========================================  =================  ==================================
Core                                      2,340 x 1,600 um   to be measured at first synthesis
Die, core plus 360 um a side              3,060 x 2,320 um   to be measured at first synthesis
Keep-out at the core's north-east corner  300 x 300 um       fixed
========================================  =================  ==================================

The keep-out is left for the process monitor and its ESD clamp, which the integrator places. The
block puts no cells, macros, signal wires or supply wires below TopMetal1 there, and only its
TopMetal1 and TopMetal2 supply straps may cross it.

====================
3 Pads and pad order
====================

The pads of each side are given in the following table. Each side also carries two core VDD, two
core VSS, one IOVDD and one IOVSS pad. The order of the pads within each side is the pad order
view.

=====  ====  ================================================================================
Side   Pads  Signal pins
=====  ====  ================================================================================
West   20    port A: mii_a_rx_clk, mii_a_rxd[3:0], mii_a_rx_dv, mii_a_rx_er, mii_a_tx_clk,
             mii_a_txd[3:0], mii_a_tx_en, mii_a_tx_er
East   20    port B: the same pins with ``mii_b_``
South  14    port C: rmii_c_ref_clk, rmii_c_crs_dv, rmii_c_rxd[1:0], rmii_c_rx_er,
             rmii_c_tx_en, rmii_c_txd[1:0]
North  18    core_clk, rst_n, test_mode, scan_en, scan_in[3:0], scan_out[3:0]
=====  ====  ================================================================================

The west and east rows hold 20 pads in about 21 slots, so those sides have no room for another
pad. The order within each side is set by the floorplan script and must be taken from the view.

========
4 Clocks
========

The clocks and their sources are given in the following table. All are asynchronous to each
other, and no clock is made or divided inside the block other than by gating and the test muxes.

==========================  ==========  ========================================
Pin                         Frequency   Source
==========================  ==========  ========================================
core_clk                    120 MHz     board oscillator
mii_a_rx_clk, mii_b_rx_clk  25 MHz      recovered by PHY A and PHY B
mii_a_tx_clk, mii_b_tx_clk  25 MHz      PHY A and PHY B
rmii_c_ref_clk              50 MHz      board oscillator shared with PHY C
==========================  ==========  ========================================

A stopped port clock is tolerated. Its port goes down after 160 core cycles of work without
progress and comes back when the clock has been seen running again, while the other ports go on.
CORE_CLK must run for any function. In shift mode ``core_clk`` alone clocks every domain at 25
MHz.

================
5 Reset sequence
================

``rst_n`` resets the block asynchronously and may be asserted without clocks. It must be held
low for at least two CORE_CLK periods (17 ns), which covers the 8.333 ns allowed for it to reach
every reset synchronizer. After ``rst_n`` rises, each clock domain leaves reset two edges of its
own clock later, and a domain whose clock is stopped stays in reset until the clock starts.

The steps after the release are given in the following table, with the reset values of the
registers.

================  ==============================  ============================================================
Step              Time after release              What the ports see
================  ==============================  ============================================================
Table clear       512 core cycles, 4.3 us         All ports held in reset. Outputs idle, received frames
                                                  ignored.
Ports released    after the table clear           Ring frames handled. Configuration frames on C served.
Hold-off          AGE_LIMIT x AGE_PERIOD, 400     Frames from C dropped and counted, neither numbered nor
                  ms, none while AGE_PERIOD is 0  sent.
Normal operation  after the hold-off              Frames from C tagged and sent on A and B.
================  ==============================  ============================================================

The hold-off keeps the RedBox from reusing sequence numbers that ring nodes may still hold from
before the reset. Shortening it through ``AGE_PERIOD`` or ``AGE_LIMIT`` is safe only when every
node of the network forgets its entries at least as fast. Soft resets and watchdog trips do not
restart the hold-off.

======
6 Scan
======

The block has four scan chains, from ``scan_in[3:0]`` to ``scan_out[3:0]``, balanced in length.
Their lengths are given in the following table.

======  ==================================
Chain   Length in flops
======  ==================================
0 to 3  to be measured at first synthesis
======  ==================================

For shift, ``test_mode`` and ``scan_en`` are held at 1 and ``core_clk`` runs at 25 MHz. Every
port clock is then replaced by ``core_clk``, every clock gate is open, and every internal reset
follows ``rst_n``, which must be held high. Lockup latches join the clock trees within a chain.
Capture cycles use ``scan_en`` at 0 with ``test_mode`` still 1 and are not constrained as a mode
of their own, so they should be clocked no faster than the shift. In function ``test_mode``,
``scan_en`` and ``scan_in`` are tied low on the board.

==============================
7 What the integrator provides
==============================

The integrator provides the items given in the following table.

===============  ================================================================================
Item             Requirement
===============  ================================================================================
Output loads     10 pF or less on every output, the load for which the outputs are timed.
Core clock       120 MHz oscillator on core_clk.
RMII reference   50 MHz oscillator driving rmii_c_ref_clk and PHY C together.
PHYs             MII PHYs on A and B in full duplex at 100 Mb/s, an RMII PHY on C at 100 Mb/s.
Supplies         VDD 1.2 V and IOVDD 3.3 V on the supply pads of every side.
Supply drop      The block takes the whole static IR drop limit of 3% per rail from its supply
                 pads inward. Drops in the package and board come on top.
Process monitor  Placed in the keep-out with its ESD clamp.
Test pins        test_mode, scan_en and scan_in tied low in function.
===============  ================================================================================
