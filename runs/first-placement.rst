..
   -----------------------------------------------------------------------------
   first-placement.rst  First placement of the full chip at 120 MHz
   -----------------------------------------------------------------------------

=======================================
First placement of the chip at 120 MHz
=======================================

The full RTL (all units, ``STAT_COUNTERS`` = 9) was synthesized and taken
through the pad ring, macro placement, grid, scan swap, global placement with
scan stitching and detailed placement on the designed floorplan: a core of
2,300 x 1,603 um inside a die of 3,020 x 2,321 um. The run was made at commit
``ec663ba`` with ``make place check-floorplan early equivalence-place``.

.. image:: first-placement.png
   :width: 480

1 Reset recovery
================

The first placement with the engine in place missed timing on the core
reset. One synchronizer drove about 6,000 flops across the die, and timing
repair strung 54 buffers in a row to reach them::

    Startpoint: u_core.u_clocks.u_rst_core.stage2$_DFF_PN0_
    Endpoint: u_core.u_port_b.u_egress.word_address[8]$_DFFE_PN0P_
              (recovery check against rising-edge clock CORE_CLK)
    wns max -2.13

Each region (ports A, B and C, engine, configuration) now has its own reset
synchronizer on the ungated core clock, so each tree stays inside its region.
The worst recovery slack became +2.00 ns, and +2.59 ns in this run.

2 Scan data exceptions
======================

The scan data pins exist only after the scan swap, so the crossing bounds that
``constraints/func.sdc`` puts on them were missing while the flow placed and
repaired. The scan stitch hook now reads the constraints again. The flow's own
placement report still reads the constraints it saved at the floorplan and
lists lockup-latch-to-scan-data paths between clocks as violated (-1.92 ns);
read afresh, these paths are bounded at 8.333 ns and met.

3 Results
=========

The figures below were read from the placed DEF with OpenSTA at the slow
corner, with ideal clocks and placement parasitics.

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Cells, synthesis (buffers and ties in)      30,748 (9 counters a port)
Flops                                       6,071, all scan flops
Utilization, keep-out excluded              53.7%
Worst setup slack, CORE_CLK                 +0.30 ns (``hold_off_done``)
Worst slack, SRAM read data                 about +0.5 ns (ring and link SRAMs)
Worst recovery slack                        +2.59 ns
Scan chains                                 1,518, 1,518, 1,518, 1,517, 10 lockups
Floorplan check                             16 of 16 items pass
Early sign-off                              SIGNOFF PARTIAL (lock, sdc, constrained, exceptions pass)
Equivalence, placed netlist against RTL     equivalent, scan_en held at 0
==========================================  ===================================

The placed slack is within 5% of the period (no worse than -0.42 ns) with
margin. Hold is not judged before the clock tree. The SRAM inputs show a
library hold time of 0.90 ns against ideal clocks, which hold repair after
the clock tree must meet.

4 Not checked
=============

Clock trees, routing, parasitics from extraction, the fast corner and every
layout sign-off check were not run in this record.
