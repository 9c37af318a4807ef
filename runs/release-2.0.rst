..
   -----------------------------------------------------------------------------
   release-2.0.rst  RTL, layout and release runs of version 2.0
   -----------------------------------------------------------------------------

===========
Release 2.0
===========

Release 2.0 is commit ``3bd9374``. It places and counts the 802.1Q tag in HSR and PRP as
IEC 62439-3 does and closes the other limitations of release 1.2, with a new layout on the frozen
plan. From a clean checkout of ``3bd9374`` in a folder beside the locked limits, with the build
folder empty, ``make signoff views`` synthesized the RTL, laid the chip out at four threads,
extracted it, ran the project's checks, built the views and ran the whole sign-off of ``redbox``,
which ended in SIGNOFF PASS (run G). ``signoff run signoff/redbox.toml --release --out
build/signoff/release`` then ran on the same checkout and build and ended in SIGNOFF PASS.

.. image:: release-2.0.png
   :width: 480

The picture is the routed layout of run G (``scripts/layout_picture.tcl`` on its routed DEF with
the region table), with the cells coloured by placement density.

1 Function
==========

Release 2.0 changes the ring parser, the ring buffer manager, the copy engine and the egress of
the ring ports, and the ID register, each in a commit of its own that names its rule. The
testbench and its reference model were written to release 2.0 from the specification, and the
unit benches of the changed units take the new cases. On the merged RTL the results were the
following, from ``make unit``, ``make function``, ``make equivalence`` and ``make reset-xcheck``.

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Unit benches (config, port C, ring port,    BENCH PASS in both clock modes; the ring port
engine)                                     bench takes 794,415 cycles
Twelve bench runs, through sign-off         20 of 20 items passed, 39.2 s of simulation
Lines and branches reached                  97.9% and 97.2%
Mutants caught                              26 of 30, and 19 of 20 in control
Decided frames per ms, both workloads       446.4, with half of the minimum frames tagged
Largest forward and delivery latency        407.9 ns and 14,683.1 ns
Equivalence of the synthesized netlist      EQUIVALENT
Four-state reset simulation of the netlist  PASS
==========================================  ==============================================

The survivors are mutants 0, 1, 3 and 14 of the draw and mutant 101 of the control draw. The
first four are the faults that release 1.2's draw left as well, renumbered. Mutant 101, port B's
watchdog run count without a reset, is new to the control draw, and the testbench notes list it
among the faults that the pins cannot show, because the first port clock after the reset clears
the count. Mutant 29, a transmit synchronizer flop without reset, is caught by the resets run.

2 Synthesis
===========

The RTL of release 2.0 was synthesized with release 1.1's script and settings. The cells by unit
are given in the following table against the synthesis of release 1.2's RTL, in the project's
own count (``make synth``), which leaves out the 72 pads and the nine SRAMs.

===============  ===========  ===========  ======
Unit             Release 1.2  Release 2.0  Change
===============  ===========  ===========  ======
Ring port A      4,926        5,180        +254
Ring port B      4,920        5,186        +266
Port C           5,559        5,394        -165
Engine           2,502        2,492        -10
Configuration    8,086        8,123        +37
Clocks           71           69           -2
Other            1,672        1,710        +38
Total            27,736       28,154       +418
Registers        6,071        6,086        +15
===============  ===========  ===========  ======

The ring ports grow by the tag search behind an 802.1Q tag, the second trailer size and the
verdict carried on ``copyq``. Port C shrinks, because the copy engine's own trailer test and its
rewind of a copied trailer are gone. The count stays below the specification's estimate of about
31,000 cells, as in every release since 1.1.

3 Trial layouts
===============

Each layout was built from synthesis to the filled GDS at four threads and judged with sign-off's
timing, clock, electrical and power checks run alone, the project's checks and the repair
comparison. Placement and global routing were judged before the detailed route. Every placement
filled 54% of the core's free area inside the frozen regions, and global routing ended with 27
congested Metal2 edges in G1, 3 in G2 and 1 in G3, which the detailed route left with no
violation.

Layout G1, the flow of release 1.1 unchanged, failed the project's clock check.

::

    sram      u_core.link_out.u_macro/B_CLK            clock 2.178 ns    32 read flops from 2.171 ns   lead -0.008 ns
    FAIL clock_tree: u_core.link_out.u_macro leads its read data flops by -0.008 ns, under 0.05

