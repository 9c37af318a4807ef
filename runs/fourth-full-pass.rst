..
   -----------------------------------------------------------------------------
   fourth-full-pass.rst  Fourth pass to GDS and whole sign-off run
   -----------------------------------------------------------------------------

===========================================
Fourth pass to GDS and a whole sign-off run
===========================================

The chip was laid out and signed off in full at commit ``dabb46e``, which
adds a setup margin of 0.3 ns to the timing repair of the third pass. The
layout was made at the default of four threads and came out the same as the
trial that led to the margin (setup +0.571 ns, hold +0.063 ns in both). The
whole run took 50 minutes on eight threads. Its figures stand in
``runs/signoff.csv``, which the run wrote.

.. image:: fourth-full-pass.png
   :width: 480

1 Sign-off
==========

The run ended in SIGNOFF OPEN: every check passed except the two that stand
in ``signoff/pending``. The lines below are excerpts of the report.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  lvs          26 of 26 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 2868 s
            note: not counted: 933 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 ...
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN redbox (not signed off): 27 passed; open: mutants, routing

The worst slacks after extraction are given in the following table.

======  =======================  ============  ============
Mode    Corner                   Setup ns      Hold ns
======  =======================  ============  ============
func    slow (1.08 V, 125 C)     +0.571        +0.191
func    fast (1.32 V, -40 C)     +3.867        +0.063
shift   slow (1.08 V, 125 C)     +2.017        +0.191
shift   fast (1.32 V, -40 C)     +5.887        +0.063
======  =======================  ============  ============

IR drop was 1.11% on VDD and 0.99% on VSS, and power 38.3 mW. The global
route ended with an overflow of 2 tracks and the router with no violation.

2 Before and after
==================

The main figures of the last three passes are given in the following table.

==============================  ============  ============  ============
Figure                          Second pass   Third pass    Fourth pass
==============================  ============  ============  ============
Setup slack, ns                 +0.687        +0.014        +0.571
Hold slack, ns                  +0.043        +0.069        +0.063
DRC markers counted             64,885        0             0
CORE_CLK skew, slow, ns         0.299         0.563         0.403
Cell area, um2                  708,066       703,817       705,867
Power, mW                       37.8          39.6          38.3
==============================  ============  ============  ============

3 The project's own checks
==========================

Every own check passed on this layout with the run's parasitics. The
figures are given in the following table.

=========================================  ====================  =========================
Check                                      Target                Measured
=========================================  ====================  =========================
CORE_CLK insertion, slow                   3.5 ns or less        1.76 to 2.16 ns
CORE_CLK skew, slow and fast               0.6 ns or less        0.403 and 0.140 ns
Trunk arrival at the five gates, slow      1.6 ns or less        0.96 to 1.00 ns
Trunk spread, slow and fast                0.15 ns or less       0.045 and 0.022 ns
Port clocks insertion, slow                3.5 ns or less        0.83 to 1.41 ns
Port clocks skew, slow and fast            0.5 ns or less        0.038 ns or less
REFCLK_C tree, slow                        1.0 to 1.8 ns         1.37 to 1.41 ns
SRAM clock against read-data flops         not later             0.006 to 0.211 ns earlier
CORE_CLK flops behind a regional gate      85% or more           98.3%, every enable met
Hold buffers                               under 8%              1.10% of cell area
Starting utilization                       54%                   54.01%
DC current density, worst strap            within the LEF        Metal3 and Metal5 at 91.2%
Scan shift through the four chains         every bit             256 of 256 in each chain
Four-state reset simulation                no unknown control    none unknown
=========================================  ====================  =========================

The clock of ``link_in``'s SRAM leads its read-data flops by only 6 ps at
the slow corner (29 ps at the fast corner). It passes, and sign-off times
the read path, but a later tree could turn it round.

4 Not checked
=============

The ECO stage was not run on this layout, since sign-off found nothing to
repair. The mutant check and the routing limit for the ports on the bond
pads stay open, with their reasons in ``signoff/pending``.
