..
   -----------------------------------------------------------------------------
   second-full-pass.rst  Second pass to GDS and whole sign-off run
   -----------------------------------------------------------------------------

===========================================
Second pass to GDS and a whole sign-off run
===========================================

The chip was laid out again at commit ``a9c9c6e``, with the scan stitch and
lockup latch fixes of the first pass and the core supply ring spaced 5 um
apart, and signed off in full. This time the DRC check ran to its end. The
whole run took 57 minutes on eight threads, most of them in the extra rules
of the DRC check. The project's own checks ran on the same layout with the
parasitics that the run extracted.

.. image:: second-full-pass.png
   :width: 480

1 Sign-off
==========

The run ended in SIGNOFF FAIL. The checks that did not pass are given below
as excerpts of the report. Every other check passed.

::

    FAIL  structure    7 of 8 items passed
            fail pending/latch: nothing fails under the pending row
            redbox:structure:latch: remove the row
    FAIL  crossings    8 of 9 items passed
            fail pending/reset/*: nothing fails under the pending row
            redbox:crossings:reset/*: remove the row
    OPEN  routing      5 of 6 items passed
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 ...
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  drc          3 of 5 items passed, 2945 s
            fail rule/GFil.j: 64884 of 'Min. GatPoly:filler extension over
            Activ:filler (end cap) = 0.18' at (1482.24, 1344.53) ...
            fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2
            lines if, at least one line is wider than 2.5 um and the parallel
            run is more than 50.0 um is 5.0 um' at (1482.96, 1964.21)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for redbox

Timing met in both modes at both corners after extraction. The worst slacks
are given in the following table.

======  =======================  ============  ============
Mode    Corner                   Setup ns      Hold ns
======  =======================  ============  ============
func    slow (1.08 V, 125 C)     +0.687        +0.168
func    fast (1.32 V, -40 C)     +3.817        +0.043
shift   slow (1.08 V, 125 C)     +1.355        +0.168
shift   fast (1.32 V, -40 C)     +5.601        +0.043
======  =======================  ============  ============

LVS, antenna, IR drop (1.10% on VDD, 1.01% on VSS), power (37.8 mW), grid,
equivalence, gate-level simulation and coverage passed.

2 Causes and fixes
==================

The structure and crossings checks found nothing under their pending rows,
so the scan fixes of the first pass hold, and the rows were removed.

The TM2.bR marker was not between the two rings, as the first record has it,
but between the north ring and the last horizontal TopMetal2 stripe. At an
offset of 13.6 um that stripe ended at y = 1962.10 um, 4.22 um below the
ring's inner edge at 1966.32 um, along 2,280 um. The grid script now starts
the TopMetal2 stripes at 10.0 um, which leaves 7.8 um at the north ring and
12.7 um at the south ring.

The GFil.j markers came from the fill script, which laid Activ and GatPoly
fill each on its own grid, so that GatPoly bars often ended over Activ
squares. The two now form one tile of 5 x 5 um, a 4.0 um GatPoly bar across
a 3.4 um Activ square with 0.3 um to spare on both sides. The extra-rule part
that holds GFil.j had not ended on the first pass, which is why these
markers were not seen then.

The record check is new in this version of sign-off: a whole run now writes
its figures to ``runs/signoff.csv`` with ``--record``, which ``make signoff``
passes.

3 The project's own checks
==========================

The clock checks of the first pass had estimated the wires from placement
with the platform's default layer values, which priced the long trunk
branches on Metal4 and Metal5 far above their extracted delay. On this run
they read the sign-off run's slow (maximum RC) and fast (minimum RC)
parasitics, and every clock figure is within its target. The figures are
given in the following table.

=========================================  ====================  =========================
Check                                      Target                Measured
=========================================  ====================  =========================
CORE_CLK insertion, slow                   3.5 ns or less        1.93 to 2.23 ns
CORE_CLK skew, slow and fast               0.6 ns or less        0.299 and 0.162 ns
Trunk arrival at the five gates, slow      1.6 ns or less        0.95 to 0.99 ns
Trunk spread, slow and fast                0.15 ns or less       0.039 and 0.030 ns
Port clocks insertion, slow                3.5 ns or less        0.85 to 1.25 ns
Port clocks skew, slow                     0.5 ns or less        0.083 ns or less
REFCLK_C tree, slow                        1.0 to 1.8 ns         1.11 to 1.19 ns
SRAM clock against read-data flops         not later             0.15 to 0.19 ns earlier
CORE_CLK flops behind a regional gate      85% or more           98.3%
Gate enables                               met, no exception     met at both corners
Hold buffers                               under 8%              0.96% of cell area
Starting utilization                       54%                   54.00%
DC current density, worst strap            within the LEF        Metal3 and Metal5 at 91.3%
Scan shift through the four chains         every bit             256 of 256 in each chain
=========================================  ====================  =========================

The four-state reset simulation was not run on this layout, because the
``signoff`` target stopped at the failed run before the project's checks; the
target now runs them whatever the verdict.

4 Not checked
=============

The ECO stage was tried once on this routed database with the run's
parasitics, in a scratch variant: it found no setup or hold violation and
its result was not used.