The clock script had planned 0.012 ns for link_out and 0.081 ns for link_in and warned that it
could not hang them higher: their leaf buffer hung from a net that already drove the fanout limit
of 8. The script now passes over a full net for the next one up, at most twice. G1's repair
comparison read +0.755 ns of setup optimism at the clock tree step at the fast corner, on the RMII
receive flops, and a load ratio of 0.691 on global routes (30.9% of a limit), both above the
margins of 0.75 ns and 30%. By the rule of the specification (section 11.6) the margins became
0.81 ns and 36%. G1 otherwise met timing at +0.553 ns setup and +0.006 ns hold.

Layout G2, with both changes, passed the clock check with a lead of 0.181 ns or more, but failed
sign-off's clock slew at the typical corner.

::

    FAIL  clocks       20 of 22 items passed, 426 s
            fail slew/func/typ_1p20V_25C: 194.77 ps (at most 150), u_core.u_port_c.u_copy.buffer_tail$_DFFE_PN0P_/CLK; 7 of 6096 pins over

Two bank gates of port C drove three and four flops spread over 303 and 232 um (half perimeter).
The clock script now puts a buffer at the centre of the loads of any bank gate whose net spans
more than 180 um. Layout G3 took buffers on those two gates only, passed every check run, and is
the layout of run G: its routed DEF has the SHA-256
``1bdc3530df62c71d5b32178b2252b7b8f23169d5bea97d83353c99b3d2d90604`` in the trial build and in
run G.

==============================  ============  ============  ============
Figure                          G1            G2            G3 (run G)
==============================  ============  ============  ============
Setup, worst, func slow         +0.553 ns     +0.413 ns     +0.807 ns
Hold, worst, fast               +0.006 ns     +0.037 ns     +0.030 ns
Power, total                    30.70 mW      31.07 mW      31.09 mW
Clock power                     9.65 mW       9.97 mW       9.98 mW
CORE_CLK skew, slow             0.566 ns      0.417 ns      0.453 ns
Smallest SRAM lead, slow        -0.008 ns     0.181 ns      0.193 ns
Clock slew at typical           passed        194.77 ps     passed
==============================  ============  ============  ============

The repair comparison of G3 is in ``repair-margins-2.0.txt`` beside this record and that of G1 in
``repair-margins-2.0-g1.txt``. The margins of 0.81 ns and 36% cover every endpoint's optimism but
that of ``u_core.u_engine.mask_seen_a[2]`` (+0.934 ns on global routes), a weak ``xnor2_1`` on a
601 um wire whose capacitance the global-route estimate reads at 0.38 of sign-off's. That
endpoint keeps +0.853 ns at sign-off (RedBox Specification, section 11.6).

4 Sign-off runs
===============

Run G, from a clean checkout of ``3bd9374``, ended as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  rtl          6 of 6 items passed, 835 s
    PASS  bench        20 of 20 items passed, 858 s
    PASS  slack        39 of 39 items passed, 877 s
    PASS  clocks       22 of 22 items passed, 970 s
    PASS  power        8 of 8 items passed, 2368 s
    PASS  lvs          26 of 26 items passed, 2501 s
    PASS  ir           2 of 2 items passed, 2890 s
    PASS  gatesim      24 of 24 items passed, 4086 s
    PASS  drc          3 of 3 items passed, 4312 s
    PASS  mutants      2 of 2 items passed, 4604 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS redbox: 30 passed; not applicable: frozen, levels, faults, record

The lines above are a selection. The other 15 checks (size, structure, crossings, parasitics,
electrical, corners, antenna, routing, coverage, placement, constrained, sdc, exceptions, grid
and macros) passed as well. Among the items, the goal on power
without the pads reads ``core_power_mw | 26.132 (at most 27.6)``, power ``31.09 mW on the run
test=workload, mode func, corner typ_1p20V_25C`` with 100% of the pins annotated, the mutant
check 26 of 30 and 19 of 20 in control, with survivors 0, 1, 3, 14 and 101, and the DRC deck ran
863 rules, the extra rules among them. Sign-off's synthesized cell count is 28,202 (27,784 for
release 1.2), and it placed 41,040 cells in 707,101 um2 with 3.045 m of signal wire and 299,877
vias. The run took 77 minutes, and ``make signoff views`` took 1 h 55 min from the empty build
folder, with no failed step.

