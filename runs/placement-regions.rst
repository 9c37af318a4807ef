..
   -----------------------------------------------------------------------------
   placement-regions.rst  Layout runs with the units in placement regions
   -----------------------------------------------------------------------------

======================
Placement regions pass
======================

In release 1.0.1, ports B and C and the configuration unit were placed mostly outside their
planned regions, and port B's egress stood 1.2 mm west of ``ring_b``. Two layouts were made with
each logic unit held in a placement region (specification, section 10.7), each with
``make synth place check-floorplan finish`` at four threads. The first (run R1, commit ``9421529``)
gave port C a region round ``link_out``. The second (run R2, commit ``74fc60c``) gave port C one
box west of ``link_out`` and moved the configuration unit's box to suit. Both were timed with
``make parasitics``, ``make clock-check gate-check`` and sign-off's ``slack``, ``electrical``,
``clocks`` and ``power`` checks, each run alone into its own folder. Neither had a whole sign-off
run.

.. image:: placement-regions.png
   :width: 480

The picture is the routed layout of run R2 (``scripts/layout_picture.tcl`` with the region table),
with the region outlines in grey and the placement density in colour.

1 Units and regions
===================

The router placed every unit inside its region in both runs, and the regions check passed on the
placed layout (``make check-floorplan``). The routed layouts are compared in the following table,
measured with ``make placement-regions`` against run R2's boxes, which the 1.0.1 layout is
measured against as well. Centroids are in um.

=============  =====  ========  ================================  ======  ====  ==============
Unit           Cells  Area um2  Box (run R2)                      Inside  Fill  Centroid
=============  =====  ========  ================================  ======  ====  ==============
port A, R2     5,377   113,186  360.00-659.04, 657.72-1319.22     99.7%   0.57  508.4, 989.6
port A, 1.0.1  5,355   113,033                                    33.1%   0.57  858.9, 990.4
port B, R2     5,344   112,885  2306.88-2605.92, 657.72-1319.22   99.7%   0.57  2449.7, 984.4
port B, 1.0.1  5,321   112,754                                    15.7%   0.57  1326.7, 983.8
port C, R2     6,334   138,767  659.04-1100.00, 657.72-1209.60    100.0%  0.57  878.7, 930.9
port C, 1.0.1  6,292   138,381                                    33.8%   0.57  1243.7, 982.8
config, R2     7,679   148,206  1100.00-1968.48, 1020.60-1319.22  99.9%   0.57  1551.5, 1166.5
config, 1.0.1  7,680   148,168                                    26.5%   0.57  2080.0, 1088.1
engine, R2     2,286    41,038  450.24-2305.92, 1614.06-1689.66   100.0%  0.29  1369.7, 1642.5
engine, 1.0.1  2,234    40,387                                    88.3%   0.29  1381.0, 1644.7
=============  =====  ========  ================================  ======  ====  ==============

On the placed DEF of release 1.0.1 with the same boxes the check fails as it should::

   FAIL placement_regions: u_port_a has 32.9% of its cells inside its region, 85% needed;
   u_port_b has 15.7% of its cells inside its region, 85% needed; u_port_c has 33.9% of its
   cells inside its region, 85% needed; u_config has 26.5% of its cells inside its regio[n ...]

The regional gates stand at the centre of their sinks inside each region in run R2: port A at
(566.6, 962.0), port B at (2423.3, 946.9), port C at (945.4, 912.9), the configuration unit at
(1540.6, 1166.1) and the engine at (1409.5, 1665.1). In release 1.0.1 the gates of ports B and C
stood at x = 1185.8 and 1165.2.

2 Clock trees
=============

Run R1 failed the project's clock check at the slow corner::

   CORE_CLK  sinks   5278   insertion 1.697 to 2.477 ns   skew 0.780 ns
   FAIL clock_tree: CORE_CLK skew 0.780 ns over 0.60

Port C's region ran along the pin rows of all three south SRAMs and up both sides of
``link_out``, 1,650 um wide, and port C's leaf tree spanned it, with sinks from 2.07 to 2.48 ns
after the pad and the read flops of ``link_in`` and ``link_out`` at its late end. Run
R2 holds port C in one box of 441 by 552 um. The clock figures are given in the following table,
from the project's clock and gating checks on the extracted parasitics.

=================================  =====================  =====================  ================
Figure                             Run R2                 Run R1                 Release 1.0.1
=================================  =====================  =====================  ================
CORE_CLK insertion, slow           1.856 to 2.320 ns      1.697 to 2.477 ns      1.80 to 2.25 ns
CORE_CLK skew, slow and fast       0.464 ns, 0.236 ns     0.780 ns, 0.273 ns     0.451 ns, 0.236 ns
Trunk arrival at the gates, slow   0.967 to 1.041 ns      1.001 to 1.055 ns      0.96 to 1.00 ns
Trunk spread, slow and fast        0.074 ns, 0.032 ns     0.054 ns, 0.027 ns     0.035 ns
Least SRAM clock lead, slow, fast  0.112 ns, 0.046 ns     not measured           0.158, 0.067 ns
CORE_CLK flops behind a gate       98.3%, enables met     98.3%, enables met     98.3%
=================================  =====================  =====================  ================

