..
   -----------------------------------------------------------------------------
   third-full-pass.rst  Third pass to GDS and whole sign-off run
   -----------------------------------------------------------------------------

==========================================
Third pass to GDS and a whole sign-off run
==========================================

The chip was laid out at commit ``135be17`` and signed off in full at
``f2af91c``, which differs only in ``signoff/pending``. Since the second pass
the copy engine holds a copy until the descriptor before it is in the FIFO of
``link_out`` (RedBox Specification, section 10.1), the last TopMetal2 stripe
keeps 7.8 um from the north ring, and Activ and GatPoly fill are laid as one
tile. The whole run took 45 minutes on eight threads.

.. image:: third-full-pass.png
   :width: 480

1 Sign-off
==========

The run ended in SIGNOFF OPEN: every check passed except the two that stand
in ``signoff/pending``. The lines below are excerpts of the report.

::

    PASS  drc          3 of 3 items passed, 2723 s
            note: not counted: 933 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    PASS  lvs          26 of 26 items passed, 1247 s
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
func    slow (1.08 V, 125 C)     +0.014        +0.221
func    fast (1.32 V, -40 C)     +3.918        +0.069
shift   slow (1.08 V, 125 C)     +1.513        +0.221
shift   fast (1.32 V, -40 C)     +5.813        +0.069
======  =======================  ============  ============

IR drop was 1.11% on VDD and 1.01% on VSS, and power 39.6 mW.

2 Causes and fixes
==================

DRC passed with the extra rules, so both fixes of the second pass hold.

Setup met by only 14 ps, on an engine path from ``stage3`` to ``rsp_class``
whose repair had left size-1 inverters driving up to 187 fF (0.95 ns for one
of them). The placement had moved with the copy engine change, and the flow
repaired setup at no margin. The flow now repairs to a setup margin of
0.3 ns. A trial layout with the margin, timed by sign-off in slack,
electrical and clocks only, read setup +0.571 ns and hold +0.063 ns.

3 The project's own checks
==========================

Every own check passed on this layout with the run's parasitics. The
figures are given in the following table.

=========================================  ====================  =========================
Check                                      Target                Measured
=========================================  ====================  =========================
CORE_CLK insertion, slow                   3.5 ns or less        1.41 to 1.97 ns
CORE_CLK skew, slow and fast               0.6 ns or less        0.563 and 0.271 ns
Trunk arrival at the five gates, slow      1.6 ns or less        0.64 ns at most
Trunk spread, slow and fast                0.15 ns or less       0.015 and 0.006 ns
Port clocks insertion, slow                3.5 ns or less        0.94 to 1.50 ns
Port clocks skew, slow                     0.5 ns or less        0.065 ns or less
REFCLK_C tree, slow                        1.0 to 1.8 ns         1.43 to 1.50 ns
SRAM clock against read-data flops         not later             0.16 to 0.39 ns earlier
CORE_CLK flops behind a regional gate      85% or more           98.3%, every enable met
Hold buffers                               under 8%              1.01% of cell area
Starting utilization                       54%                   54.01%
DC current density, worst strap            within the LEF        Metal3 and Metal5 at 91.9%
Scan shift through the four chains         every bit             256 of 256 in each chain
Four-state reset simulation                no unknown control    none unknown
=========================================  ====================  =========================

The CORE_CLK skew of 0.563 ns leaves little room under its limit. The
trial layout with the setup margin read 0.403 ns.