The project's checks in the same ``make signoff`` passed: the clock trees and gate coverage at
both corners, hold buffers (420 cells, 0.73% of cell area), utilization (53.71%), scan shift
through all four chains, placement regions (99.8% to 100.0% of each unit's cells inside),
four-state reset of the synthesized netlist and current density (27.3% of the limit at worst).

The release run on the same checkout and build ended as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  bench        20 of 20 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  lvs          26 of 26 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 2349 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS redbox: 31 passed; not applicable: frozen, levels, faults

The other 22 checks passed as well, and frozen, levels and faults had nothing to judge. Its DRC
ran 591 rules, without the kit's extra rules, which sign-off leaves out of a release run of over
10,000 cells, and its record check found run G's figures in ``signoff.csv``. It took 40 min. CI
on a clean clone of the commit after it, which changes only documents, passed in 14 min, with
the bench, coverage and mutants beside the placement and the release run on the same machine.

5 Before and after
==================

The figures of run F and run G are compared in the following table. Timing is sign-off's after
extraction. Clock figures are the project's clock check on the extracted parasitics, from the
clock pad, without the OCV derates.

==================================  ======================  ======================
Figure                              Run F (1.2)             Run G (2.0)
==================================  ======================  ======================
Setup, func, slow                   +0.653 ns               +0.807 ns
Setup, func, typical                +3.668 ns               +3.752 ns
Setup, func, fast                   +3.921 ns               +3.921 ns
Setup, shift, slow                  +2.372 ns               +2.364 ns
Setup, shift, typical               +4.607 ns               +4.630 ns
Setup, shift, fast                  +5.903 ns               +5.928 ns
Hold, func, slow                    +0.210 ns               +0.223 ns
Hold, func, typical                 +0.110 ns               +0.104 ns
Hold, func, fast                    +0.039 ns               +0.030 ns
Hold, shift, slow, typical, fast    +0.210, +0.110, +0.039  +0.223, +0.104, +0.030
TNS, every mode and corner          0.00 ns                 0.00 ns
Power, total                        30.65 mW                31.09 mW
Power without pads                  25.62 mW                26.13 mW
Power, pads                         5.02 mW                 4.96 mW
Power, clock                        9.706 mW                9.982 mW
Standard cells, synthesis           27,736                  28,154
Placed cells, without fill          40,401                  41,040
Cell area                           697,887 um2             707,101 um2
Starting utilization                54.01%                  53.71%
Signal wire                         2.951 m                 3.045 m
Vias                                293,482                 299,877
CORE_CLK insertion, slow            2.004 to 2.461 ns       1.948 to 2.402 ns
CORE_CLK skew, slow and fast        0.457 and 0.183 ns      0.453 and 0.218 ns
Trunk arrivals, slow                0.968 to 1.019 ns       0.964 to 1.024 ns
Trunk spread, slow and fast         0.051 and 0.036 ns      0.060 and 0.037 ns
RXCLK_A, RXCLK_B, slow              0.754 to 0.778 ns,      0.749 to 0.763 ns,
                                    0.909 to 0.917 ns       0.935 to 0.951 ns
TXCLK_A, TXCLK_B, REFCLK_C, slow    1.005 to 1.012, 0.961   0.969 to 0.990, 0.796
                                    to 0.976, 1.075 to      to 0.808, 1.149 to
                                    1.090 ns                1.162 ns
SRAM clock lead, slow and fast      0.155 and 0.068 ns      0.193 and 0.089 ns
Hold cells, share of cell area      405, 0.72%              420, 0.73%
Static IR drop, VDD and VSS         0.19% and 0.19%         0.20% and 0.19%
DC current density, worst segment   25.7% of the limit      27.3% of the limit
DRC rules run, closing run          863                     863
==================================  ======================  ======================

The cells by unit stand in section 2. Setup at the slow corner is 0.154 ns better than in run F.
The three layouts of the same RTL in section 3 ranged from +0.413 to +0.807 ns, so the difference
lies within the scatter from layout to layout. Power without the pads rose by 0.51 mW, of which
0.28 mW in the clock network, and stays 1.47 mW below the goal of 27.6 mW. Hold at the fast corner
fell by 9 ps. Its worst endpoint is an SRAM write-data input, where the repair's hold margin of
0.1 ns has always been spent.

6 Views
=======

``make views`` renewed every hand-off view, and ``make handoff`` committed the small ones before
the release commit, so run G's rebuilt check compared them with its own build. The LEF and the
pad order equal release 1.2's byte for byte, since the outline, the pads, their pins and the
keep-out did not change. The scan chains view holds 6,086 flops in chains of 1,522, 1,521, 1,522
and 1,521 with the same 10 lockup latches, and the gate arrivals moved by up to 15 ps. Of the 960
Liberty arcs, 950 moved with the new layout, the most the clock-to-output of ``scan_out[0]`` in
``shift`` at the slow corner (1.474 ns earlier), and all 960 stay within the bounds of the arc
comparison against flat timing. The checksums stand in the RedBox Release Notes, section 9.

7 Not checked
=============

The repair comparison leaves one endpoint's setup optimism above the margin, as section 3 says.
The stricter antenna deck that the kit's own deck passes was not run on this layout. Glitch power
is left out of the power figures, since the workload activity comes from a simulation without
cell delays.