3 Wire length
=============

Holding the units costs wire, as given in the following table. The placement figure is the
detailed placement's final wire length, and the routed figure the router's.

=======================  ==========  ==========  =============
Wire length              Run R2      Run R1      Release 1.0.1
=======================  ==========  ==========  =============
Placement, m             3.263       3.021       2.028
Routed, m                3.020       3.062       2.460
Routed on Metal2, m      0.513       0.503       0.513
Routed on Metal3, m      0.952       0.963       0.750
Routed on Metal4, m      0.563       0.582       0.518
Routed on Metal5, m      0.993       1.014       0.680
=======================  ==========  ==========  =============

The increase is on the links between units. Port A writes ``ring_b`` and port B writes ``ring_a``,
and the ring buffer managers that the 1.0.1 placer had put beside the buffer they write now stay
in their own port's region. A placement of run R1's netlist without regions and without timing
weights gave 1.876 m, against 2.375 m with the regions of ports A and B alone and 2.625 m with
all five.

Crossing links are buffered wires routed mostly on Metal4 and Metal5. In run R2, 364 signal nets
span more than 800 um between their pins and carry 401 mm of wire, of which 75.0% lies on Metal4
and Metal5, 24.2% on Metal3 and 0.8% on Metal2. In release 1.0.1 there were 131 such nets with
134 mm, 75.5% of it on Metal4 and Metal5.

4 Timing
========

Timing is met. The worst slacks of sign-off's slack check after extraction are given in the
following table.

======  =============  ===============  ==============  ====================
Mode    Corner         Setup ns (R2)    Hold ns (R2)    Setup, hold (1.0.1)
======  =============  ===============  ==============  ====================
func    slow 1.08 V    +0.543           +0.240          +0.466, +0.199
func    typ 1.20 V     +3.618           +0.126          +3.603, +0.118
func    fast 1.32 V    +3.802           +0.053          +3.962, +0.044
shift   slow 1.08 V    +1.911           +0.240          +1.343, +0.199
shift   typ 1.20 V     +4.372           +0.126          +4.107, +0.118
shift   fast 1.32 V    +5.784           +0.053          +5.632, +0.044
======  =============  ===============  ==============  ====================

The electrical and clocks checks passed. Run R1 had +0.718 ns setup and +0.042 ns hold. The
global route of run R2 ended with 2 tracks of overflow, and the router left no violations.

5 Power
=======

The power of sign-off's power check on the workload, at the typical corner, is given in the
following table in mW.

=========================  ======  ======  =============
Figure                     Run R2  Run R1  Release 1.0.1
=========================  ======  ======  =============
Total                      36.87   36.57   40.53
Pads                       5.08    5.02    8.04
Total without pads         31.79   31.55   32.49
Clock                      8.45    8.23    9.16
Switching                  11.10   10.98   14.40
Internal                   25.76   25.58   26.12
=========================  ======  ======  =============

Without pads the chip takes 0.70 mW less than release 1.0.1, mostly in its clock (0.71 mW),
against the 4.89 mW that release 1.1 must save in all. The pads take 2.95 mW less. The pads'
own drivers were not compared, so the cause of that drop is not known.

6 Not run and open
==================

The following were not run on either layout: the whole sign-off run and so DRC, LVS, antenna,
IR drop and the current density check, the equivalence proof of the placed netlist, the early
sign-off, the hold, utilization and scan checks, and the views. The committed hand-off views
(``gate_arrivals.txt``, ``redbox_arcs.txt`` and the others in ``handoff/``) are still those of
release 1.0.1, so sign-off's rebuilt check will fail until ``make views handoff`` renews them
from this layout.

Weaknesses found:

- The router fences every region both ways, so each region is a hard fence for the cells of
  other units and for buffers. Buffers that global placement and placement repair insert into a
  unit's nets are pushed to the region's edge. In a trial, a buffer set at x = 500 um in a
  324 um wide region of port A was moved to the region's east edge at x = 684 um by detailed
  placement.
- The regions are dropped after detailed placement, so clock tree synthesis and repair may move
  cells out. After routing, 99.7 to 100% of each unit's cells were still inside.
- A unit's region holds all of it, while the ring ports' managers write the other port's ring
  buffer. Routed wire rose by 23% over release 1.0.1, and run R1 showed that the shape of a region
  can break the clock skew limit.
- Run R2's detailed placement wire length is higher than run R1's (3.263 against 3.021 m), while
  its routed wire length is lower. Only one seed was run for each.
