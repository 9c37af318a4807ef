..
   -----------------------------------------------------------------------------
   first-full-pass.rst  First pass to GDS and whole sign-off run
   -----------------------------------------------------------------------------

==========================================
First pass to GDS and a whole sign-off run
==========================================

The chip was taken on the frozen outline (core 2,245.92 x 1,602.72 um) through
the scan swap, placement with scan stitching, the CORE_CLK trunk and the leaf
and port clock trees, repair at both corners, routing on Metal2 to Metal5,
fill cells, the GDS, the seal ring and the density fill, and then signed off in
full in both modes at the slow, typical and fast corners. The layout and the
run were made at commit ``20d4790``; the project's own checks ran on the same
layout.

.. image:: first-full-pass.png
   :width: 480

1 Sign-off
==========

The verdict and the checks that failed are given below; every other check
passed. The lines are excerpts of the run's report.

::

    FAIL  structure    5 of 6 items passed
            fail latch: 10 latches not listed under [[allow]] what = "latch":
            scan_lockup_0, scan_lockup_1, scan_lockup_2, scan_lockup_3, ...
    FAIL  crossings    6 of 8 items passed
            fail reset/rst_n: rst_n to u_core.u_clocks.u_rst_tx_a.stage1: stage 1
            of 2 must feed one flip-flop of its own clock and nothing else, and
            feeds scan_lockup_0, u_core.u_clocks.u_rst_tx_a.stage2
    FAIL  routing      5 of 6 items passed
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at
            1418.000 2215.000 um, mii_a_rx_clk on TopMetal2 at 105.000 1286.000 um, ...
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    PASS  slack        39 of 39 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed

The other checks passed: lock, design, size, antenna, placement, grid,
equiv, bench, parasitics, electrical, corners, coverage, constrained,
clocks, sdc, exceptions, rtl, macros, gatesim and power.

The DRC check had not ended when the run was stopped, so the run has no
verdict. Its decks that had ended (front end, back end, wells, density and
five of the six extra-rule parts) found one marker that counts, ``TM2.bR`` on
the core supply ring of TopMetal2, and 933 ``Pad.fR`` markers where the kit's
bond pads meet its I/O cells, which sign-off notes and does not count. The
density deck found nothing after the fill. The sixth extra-rule part was
still running after 40 minutes.

Timing met in every mode and corner after extraction. The worst slacks are
given in the following table.

======  =======================  ============  ============
Mode    Corner                   Setup ns      Hold ns
======  =======================  ============  ============
func    slow (1.08 V, 125 C)     +0.402        +0.195
func    fast (1.32 V, -40 C)     +3.815        +0.057
shift   slow (1.08 V, 125 C)     +1.535        +0.195
shift   fast (1.32 V, -40 C)     +5.671        +0.057
======  =======================  ============  ============

2 Causes and fixes
==================

Two failures came from the scan stitch and were fixed after the run (they
need a new run to be seen closed):

- crossings: a chain left a reset synchronizer's first stage for a lockup
  latch (``u_rst_tx_a.stage1`` to ``scan_lockup_0``), so the stage fed more
  than its second stage. The stitch now keeps each first stage right ahead of
  the flop it feeds; a trial placement shows every synchronizer's first stage
  followed by its second.
- structure: the ten lockup latches were not listed; they now stand under
  ``[[allow]]`` with their reason.

An earlier attempt of this pass, on the trial outline, stopped five checks
(rtl, structure, equivalence, crossings, power) because the clock tree
scripts gave a net and a cell one name (``clock_free_tap``), which a netlist
reader refuses. The nets made by those scripts now take a suffix.

3 The project's own checks
==========================

The project's checks ran on the routed DEF with parasitics estimated from the
placement. Their figures are given in the following table.

=========================================  ====================  =========================
Check                                      Target                Measured
=========================================  ====================  =========================
CORE_CLK insertion, slow                   3.5 ns or less        2.33 to 3.13 ns
CORE_CLK skew, slow and fast               0.6 ns or less        0.803 and 0.654 ns (miss)
Trunk arrival at the five gates, slow      1.6 ns or less        1.06 to 1.40 ns
Trunk spread, slow and fast                0.15 ns or less       0.338 and 0.317 ns (miss)
Port clocks insertion, slow                3.5 ns or less        0.99 to 1.38 ns
Port clocks skew, slow                     0.5 ns or less        0.138 ns or less
REFCLK_C tree, slow                        1.0 to 1.8 ns         1.24 to 1.38 ns
SRAM clock against read-data flops         not later             0.15 to 0.18 ns earlier
CORE_CLK flops behind a regional gate      85% or more           98.3% (5,177 of 5,265)
Gate enables                               met, no exception     met at both corners
Hold buffers                               under 8%              1.12% of cell area
Starting utilization                       54%                   54.00%
Scan shift through the four chains         every bit             256 of 256 in each chain
Four-state reset simulation                no unknown control    none unknown
=========================================  ====================  =========================

The skew and trunk misses come from the tree as built: the trunk to the port C
gate arrives 0.34 ns after the engine's, and the leaf trees under the gates
differ by up to 0.8 ns. They stand in ``signoff/pending`` under
``clock_tree``. The figures are nominal, without derates, and rest on
estimated parasitics.

4 Not checked
=============

No ECO stage was run on this layout. The density of the fill was judged only
by the sign-off run's deck. The static IR drop was 1.13% on VDD and 1.02% on
VSS, and the DC current density in every strap and via was within the
technology LEF's limits (worst Metal5 at 92.5%), read from the same run's IR
report by the project's current density check.
