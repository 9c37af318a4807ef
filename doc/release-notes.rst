####################
RedBox Release Notes
####################

Release 1.0 delivers the RedBox chip, ``redbox``, as a filled GDS with its pad ring and seal
ring, together with the netlists, constraints and timing views that an integrator needs. Its
function is specified in the RedBox Specification, its pins in the RedBox Interface, and its use
on a board and in test in the RedBox Integration Notes.

Every measured figure below stands in a table with the run that made it. Run 4 is the fourth
pass to GDS and its whole sign-off run (run record "Fourth pass to GDS and a whole sign-off
run"). The closing run replaces every run 4 figure, in these notes and in the integration notes
alike.

=========
1 Release
=========

The release is identified by the items in the following table.

=================================  =============================================  =====
Item                               Value                                          Run
=================================  =============================================  =====
Version                            1.0
Commit of the layout and figures   ``dabb46e``                                    4
Sign-off verdict                   SIGNOFF OPEN, not signed off                   4
Hand-off views                     ``make views`` on the layout of that commit    4
Tool versions                      "redbox tools", section 1
=================================  =============================================  =====

Only a whole sign-off run that ends in SIGNOFF PASS signs the chip off.

===============
2 Sign-off runs
===============

Every run that decided something has a record. Their verdicts are given in the following table.

==================  =========  ===================  =================================================
Run                 Commit     Stage reached        Verdict
==================  =========  ===================  =================================================
First placement     ec663ba    global placement     SIGNOFF PARTIAL, early sign-off of the placed
                                                    design
First full pass     20d4790    GDS, whole sign-off  none, the run was stopped before its DRC ended
Second full pass    a9c9c6e    GDS, whole sign-off  SIGNOFF FAIL
Third full pass     f2af91c    GDS, whole sign-off  SIGNOFF OPEN
Fourth full pass    dabb46e    GDS, whole sign-off  SIGNOFF OPEN with mutants and routing open
==================  =========  ===================  =================================================

The closing run is added to this table when its record is written.

==============================
3 Targets and measured figures
==============================

The targets of the RedBox Specification and of the sign-off limits are given against the
measured figures in the following table. Timing is after extraction, with the 5% OCV derates and
the specification's uncertainty.

=======================================  ==========================  ===========================  ===================================  =====
Figure                                   Source                      Target                       Measured                             Run
=======================================  ==========================  ===========================  ===================================  =====
Core clock, both modes, all corners      Specification 9.1           120 MHz (8.333 ns)           worst setup +0.571 ns, worst hold    4
                                                                                                  +0.063 ns
Decided frames per ms, workload          Specification 11.5          446.4 or more                446.4, HSR and PRP workloads         4
Decision latency                         Specification 3.4           8 core cycles or less        6 from a free slot, at most 8        unit
                                                                                                  asserted                             bench
Die area                                 sign-off limits             6,883,700 um2 or less        6,883,663 um2                        4
Standard cells                           sign-off limits             62,000 planned               30,850 from synthesis                4
Starting utilization                     Specification 10.1          54%, keep-out excluded       54.01%                               4
CORE_CLK insertion                       Specification 10.5          3.5 ns or less               1.760 to 2.163 ns, slow corner       4
CORE_CLK skew                            Specification 10.5          0.6 ns or less               0.403 ns slow, 0.140 ns fast         4
Trunk arrival at the five gates          Specification 10.5          1.6 ns or less, within       0.956 to 1.001 ns, spread 0.045 ns   4
                                                                     0.15 ns                      slow and 0.022 ns fast
Port clocks                              Specification 10.5          3.5 ns insertion, 0.5 ns     0.830 to 1.410 ns, skew 0.038 ns     4
                                                                     skew                         or less
REFCLK_C tree, slow corner               Specification 11.3          1.0 to 1.8 ns                1.372 to 1.410 ns                    4
CORE_CLK flops behind a regional gate    Specification 10.5          85% or more                  98.3%, every enable met              4
Hold buffers                             Specification 10.5          under 8% of cell area        1.10%                                4
Static IR drop                           Specification 10.4          3% per rail                  1.11% VDD, 0.99% VSS                 4
DC current density                       Specification 10.4          within the technology LEF    91.2% of the limit, worst segment    4
Signal layers                            Specification 10.4          Metal1 to Metal5             no routed signal wire above Metal5,  4
                                                                                                  48 port terminals on TopMetal2
DRC and LVS                              sign-off                    clean                        clean, extra rules included          4
Pin budgets                              Interface 1.1               met at every pin             worst margin 1.199 ns, RMII output   4
                                                                                                  hold at the fast corner
Lines and branches reached               sign-off                    90% each                     97.6% and 96.7%                      4
Mutants caught                           sign-off                    85% of 30, 70% of 20 in      25 of 30 (83.3%), 20 of 20           4
                                                                     control
Power, typical corner, workload          none                                                     38.26 mW                             4
=======================================  ==========================  ===========================  ===================================  =====

================
4 Hand-off views
================

The views of the release are given in the following table, with the checksums from
``SHA256SUMS`` of the closing run's views. Their contents are described in the RedBox
Integration Notes, section 1.

==========================  ==============================  ================================================================
View                        File                            SHA-256
==========================  ==============================  ================================================================
GDS                         ``redbox.gds``
Netlist                     ``redbox.v``
Netlist with supply pins    ``redbox.pg.v``
LEF                         ``redbox.lef``
Liberty, func, slow         ``redbox_func_slow.lib``
Liberty, func, fast         ``redbox_func_fast.lib``
Liberty, shift, slow        ``redbox_shift_slow.lib``
Liberty, shift, fast        ``redbox_shift_fast.lib``
SPEF, slow                  ``redbox_slow.spef``
SPEF, fast                  ``redbox_fast.spef``
SDC, func                   ``func.sdc``
SDC, shift                  ``shift.sdc``
Pad order                   ``redbox_pads.txt``
Gate arrivals               ``gate_arrivals.txt``
Scan chains                 ``scan_chains.txt``
==========================  ==============================  ================================================================

======
5 Open
======

The items still open for this release are given in the following table.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Closing run                            Layout, whole sign-off run and views still to be made. Its figures
                                       replace those of run 4 here and in the integration notes.
Mutant check                           25 of 30 mutants caught against 26. Open in sign-off's pending list with
                                       the reason that the five survivors change no output at the pins, or
                                       only a transmit start that the specification does not bound.
Routing check, top layer               The 48 port terminals sit on the bond pads' TopMetal2. They move to the
                                       pad pins' Metal5 shapes in the closing run.
Hand-off views                         The netlist with supply pins, the bond pad centres in the pad order, the
                                       scan chains and ``SHA256SUMS`` are to come from ``make views``.
Keep-out in the views                  The routed DEF no longer carries the Metal1 to Metal5 routing blockages
                                       over the keep-out, and the LEF abstract blocks the whole die.
Unit placement                         Ports B and C and the configuration unit lie outside the regions of the
                                       specification's macro placement plan (section 10.2), whose middle
                                       column cannot hold port C and the configuration unit. Timing is met.
                                       The plan and the placement are still to be brought into line.
Port margins in the specification      Section 11.4 of the specification still gives estimated margins. The
                                       measured ones stand in the integration notes, section 5.2.
=====================================  ========================================================================
