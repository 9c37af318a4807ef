####################
RedBox Release Notes
####################

These notes give each release of the RedBox chip, ``redbox``: a filled GDS with its pad ring and
seal ring, together with the netlists, constraints and timing views that an integrator needs.
Its function is specified in the RedBox Specification, its pins in the RedBox Interface, and its
use on a board and in test in the RedBox Integration Notes. Version 2.3 is the current release;
section 12 gives it, section 11 gives version 2.2, section 10 gives version 2.1, section 9 gives version 2.0, section 8 gives version 1.2, section 7 gives version 1.1, section 6 gives
version 1.0.1, and sections 1 to 5 give version 1.0 as it was released.

Every measured figure of version 1.0 comes from run C, the closing pass to GDS and its whole
sign-off run, made from a clean checkout of its release commit (run record "Closing pass to GDS
and a whole sign-off run"), or from the release run on the same checkout. Those of version 1.0.1
come from run D and its release run (run record "Release run of version 1.0.1"), those of
version 1.1 from run E and its release run (run record "Release 1.1"), those of version 1.2
from run F and its release run (run record "Release 1.2"), those of version 2.0 from run G and
its release run (run record "Release 2.0"), those of version 2.1 from run H and its release
run (run record "Release 2.1"), and those of version 2.2 from run I and its release run (run
record "Release 2.2"), and those of version 2.3 from run J and its release run (run record
"Release 2.3").

=========
1 Release
=========

The release is identified by the items in the following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            1.0
Release commit                     ``4f611f1``, whose layout, views and figures these notes give
Sign-off verdict, closing run      SIGNOFF PASS
Sign-off verdict, release run      SIGNOFF PASS
Tools                              "redbox tools", section 1
=================================  ==============================================================

Only a whole sign-off run that ends in SIGNOFF PASS signs the chip off. The notes themselves,
the run record and the figures in the documents were committed after the release commit and
change no file that the build reads.

===============
2 Sign-off runs
===============

Every run that decided something has a record. Their verdicts are given in the following table.

==================  ==================  ===================  =================================================
Run                 Commit              Stage reached        Verdict
==================  ==================  ===================  =================================================
First placement     ec663ba             global placement     SIGNOFF PARTIAL, early sign-off of the placed
                                                             design
First full pass     20d4790             GDS, whole sign-off  none, the run was stopped before its DRC ended
Second full pass    a9c9c6e             GDS, whole sign-off  SIGNOFF FAIL
Third full pass     f2af91c             GDS, whole sign-off  SIGNOFF OPEN
Fourth full pass    dabb46e             GDS, whole sign-off  SIGNOFF OPEN with mutants and routing open
Closing pass, 1     7f61ba8             GDS, whole sign-off  SIGNOFF FAIL, one pin 1.1 fF over its
                                                             capacitance limit
Closing pass, 2     4f611f1             GDS, whole sign-off  SIGNOFF PASS
Release run         4f611f1             release bars         SIGNOFF PASS
Run D (1.0.1)       bd2bed4             GDS, whole sign-off  SIGNOFF PASS
Release run 1.0.1   bd2bed4             release bars         SIGNOFF PASS
Closing run 1.1, 1  1fe390e             GDS, whole sign-off  SIGNOFF FAIL, Metal2 at 24.2% in one 800 um
                                                             window against 25% (M2Fil.h)
Run E (1.1)         5f6a964             GDS, whole sign-off  SIGNOFF PASS
Release run 1.1     5f6a964             release bars         SIGNOFF PASS
Run F (1.2)         cd20838             GDS, whole sign-off  SIGNOFF PASS
Release run 1.2     cd20838             release bars         SIGNOFF PASS
==================  ==================  ===================  =================================================

==============================
3 Targets and measured figures
==============================

The targets of the RedBox Specification and of the sign-off limits are given against the
measured figures of run C in the following table. Timing is after extraction, with the 5% OCV
derates and the specification's uncertainty.

=======================================  ==========================  ===========================  ===================================
Figure                                   Source                      Target                       Measured
=======================================  ==========================  ===========================  ===================================
Core clock, both modes, all corners      Specification 9.1           120 MHz (8.333 ns)           worst setup +0.466 ns, worst
                                                                                                  hold +0.044 ns
Decided frames per ms, workload          Specification 11.5          446.4 or more                446.4, HSR and PRP workloads
Decision latency                         Specification 3.4           8 core cycles or less        6 from a free slot, at most 8
                                                                                                  asserted (engine unit bench)
Die area                                 sign-off limits             6,883,700 um2 or less        6,883,663 um2
Standard cells                           sign-off limits             62,000 at most               30,850 from synthesis
Starting utilization                     Specification 10.1          54%, keep-out excluded       54.01%
CORE_CLK insertion                       Specification 10.5          3.5 ns or less               1.801 to 2.252 ns, slow corner
CORE_CLK skew                            Specification 10.5          0.6 ns or less               0.451 ns slow, 0.236 ns fast
Trunk arrival at the five gates          Specification 10.5          1.6 ns or less, within       0.963 to 0.998 ns, spread 0.035 ns
                                                                     0.15 ns                      slow and 0.024 ns fast
Port clocks                              Specification 10.5          3.5 ns insertion, 0.5 ns     0.780 to 1.273 ns, skew 0.061 ns
                                                                     skew                         or less
REFCLK_C tree, slow corner               Specification 11.3          1.0 to 1.8 ns                1.211 to 1.273 ns
SRAM clock lead                          Specification 11.1          0.05 ns slow, 0.02 ns fast   0.158 ns slow, 0.067 ns fast
CORE_CLK flops behind a regional gate    Specification 10.5          85% or more                  98.3%, every enable met
Hold buffers                             Specification 10.5          under 8% of cell area        0.97%
Static IR drop                           sign-off limits             3% per rail                  1.11% VDD, 1.00% VSS
DC current density                       Specification 10.4          within the technology LEF    92.0% of the limit, worst segment
Signal layers                            sign-off limits             Metal1 to Metal5             no signal wire or pin above Metal5
DRC and LVS                              sign-off                    clean                        clean, extra rules included
Pin budgets                              Interface 1.1               met at every pin             worst margin 1.214 ns, RMII output
                                                                                                  hold at the fast corner
Lines and branches reached               sign-off                    90% each                     97.6% and 96.7%
Mutants caught                           sign-off                    85% of 30, 70% of 20 in      26 of 30 (86.7%), 20 of 20
                                                                     control
Power, typical corner, workload          none                                                     40.53 mW, 8.04 mW of it in the pads
=======================================  ==========================  ===========================  ===================================

================
4 Hand-off views
================

The views of the release are built by ``make views`` into ``build/views``. They are given in
the following table with the checksums from ``SHA256SUMS`` of run C. Their contents are
described in the RedBox Integration Notes, section 1.

==========================  ==============================  ================================================================
View                        File                            SHA-256
==========================  ==============================  ================================================================
GDS                         ``redbox.gds``                  ba70d37a7d7de370ba7303e20432a7ed74202cea5a4f4967fa5639ee1792b6fb
Netlist                     ``redbox.v``                    f8e5c83d4a56c1dbf366018435e4e8ceb5d929a2765e144c61d59cab6227e0dd
Netlist with supply pins    ``redbox_supply.v``             7d34afc742ac39e0d331c8bc781176b116e8e306c792f5ac8b503905242a6648
LEF                         ``redbox.lef``                  ab72e2c97211d1437b571a3928d6161bd76e83a55c6ce23242e36212a540d948
Liberty, func, slow         ``redbox_func_slow.lib``        6b42c22bff4c49f5f5d321600c54366a930976c3ae44ed721634c7cdeedf52c7
Liberty, func, fast         ``redbox_func_fast.lib``        3e110f56419fa4d5a11580bbd255f8356e6f1d9bf17325ae3d444e85865c0795
Liberty, shift, slow        ``redbox_shift_slow.lib``       91e11912880983eb2cd5454319e7dc2411439c85bf52ad7f810b9db27591037e
Liberty, shift, fast        ``redbox_shift_fast.lib``       cdb017bec425f4f5c51adc416d23b7cd0d1202b80275814d6df960dff76de84b
SPEF, slow                  ``redbox_slow.spef``            2ef3a5f002d771b861b9e29cb70803fa5c9b1ce253362ac7bed7e7a4a88095a5
SPEF, fast                  ``redbox_fast.spef``            f42634e12061055806c8bd4d268d82350a01ec779c2d88f76fd09222b14fbc57
SDC, func                   ``func.sdc``                    3c383a19871452199fc2ff4c44cdfc933103bc39d8cefe5fbd505f6c507431ce
SDC, shift                  ``shift.sdc``                   fb836be9daffce5c9856699d97d7d3dc8c9e90118719a317faee838051c499ef
==========================  ==============================  ================================================================

Every view but the GDS repeats its checksum when it is rebuilt from a clean checkout. The GDS
records the time at which each of its structures was written, so its checksum differs from
build to build while its contents do not. The small views, pad order
(``redbox_pads.txt``), gate arrivals (``gate_arrivals.txt``), scan chains
(``redbox_scan_chains.txt``) and the arc comparison (``redbox_arcs.txt``), are committed in
``handoff/`` and compared with the build by sign-off.

The hand-off is rebuilt from a clean checkout of the release commit with ``make signoff views``
and checked with ``signoff run signoff/redbox.toml --release --out build/signoff/release``.

======
5 Open
======

The items still open for this release are given in the following table. None of them fails a
sign-off check or a target.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Keep-out in the views                  The routed DEF no longer carries the Metal1 to Metal5 routing blockages
                                       over the keep-out, and the LEF abstract blocks the whole die.
Unit placement                         Ports B and C and the configuration unit lie outside the regions of the
                                       specification's macro placement plan (section 10.2), whose middle
                                       column cannot hold port C and the configuration unit. Timing is met.
Flow timing report on the pads         The flow's own final report reads 1.6 to 1.9 pF on each port net,
                                       against about 0.24 pF in sign-off, so its worst paths from and to the
                                       pads are pessimistic.
Liberty views                          Up to 0.2 ns optimistic against flat timing on the arcs compared, most
                                       on the RMII clock-to-output, whose cause is not found.
GDS checksum                           Changes with each build because of the write times it records.
=====================================  ========================================================================

=================
6 Version 1.0.1
=================

Version 1.0.1 keeps the RTL, the constraints and the placement and routing of version 1.0, and
corrects three faults of the hand-off views that the integration notes of 1.0 listed. Its
release is identified by the items in the following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            1.0.1
Release commit                     ``bd2bed4``
Sign-off verdict, closing run      SIGNOFF PASS (run D)
Sign-off verdict, release run      SIGNOFF PASS
=================================  ==============================================================

The changes are the following.

- Keep-out in the views. The routed DEF carries the keep-out's placement blockage and its
  routing blockages on Metal1 to Metal5, which the flow's final report script had deleted. The
  LEF abstract obstructs the die except over the keep-out on Metal1 to Metal5 and Via1 to Via4,
  and is committed in ``handoff/`` and compared with each build.
- Supply pads. Each of the 24 supply pads' bond pads is a terminal of its net, with its label in
  the GDS, its pin in the routed DEF and its port in the LEF. LVS passes with every label. The
  static IR drop, now fed from every pad, is 0.26% on VDD and 0.25% on VSS (1.11% and 1.00%
  from one pad in version 1.0), and the worst DC current density 37.6% of the limit (92.0%).
- Liberty views. The views are written from flat timing of the layout with the extracted
  parasitics and the OCV derates, a late view and an early one (``_min``) for each mode and
  corner. The views of 1.0 left the derates out, counted the board driver's delay into the
  clock-to-output, and had no earliest clock-to-output. All 960 arcs of the eight views equal
  their flat figures.
- GDS checksum. The GDS is written without write times, so its checksum repeats on a rebuild.

The cells, their places and the signal wiring equal those of version 1.0: the routed DEFs differ
only in the supply pins and the keep-out's blockages (run record "Release run of version 1.0.1",
section 2), and the timing figures of section 3 hold for 1.0.1 unchanged.

The views of version 1.0.1 are given in the following table with the checksums from
``SHA256SUMS`` of run D.

=============================  ==============================  ================================================================
View                           File                            SHA-256
=============================  ==============================  ================================================================
GDS                            ``redbox.gds``                  aff55cafa0e5a505aa5ba1c7884f5c7609c4ab698ff15fbb79fb1a174d380396
Netlist                        ``redbox.v``                    f8e5c83d4a56c1dbf366018435e4e8ceb5d929a2765e144c61d59cab6227e0dd
Netlist with supply pins       ``redbox_supply.v``             7d34afc742ac39e0d331c8bc781176b116e8e306c792f5ac8b503905242a6648
LEF                            ``redbox.lef``                  191b6b1e19c98896e0a2b6af7ceefb00ae0f3fb6a9fce3b3c3b387b22d7bd2c1
Liberty, func, slow            ``redbox_func_slow.lib``        222b49a204596d9196110e0003614f6d04034872f9396a27eccf97a017a0862e
Liberty, func, slow, early     ``redbox_func_slow_min.lib``    582dd004d23d467e8304af30ec6345e44cf96a03d8893115953ba5b63825fd5b
Liberty, func, fast            ``redbox_func_fast.lib``        a4000db39efa31b996e0a80916e4bb7986b5083d25158c6dfc965e445cb03b4c
Liberty, func, fast, early     ``redbox_func_fast_min.lib``    5b37ca0d95e3bfc344cc45ff2cea3441829f7cdb2b6719c3415e9c5c91b091f6
Liberty, shift, slow           ``redbox_shift_slow.lib``       e10e5f3207c309ecb511a103bb028dec4145b5c1d5a31d3cbff9fca39e81b5d2
Liberty, shift, slow, early    ``redbox_shift_slow_min.lib``   41f6ee0650a6297890c379ef72da931326ec82658e0cc5bf49f4b69677584887
Liberty, shift, fast           ``redbox_shift_fast.lib``       b167ec5587591aa688e3286c6a273f75f6019dc237159b8751adfd1f69e0f294
Liberty, shift, fast, early    ``redbox_shift_fast_min.lib``   6aa2caae6d20311c9930430aae64d8a288ea0369744abeda7591cfdb16f88bae
SPEF, slow                     ``redbox_slow.spef``            2ef3a5f002d771b861b9e29cb70803fa5c9b1ce253362ac7bed7e7a4a88095a5
SPEF, fast                     ``redbox_fast.spef``            f42634e12061055806c8bd4d268d82350a01ec779c2d88f76fd09222b14fbc57
SDC, func                      ``func.sdc``                    3c383a19871452199fc2ff4c44cdfc933103bc39d8cefe5fbd505f6c507431ce
SDC, shift                     ``shift.sdc``                   fb836be9daffce5c9856699d97d7d3dc8c9e90118719a317faee838051c499ef
=============================  ==============================  ================================================================

Every view, the GDS included, repeats its checksum when it is rebuilt from a clean checkout of
the release commit. The hand-off is rebuilt with ``make signoff views`` and checked with
``signoff run signoff/redbox.toml --release --out build/signoff/release``.

Release 1.0 is rebuilt from its own commit in the same way: ``git checkout 4f611f1``, then
``make signoff views`` with an empty build folder, at four threads. Its views then repeat the
checksums of section 4, except the GDS, which 1.0 wrote with write times.

The items still open for version 1.0.1 are given in the following table. None of them fails a
sign-off check or a target.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Unit placement                         As in version 1.0 (section 5).
Flow timing report on the pads         As in version 1.0 (section 5).
Liberty views                          Scalar setup and hold at the board driver's slew only; no arcs for
                                       inputs and outputs that the constraints bound with set_max_delay alone
                                       (rst_n, and scan_in and scan_out in func).
TopVia1 over the keep-out              Obstructed in the LEF abstract, which opens Metal1 to Metal5 and Via1
                                       to Via4 only, though the monitor may take its supply from the
                                       TopMetal1 stripes through TopVia1 (Integration Notes, section 8).
=====================================  ========================================================================

===============
7 Version 1.1
===============

Version 1.1 keeps the function, the RTL, the testbench, the pins, the nine SRAMs, the frozen
outline, the pad ring, the clocks and both modes of version 1.0.1, and lowers the chip's power.
Its release is identified by the items in the following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            1.1
Release commit                     ``5f6a964``
Sign-off verdict, closing run      SIGNOFF PASS (run E)
Sign-off verdict, release run      SIGNOFF PASS
=================================  ==============================================================

The changes are the following.

- Scan outputs. Each chain reaches its ``scan_out`` pad through an AND gate with ``scan_en``, so
  the pads stay low in functional mode. In version 1.0.1 ``scan_out[1]`` followed its chain's
  last flop at 48 toggles per microsecond into its 10 pF board load and took 2.97 mW, which was
  the whole rise of pad power from 6.0 to 8.0 mW between the fourth full pass and release 1.0.
- Register clock gating. Synthesis puts 463 bank clock gates (``sg13g2_slgcp_1``, at most four
  flops each) below the regional gates of ports A, B and C, in place of the load multiplexers of
  1,741 flops. Their test enable is ``scan_en``, so scan shift clocks every flop. The engine and
  the configuration unit keep their load enables (Specification, section 10.6).
- Placement regions. Each logic unit is held in a region next to its pads and SRAMs, sized from
  its cell area at the placement density, with 99.8% to 100.0% of its cells inside
  (Specification, section 10.7).
- Repair margins. The setup and capacitance margins of the repair are set from a comparison of
  each repair step's estimate with sign-off on the same endpoints and nets, 0.75 ns and 30%
  (Specification, section 11.6).

The figures that changed are given in the following table, from run D and run E.

=====================================  ========================  ========================
Figure                                 Version 1.0.1             Version 1.1
=====================================  ========================  ========================
Power, typical corner, workload        40.53 mW                  30.64 mW
Power without the pads                 32.49 mW                  25.62 mW
Pads                                   8.04 mW                   5.02 mW
Worst setup, worst hold                +0.466 ns, +0.044 ns      +0.653 ns, +0.039 ns
CORE_CLK insertion, slow               1.80 to 2.25 ns           2.00 to 2.46 ns
CORE_CLK skew, slow and fast           0.451 and 0.236 ns        0.458 and 0.182 ns
Standard cells from synthesis          30,850                    27,757
Static IR drop, VDD and VSS            0.26% and 0.25%           0.19% and 0.19%
DC current density, worst segment      37.6% of the limit        25.7% of the limit
Signal wire length                     2.460 m                   2.947 m
=====================================  ========================  ========================

The views of version 1.1 are given in the following table with the checksums from
``SHA256SUMS`` of run E. The LEF is that of version 1.0.1, byte for byte.

=============================  ==============================  ================================================================
View                           File                            SHA-256
=============================  ==============================  ================================================================
GDS                            ``redbox.gds``                  6b4986afb2ccebb2b527e91beb47df87bd6aa377a84894cbf4086c4af69fbacb
Netlist                        ``redbox.v``                    1417cefc3f016f2cc8dabe8e5132648957ce7944948a648d35121048ca8773b7
Netlist with supply pins       ``redbox_supply.v``             5de7074651368d660a60856c14713beb5ac24c39524f36b0b4895a1dcb5c7964
LEF                            ``redbox.lef``                  191b6b1e19c98896e0a2b6af7ceefb00ae0f3fb6a9fce3b3c3b387b22d7bd2c1
Liberty, func, slow            ``redbox_func_slow.lib``        6b7a36e440a5f1ead583e84e1c5a431d61c235794161d99c1d76d1f0091ec4e7
Liberty, func, slow, early     ``redbox_func_slow_min.lib``    4b21d05888bbbac878a888e0777329ed6d8662337580b5552bce3a2ca8a5037a
Liberty, func, fast            ``redbox_func_fast.lib``        543eda2c11abb879450cd7266ee5fbcfdb575ac228d1b62ca46adc6e79782ae1
Liberty, func, fast, early     ``redbox_func_fast_min.lib``    69b8880c97cfea1053535b7ec45ca8ea96547620b02709747be097c9adcb7e35
Liberty, shift, slow           ``redbox_shift_slow.lib``       154ff7e012069ed596405daa94d83a7668d2fd8446e8a3f8fb4f8b2ba99f4636
Liberty, shift, slow, early    ``redbox_shift_slow_min.lib``   b2832e7c11a3bc764afbded2386df59b7929d8cee1f418541f1d8709f2f91d48
Liberty, shift, fast           ``redbox_shift_fast.lib``       560507041eea7025ded6a722b4539d736cc6e3548e3eaf662bcd9a877b3effb4
Liberty, shift, fast, early    ``redbox_shift_fast_min.lib``   08797aca8cb309d3ff435e4c12271b5855072718eae5a5365fa1f130c8b63a38
SPEF, slow                     ``redbox_slow.spef``            22946dc020fb2c2e2c6d49ea8043344f0e53af93ce92df5f83b53a954ac32a61
SPEF, fast                     ``redbox_fast.spef``            294a59474f8a601a6655354e3e6922fe204a999821bee950b98f2696e9aad8f3
SDC, func                      ``func.sdc``                    8139d1fb3a2a58b82e84c23b96f25a4e7d8906a5583e1d40182c40f3511b756b
SDC, shift                     ``shift.sdc``                   fb836be9daffce5c9856699d97d7d3dc8c9e90118719a317faee838051c499ef
=============================  ==============================  ================================================================

Every view, the GDS included, repeats its checksum when it is rebuilt from a clean checkout of
the release commit. The hand-off is rebuilt with ``make signoff views`` and checked with
``signoff run signoff/redbox.toml --release --out build/signoff/release``.

Release 1.0.1 is rebuilt from its own commit in the same way: ``git checkout bd2bed4``, then
``make signoff views`` with an empty build folder, at four threads. Its views then repeat the
checksums of section 6.

The items still open for version 1.1 are given in the following table. None of them fails a
sign-off check or a target.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Setup margin of the repair             Set at 0.75 ns from release 1.0.1. The release layout shows up to
                                       +0.898 ns of optimism at the clock tree step over the 100 worst
                                       endpoints, which would ask for 0.95 ns (Specification, section 11.6).
Power in the repair                    The repair does not price power from the workload's activity, which
                                       the router cannot read.
Standard cell count                    27,757 against about 31,000, since clock gating folds the load
                                       multiplexers of 1,741 flops into 463 gates.
Flow timing report on the pads         As in version 1.0 (section 5).
Liberty views                          Scalar setup and hold at the board driver's slew only; no arcs for
                                       inputs and outputs that the constraints bound with set_max_delay alone
                                       (rst_n, and scan_in in func).
TopVia1 over the keep-out              As in version 1.0.1 (section 6).
=====================================  ========================================================================

===============
8 Version 1.2
===============

Version 1.2 takes full-length frames with an 802.1Q tag, which IEEE 802.3 allows up to 1,522
bytes. It keeps the pins, the nine SRAMs, the outline, the pad ring, the clocks, both modes and
the layout of version 1.1, into which its logic change is patched as a functional ECO (RedBox
Specification, section 12). Its release is identified by the items in the following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            1.2
Release commit                     ``cd20838``
Sign-off verdict, closing run      SIGNOFF PASS (run F)
Sign-off verdict, release run      SIGNOFF PASS
Start of the ECO                   Routed database of version 1.1, ``5f6a964`` (run E)
=================================  ==============================================================

The changes of function are given in the following table. They hold in HSR and in PRP mode, and
a frame outside its port's limits is counted in counter 1 of that port (RedBox Interface, section
2.3).

==============================  ========================  ==========================
Item                            Version 1.1               Version 1.2
==============================  ========================  ==========================
Frame length on port C          64 to 1,518 bytes         64 to 1,522 bytes
Frame length on ports A and B   64 to 1,524 bytes         64 to 1,528 bytes
ID register                     0x52420100                0x52420101 (revision 0x01)
==============================  ========================  ==========================

The RTL and the testbench of version 1.1 stay in ``rtl/`` and ``tb/``. The patches
``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies of them in the build folder, the
patched RTL is synthesized, and the gates in which its netlist differs from the routed netlist of
version 1.1 are patched into the routed database. The layout holds no spare cells, so a
metal-only ECO was not possible and the base layers change where the new gates are placed.

The ECO moves 20 endpoints to new drivers. It adds 74 logic gates (28 in port A, 31 in port B, 7
in port C and 8 in the configuration unit) and removes 34 (11, 9, 5 and 8, and one repair buffer
that belongs to no unit). Each new gate is placed on fill sites inside its unit's placement
region, where 94 fill cells give way, and no other cell moves. The patch reroutes the 208 nets
whose pins changed. The figures of sign-off's frozen check are given in the following table.

==================  =====
Figure              Run F
==================  =====
cells_added         74
cells_removed       34
cells_moved         0
cells_resized       0
nets_rerouted       264
==================  =====

Sign-off's checks ``equiv`` (the ECO netlist against the synthesized patched RTL) and ``rtl``
(against the patched RTL) pass, and the project's equivalence run of the ECO netlist against the
patched RTL ends EQUIVALENT. The patched testbench adds tagged frames on both sides of each limit
at each port in both modes, inside the runs ``hsr_traffic`` and ``prp_traffic``, and the ID read
inside ``registers``. It reaches 97.7% of lines and 97.0% of branches and catches 26 of 30
mutants, and 20 of 20 in control.

The timing of both versions and the other figures that changed are given in the following
table, from run E and run F. Setup and hold are the worst slacks of each mode and corner.

=========================================  ========================  ===========================
Figure                                     Version 1.1               Version 1.2
=========================================  ========================  ===========================
Setup and hold, func, slow                 +0.653 ns, +0.210 ns      +0.653 ns, +0.210 ns
Setup and hold, func, typical              +3.668 ns, +0.110 ns      +3.668 ns, +0.110 ns
Setup and hold, func, fast                 +3.921 ns, +0.039 ns      +3.921 ns, +0.039 ns
Setup and hold, shift, slow                +2.401 ns, +0.210 ns      +2.372 ns, +0.210 ns
Setup and hold, shift, typical             +4.624 ns, +0.110 ns      +4.607 ns, +0.110 ns
Setup and hold, shift, fast                +5.909 ns, +0.039 ns      +5.903 ns, +0.039 ns
Power, typical corner, workload            30.64 mW                  30.65 mW
Power without the pads                     25.62 mW                  25.62 mW
Pads                                       5.02 mW                   5.02 mW
Clock power                                9.704 mW                  9.706 mW
Placed cells, fill excluded                40,361                    40,401
Cell area                                  697,553 um2               697,887 um2
Signal wire length                         2.947 m                   2.951 m
Vias                                       292,988                   293,482
CORE_CLK insertion, slow                   2.004 to 2.462 ns         2.004 to 2.461 ns
CORE_CLK skew, slow and fast               0.458 and 0.182 ns        0.457 and 0.183 ns
Trunk spread, slow and fast                0.051 and 0.035 ns        0.051 and 0.036 ns
Config gate arrival, slow and fast         0.974 and 0.408 ns        0.973 and 0.407 ns
Port C gate arrival, slow and fast         0.998 and 0.419 ns        0.997 and 0.418 ns
RXCLK_A insertion and skew, slow           0.754 to 0.777, 0.022 ns  0.754 to 0.778, 0.023 ns
RXCLK_B insertion and skew, slow           0.909 to 0.917, 0.007 ns  0.909 to 0.917, 0.008 ns
Static IR drop in %, VDD and VSS           0.19 and 0.19             0.19 and 0.19
DC current density, worst segment, in %    25.7                      25.7
of the limit
DRC rules run in the closing run           863                       863
=========================================  ========================  ===========================

The worst shift setup path runs from ``rst_n`` to ``u_port_b.u_requester.state[0]`` at every
corner, and new gates of port B lie in its cone. The worst hold in func at the fast corner moved
from 0.039217 to 0.039205 ns. Power without the pads stays below the goal of 27.6 mW. The DRC of a
closing run includes the kit's extra rules, which sign-off leaves out of a release run.

The arrivals at the config and port C regional gates are 1 ps earlier at both corners, because
the rerouted wires changed the coupling of the trunk (``clock_trunk_config_1_net`` from 31.10 to
30.77 fF). The ECO was to keep the gate arrivals equal, so this stays open (``eco_views`` in
``signoff/pending``). The trunk still reaches the five gates in 0.968 to 1.019 ns at the slow
corner. The SRAM clock lead over the read flops (0.155 ns slow, 0.068 ns fast), the 405 hold
cells (0.72% of cell area) and the trees of TXCLK_A, TXCLK_B and REFCLK_C (1.075 to 1.090 ns at
the slow corner) are those of version 1.1.

The views of version 1.2 are given in the following table with the checksums from
``SHA256SUMS`` of run F.

=============================  ==============================  ================================================================
View                           File                            SHA-256
=============================  ==============================  ================================================================
GDS                            ``redbox.gds``                  c96324de7d479133ee57ecb1f5248b1643dd81a2123b9a0751d13c5c6a6242e4
Netlist                        ``redbox.v``                    af6c098e3d5eb6b351d2b1330ca2f99fb75c60df13fcecd9566bb8c0d75d2364
Netlist with supply pins       ``redbox_supply.v``             5cec71dfb890daaed6b35ba6c72130221942a97288abbadd8c29211020e9ae73
LEF                            ``redbox.lef``                  191b6b1e19c98896e0a2b6af7ceefb00ae0f3fb6a9fce3b3c3b387b22d7bd2c1
Liberty, func, slow            ``redbox_func_slow.lib``        3c0a2d3af260e6349e59d4f5907a32395c9f9490c672e960629a5bf551c45a21
Liberty, func, slow, early     ``redbox_func_slow_min.lib``    a482375b3b35414340bc809c906582ef4ee258c273922174f7289248d5086dee
Liberty, func, fast            ``redbox_func_fast.lib``        18670ca7f63fa64d9fc8a355253de06368c0109750a3617da2b15800d6a66023
Liberty, func, fast, early     ``redbox_func_fast_min.lib``    6d406c90c9fe0ca245968ece095fd697afb09a0ad86e687075cfcd82ebb93932
Liberty, shift, slow           ``redbox_shift_slow.lib``       eb19ac4c2312025d2c34383997df723801cf9de74c18dc7ac5dcbbc7f91b07c7
Liberty, shift, slow, early    ``redbox_shift_slow_min.lib``   6dadd694ed6a04305c5c1f71a6bca563ae209b40031194b94b7d75066cc002ca
Liberty, shift, fast           ``redbox_shift_fast.lib``       bfde0308f069731fbc731fbd06fbf8f8fd2c7650e02e307bc45459cf67d09ba7
Liberty, shift, fast, early    ``redbox_shift_fast_min.lib``   f393295e0308d6624a921082a72b5905f47e67136303becb064e8b11ffd4dfea
SPEF, slow                     ``redbox_slow.spef``            b1a4d85dff782b981d70f7cc0daa549ac828a0d03ceb9a1b566abe12cbc3565e
SPEF, fast                     ``redbox_fast.spef``            445332788c8972abfe30280ac8d5dbfff084d2f5c32bbfcc71b6f1c17361f9dd
SDC, func                      ``func.sdc``                    8139d1fb3a2a58b82e84c23b96f25a4e7d8906a5583e1d40182c40f3511b756b
SDC, shift                     ``shift.sdc``                   fb836be9daffce5c9856699d97d7d3dc8c9e90118719a317faee838051c499ef
=============================  ==============================  ================================================================

The LEF, the pad order, the scan chains and both constraint files are those of version 1.1 byte
for byte. The gate arrivals view differs in the two arrivals above. Of the 960 Liberty arcs, 91
moved, by 3 ps at most (the clock-to-output of ``scan_out[0]`` in shift at the slow corner), and
every arc stays within the bounds of the arc comparison against flat timing.

``make signoff`` now signs off version 1.2 with the configuration ``redbox-eco1``, and ``make
views`` and ``make handoff`` build and commit its views. The hand-off is rebuilt from a clean
checkout of the release commit with ``make signoff views`` and checked with ``signoff run
signoff/redbox-eco1.toml --release --out build/signoff/release``. Its routed DEF has the SHA-256
``baee9fc099ad67d7c094cfeb1a14b9022fb4b081db50389b8a9515c37215374b``, the same in two builds.

Version 1.1 keeps targets of its own (``make signoff-1.1``, ``views-1.1`` and ``handoff-1.1``),
and its small views are committed in ``handoff/release-1.1/``. It is rebuilt from its own commit:
``git checkout 5f6a964``, then ``make signoff views`` with an empty build folder, at four threads.
Its views then repeat the checksums of section 7. The routed DEF of version 1.1, the start of the
ECO, has the SHA-256 ``468d995323f3526fb6c2a32e738ea30ec259eb81b662536a131aaf0a9cd66a51`` both
as ``make`` rebuilds it from the repository of version 1.2 and in run E's build of ``5f6a964``.

The behaviour given in the following table is known and specified as it stands (RedBox
Interface, section 6).

=====================================  ========================================================================
Limitation                             Behaviour
=====================================  ========================================================================
HSR tag behind an 802.1Q tag           Not changed by the ECO. In HSR mode such a frame is discarded as
                                       untagged. Counter 10 is not built with ``STAT_COUNTERS`` = 9, so the
                                       frame shows in counter 0 only.
Long frames without a PRP trailer      Delivered to C as they came, so C can send frames of up to 1,528
                                       bytes, longer than the 1,522 bytes that it accepts.
Bad forwarded frames                   A frame whose length is not a multiple of four bytes leaves one to
                                       three bytes longer than it came. The RedBox Specification, section
                                       4.3, describes the FCS as replaced. Version 1.1 behaves the same.
Long PRP frames                        A PRP frame of 1,530 bytes or more requests no PROBE. In version 1.1
                                       this held from 1,526 bytes.
=====================================  ========================================================================

The items still open for version 1.2 are given in the following table. Only the gate arrivals
fail a check, the project's comparison of the views with those of version 1.1.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Gate arrivals                          The config and port C gates are reached 1 ps earlier than in version
                                       1.1 at both corners, though the ECO was to keep every gate arrival.
                                       The clock tree's cells, places and sinks are unchanged (frozen check).
                                       Listed as ``eco_views`` in ``signoff/pending``.
Setup margin of the repair             As in version 1.1 (section 7).
Power in the repair                    As in version 1.1 (section 7).
Standard cell count                    27,757 against about 31,000, as in version 1.1 (section 7).
                                       Synthesis of the patched RTL gives 27,736 in its own count, and the
                                       layout holds 40 more logic cells than that of version 1.1.
Flow timing report on the pads         As in version 1.0 (section 5).
Liberty views                          As in version 1.1 (section 7).
TopVia1 over the keep-out              As in version 1.0.1 (section 6).
=====================================  ========================================================================

===============
9 Version 2.0
===============

Version 2.0 places and counts the 802.1Q tag in HSR and PRP as IEC 62439-3 does, and closes the
other limitations of version 1.2 that the interface listed. It keeps the pins, the nine SRAMs,
the outline, the pad ring and pad order, the clocks and both modes, and is laid out anew on the
frozen plan with the flow of version 1.1. Its release is identified by the items in the
following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            2.0
Release commit                     ``3bd9374``
Sign-off verdict, closing run      SIGNOFF PASS (run G)
Sign-off verdict, release run      SIGNOFF PASS
=================================  ==============================================================

The changes of function are given in the following table (RedBox Interface, sections 2 and 6,
and RedBox Specification, sections 2 to 4).

==================================  ===============================  ===============================
Item                                Version 1.2                      Version 2.0
==================================  ===============================  ===============================
HSR frame with an 802.1Q tag        HSR tag expected at byte 12,     HSR tag found behind the
                                    so the frame was discarded       802.1Q tag, key from bytes 20
                                                                     and 21, strip of bytes 16 to 21
HSR frame sent from C, tagged       HSR tag ahead of the 802.1Q      HSR tag behind it, at byte 16,
                                    tag, lsdu_size L - 8             lsdu_size L - 12
PRP trailer of a tagged frame       valid with N - 18 only           valid with N - 22 or N - 18,
                                                                     sent with N - 22
PRP frame without trailer, over     delivered to C, up to 1,528      counted in counter 1, not
1,522 bytes                         bytes                            delivered
Copy engine's strip                 its own trailer test             the ring parser's verdict
Bad forwarded frame                 up to three bytes longer than    exactly as long as it came;
                                    it came                          a cut frame in whole words
Frame over 1,528 bytes              a PROBE at 1,529 bytes, up to    no request, at most 382 words
                                    383 words
ID register                         0x52420101                       0x52420200
==================================  ===============================  ===============================

The ring parser, the ring buffer manager, the copy engine, the egress and the ID register changed,
each in a commit of its own, and the testbench and its reference model were brought to release
2.0 from the specification. The twelve runs pass on the RTL and on the netlists with the new
cases (tagged frames in both HSR tag orders, tagged frames from C, PRP trailers of N - 22 and
N - 18, tagged twins, tagged frames at every limit, bad forwards of every length modulo four,
the ID), reach 97.9% of lines and 97.2% of branches and catch 26 of 30 mutants, and 19 of 20 in
control. Both workloads decide 446.4 frames per ms with half of the minimum frames tagged.
Synthesis with release 1.1's script gives 28,154 cells against release 1.2's 27,736.

The chip was laid out anew with the flow of release 1.1 on the frozen outline, pads and pad
order, SRAM placement and orientation, placement regions, power grid, clock trunk, regional and
bank gates and scan. Three trial layouts led to three changes of the flow (run record "Release
2.0"): the clock script passes over a full tree net to give an SRAM its clock lead, a bank gate
whose loads span more than 180 um drives them through a buffer, and the repair margins became
0.81 ns of setup slack and 36% of capacitance by the rule of the RedBox Specification, section
11.6.

The timing of both versions and the other figures that changed are given in the following
table, from run F and run G. Setup and hold are the worst slacks of each mode and corner.

=========================================  ========================  ===========================
Figure                                     Version 1.2               Version 2.0
=========================================  ========================  ===========================
Setup and hold, func, slow                 +0.653 ns, +0.210 ns      +0.807 ns, +0.223 ns
Setup and hold, func, typical              +3.668 ns, +0.110 ns      +3.752 ns, +0.104 ns
Setup and hold, func, fast                 +3.921 ns, +0.039 ns      +3.921 ns, +0.030 ns
Setup and hold, shift, slow                +2.372 ns, +0.210 ns      +2.364 ns, +0.223 ns
Setup and hold, shift, typical             +4.607 ns, +0.110 ns      +4.630 ns, +0.104 ns
Setup and hold, shift, fast                +5.903 ns, +0.039 ns      +5.928 ns, +0.030 ns
Power, typical corner, workload            30.65 mW                  31.09 mW
Power without the pads                     25.62 mW                  26.13 mW
Pads                                       5.02 mW                   4.96 mW
Clock power                                9.706 mW                  9.982 mW
Standard cells, synthesis                  27,736                    28,154
Placed cells, fill excluded                40,401                    41,040
Cell area                                  697,887 um2               707,101 um2
Signal wire length                         2.951 m                   3.045 m
Vias                                       293,482                   299,877
CORE_CLK insertion, slow                   2.004 to 2.461 ns         1.948 to 2.402 ns
CORE_CLK skew, slow and fast               0.457 and 0.183 ns        0.453 and 0.218 ns
Trunk spread, slow and fast                0.051 and 0.036 ns        0.060 and 0.037 ns
SRAM clock lead, slow and fast             0.155 and 0.068 ns        0.193 and 0.089 ns
Hold cells, share of cell area             0.72%                     0.73%
Static IR drop in %, VDD and VSS           0.19 and 0.19             0.20 and 0.19
DC current density, worst segment, in %    25.7                      27.3
of the limit
DRC rules run in the closing run           863                       863
=========================================  ========================  ===========================

Power without the pads stays below the goal of 27.6 mW. The DRC of a closing run includes the
kit's extra rules, which sign-off leaves out of a release run.

The views of version 2.0 are given in the following table with the checksums from
``SHA256SUMS`` of run G.

=============================  ==============================  ================================================================
View                           File                            SHA-256
=============================  ==============================  ================================================================
GDS                            ``redbox.gds``                  394fd0be89fe80fdcc9b56d05ea1c6e497a1507441942660871e1df6d401f80b
Netlist                        ``redbox.v``                    a0ed91acc9336079d25308884c4900dbfd4e0cf885f0bc29be628d154edc0c0c
Netlist with supply pins       ``redbox_supply.v``             47618a7b367b00eea231f00d864dd63057c44617f33b7c4375c70abaec157b70
LEF                            ``redbox.lef``                  191b6b1e19c98896e0a2b6af7ceefb00ae0f3fb6a9fce3b3c3b387b22d7bd2c1
Liberty, func, slow            ``redbox_func_slow.lib``        3659bf0bd9e1ab70bd9c974901e6506368e8b76334f3fe46a94b4c1364282921
Liberty, func, slow, early     ``redbox_func_slow_min.lib``    9bddadcc1c07591a46a5f549345f5b8545718bcc2a13df718ec2c8b1e845749c
Liberty, func, fast            ``redbox_func_fast.lib``        7a537ed438c08db4eb5df2453a6aa80863c276e39838ab17f335a544b30b6523
Liberty, func, fast, early     ``redbox_func_fast_min.lib``    a65e5c1796cd2fe5e34cd92816bd8ab9512e23b3a4a788c9aede89cac8a73e6c
Liberty, shift, slow           ``redbox_shift_slow.lib``       bdf4c8af6393ef0e756ea74bafe368f8ac1c131fbea022f39551f9dd8da2aad6
Liberty, shift, slow, early    ``redbox_shift_slow_min.lib``   52f4fcc04f581ae35cc7be6086d94cf4713b2ef46dd88cad173ef17444820ab1
Liberty, shift, fast           ``redbox_shift_fast.lib``       4eaef17c1c905a373dfd2387cd5fb76339175a1f4110e93a0c6019a340245968
Liberty, shift, fast, early    ``redbox_shift_fast_min.lib``   c815f4b0cb9310667edd6017d3aa3ecc2585ce7acbc35b33bb45569838367c7e
SPEF, slow                     ``redbox_slow.spef``            5d62930ecac9581483e99ab0fb5a2dc968fdb0721601d0a04330d65230e77ed3
SPEF, fast                     ``redbox_fast.spef``            b5ac39466c809a18708356c45f178f6de6caa2d21f48b3cf6483cc6bcb454f1d
SDC, func                      ``func.sdc``                    8139d1fb3a2a58b82e84c23b96f25a4e7d8906a5583e1d40182c40f3511b756b
SDC, shift                     ``shift.sdc``                   fb836be9daffce5c9856699d97d7d3dc8c9e90118719a317faee838051c499ef
=============================  ==============================  ================================================================

The LEF and the pad order are those of version 1.2 byte for byte, since the outline, the pads,
their pins and the keep-out did not change. The scan chains, the gate arrivals, the arc
comparison and every other view change with the new layout.

``make signoff`` now lays out and signs off version 2.0 with the configuration ``redbox``, and
``make views`` and ``make handoff`` build and commit its views. The hand-off is rebuilt from a
clean checkout of the release commit with ``make signoff views`` and checked with ``signoff run
signoff/redbox.toml --release --out build/signoff/release``. Its routed DEF has the SHA-256
``1bdc3530df62c71d5b32178b2252b7b8f23169d5bea97d83353c99b3d2d90604``, the same in two builds.

The earlier versions are rebuilt from their own commits, each in a clean checkout beside the
locked limits with an empty build folder, at the default of four threads:

- Version 1.2: ``git checkout cd20838``, then ``make signoff views``, which rebuilds release
  1.1's layout, the ECO of section 8 and its views with the checksums given there.
- Version 1.1: ``git checkout 5f6a964``, then ``make signoff views``, whose views repeat the
  checksums of section 7.

The ECO patches of version 1.2 and its configuration ``redbox-eco1`` apply to version 1.1's RTL
only and are no longer in the main line, whose ECO flow takes any patch of ``rtl/`` (RedBox
Specification, section 12). The open item ``eco_views`` of version 1.2 stays with that version
(section 8) and is not in ``signoff/pending``. The limitations of version 1.2 that section 8
lists are closed, and the behaviour given in the following table is known and specified as it
stands (RedBox Interface, section 6).

=====================================  ========================================================================
Limitation                             Behaviour
=====================================  ========================================================================
Stacked VLAN tags                      Only one 802.1Q tag with TPID 0x8100 is recognized. A QinQ tag or a
                                       second tag is handled like any other EtherType.
HSR supervision frames                 Handled like any other HSR frame. The RedBox sends none of its own.
Counter 10                             Not built with ``STAT_COUNTERS`` = 9, so a frame discarded in HSR mode
                                       for want of an HSR tag shows only in counter 0.
=====================================  ========================================================================

The items still open for version 2.0 are given in the following table. None of them fails a
check.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Setup margin of the repair             The 0.81 ns margin covers the optimism of every repair step but on one
                                       endpoint, ``u_core.u_engine.mask_seen_a[2]`` (+0.934 ns on global
                                       routes), whose long wire the global-route estimate reads at 0.38 of
                                       its extracted capacitance. It keeps +0.853 ns at sign-off (RedBox
                                       Specification, section 11.6).
Power in the repair                    As in version 1.1 (section 7).
Standard cell count                    28,154 against about 31,000, as since version 1.1 (section 7).
Flow timing report on the pads         As in version 1.0 (section 5).
Liberty views                          As in version 1.1 (section 7).
TopVia1 over the keep-out              As in version 1.0.1 (section 6).
=====================================  ========================================================================

=================
10 Version 2.1
=================

Version 2.1 lays version 2.0's RTL out anew on the same plan, with every data net held to 1.0 ns
of slew, the flow's wire estimates fitted to sign-off's extraction at each corner and repair
margins taken again from the comparison with sign-off (RedBox Specification, sections 11.6 to
11.8). Its function, pins, registers and ID (0x52420200) are those of version 2.0. Its release is
identified by the items in the following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            2.1
Release commit                     ``ff13fb5``
Sign-off verdict, closing run      SIGNOFF OPEN (run H): every check passed but the slew items
                                   of the electrical check, held in ``signoff/pending`` with a
                                   reason that starts with "tool:"
Sign-off verdict, release run      SIGNOFF FAIL: the same slew items, which the release bars do
                                   not let stand open; 30 checks passed
=================================  ==============================================================

What changed is given in the following table.

==================================  ===============================  ===============================
Item                                Version 2.0                      Version 2.1
==================================  ===============================  ===============================
Slew limit of data nets             Liberty's 2.5 ns                 1.0 ns on the design, both
                                                                     modes, and ``max_slew_ns``
                                                                     in the sign-off configuration
Wire values of the estimates        the platform's stock values,     fitted to sign-off's
                                    one set                          extraction, one set a corner
                                                                     (``flow/layer_rc.tcl``)
Readers of the wire values          the flow                         the flow, the repair
                                                                     comparison, the timing and
                                                                     ECO scripts
Setup margin of the repair          0.81 ns                          0.24 ns, endpoints with 1 ns
                                                                     of sign-off slack left out
Hold margin                         0.1 ns                           0.15 ns
Capacitance margin                  36%                              24%, on nets loaded at
                                                                     sign-off
Slew margin                         none                             20%
Scan enable's tree                  not repaired (constant in both   repaired on global routes
                                    modes)                           with scan_en free
Bank gates buffered                 spanning more than 180 um        spanning more than 150 um
Port nets in the flow's report      1.6 to 1.9 pF (pin shapes        their pin capacitance, as in
                                    extracted)                       sign-off
==================================  ===============================  ===============================

The timing of both versions and the other figures that changed are given in the following
table, from run G and run H. Setup and hold are the worst slacks of each mode and corner.

=========================================  ========================  ===========================
Figure                                     Version 2.0               Version 2.1
=========================================  ========================  ===========================
Setup and hold, func, slow                 +0.807 ns, +0.223 ns      +0.661 ns, +0.366 ns
Setup and hold, func, typical              +3.752 ns, +0.104 ns      +3.662 ns, +0.222 ns
Setup and hold, func, fast                 +3.921 ns, +0.030 ns      +3.908 ns, +0.115 ns
Setup and hold, shift, slow                +2.364 ns, +0.223 ns      +2.042 ns, +0.366 ns
Setup and hold, shift, typical             +4.630 ns, +0.104 ns      +4.427 ns, +0.222 ns
Setup and hold, shift, fast                +5.928 ns, +0.030 ns      +5.808 ns, +0.115 ns
Data-net slew, worst, slow corner          1.902 ns, 733 pins over   0.96 ns, none over 1.0 ns
                                           1.0 ns
Power, typical corner, workload            31.09 mW                  29.95 mW
Power without the pads                     26.13 mW                  24.99 mW
Pads                                       4.96 mW                   4.96 mW
Clock power                                9.982 mW                  8.927 mW
Standard cells, synthesis                  28,154                    28,154, the same netlist
Placed cells, fill excluded                41,040                    41,123
Cell area                                  707,101 um2               705,128 um2
Repair buffers                             6,353, 48,853 um2         6,651, 50,814 um2
Hold cells, share of cell area             420, 0.73%                600, 1.08%
Signal wire length                         3.045 m                   2.982 m
Vias                                       299,877                   289,682
CORE_CLK insertion, slow                   1.948 to 2.402 ns         1.769 to 2.258 ns
CORE_CLK skew, slow and fast               0.453 and 0.218 ns        0.489 and 0.189 ns
Trunk spread, slow and fast                0.060 and 0.037 ns        0.035 and 0.018 ns
SRAM clock lead, slow and fast             0.193 and 0.089 ns        0.149 and 0.062 ns
Static IR drop in %, VDD and VSS           0.20 and 0.19             0.21 and 0.19
DC current density, worst segment, in %    27.3                      28.0
of the limit
DRC rules run in the closing run           863                       863
=========================================  ========================  ===========================

The views of version 2.1 are given in the following table with the checksums from
``SHA256SUMS`` of run H.

=============================  ==============================  ================================================================
View                           File                            SHA-256
=============================  ==============================  ================================================================
GDS                            ``redbox.gds``                  29a1524eac0afd50e191ede498da5f060c6cd6f7b781a859a97474741e74ba2d
Netlist                        ``redbox.v``                    dab9bdc8060f8d3e6581fb18ab90c3cad665838f22484e3d14f13629113c5c5d
Netlist with supply pins       ``redbox_supply.v``             572e154101f5a53a278fd2372a2546eb0b812834b457ce6f59edf7a76803bc85
LEF                            ``redbox.lef``                  191b6b1e19c98896e0a2b6af7ceefb00ae0f3fb6a9fce3b3c3b387b22d7bd2c1
Liberty, func, slow            ``redbox_func_slow.lib``        687804ca3d573c0251c8fe7e2701decfe3530c8959a1e3f9e62fb7116aa734f2
Liberty, func, slow, early     ``redbox_func_slow_min.lib``    69dcd3f8a0e4d5fde3d0aef735fb8a2b3b9bb5890cb9904e1201801601d65f07
Liberty, func, fast            ``redbox_func_fast.lib``        b2c3465ec9189b5e76baa1bb558d6ea217a8d482c8349c9f723d63e865df394f
Liberty, func, fast, early     ``redbox_func_fast_min.lib``    ad94bf8b7d0df3392d5d117b13e6391e5de6317fa57c54fda401098ded5b57df
Liberty, shift, slow           ``redbox_shift_slow.lib``       6da12c03ea22e4032d5b9dde671bdece8db6a1462e51b71fb487687400dd7048
Liberty, shift, slow, early    ``redbox_shift_slow_min.lib``   bb5284866b8b87065f7dedee184687966a4110b8b3f72d9f12b16985ba4dee5c
Liberty, shift, fast           ``redbox_shift_fast.lib``       550123259adcfb752ecc5c504fc87fa0b4a3e9f79839dc3f98d4674e60f73f22
Liberty, shift, fast, early    ``redbox_shift_fast_min.lib``   198c6c71b52ad92b57384aa8eb62889449f4def6e858c56e7f8d5e28ee528a3e
SPEF, slow                     ``redbox_slow.spef``            d4b2605233edfc28c99efc4691f6e51eee086aec177114c5a3506961c06b4af8
SPEF, fast                     ``redbox_fast.spef``            a93b71e3b5b7b57fd2640a6dc7a5b704effe2e35096fc9e0ce48cc64f46fd167
SDC, func                      ``func.sdc``                    0307b118cac59774a31a5359de4f935d7af62a2ba2f5b08439d1c73a0452a6b8
SDC, shift                     ``shift.sdc``                   16a8f3fb49a19c28640634b9236b1c4112a5a788e0708e28cd85978c933057fe
=============================  ==============================  ================================================================

The LEF, the pad order and the scan chains are those of version 2.0 byte for byte, since the
outline, the pads, their pins, the keep-out and the placement up to the scan stitching did not
change. The gate arrivals, the arc comparison and every other view change with the new layout.

``make signoff`` now lays out version 2.1 with the configuration ``redbox``, and ``make views``
and ``make handoff`` build and commit its views. The hand-off is rebuilt from a clean checkout of
the release commit with ``make signoff views`` and checked with ``signoff run
signoff/redbox.toml --release --out build/signoff/release``. Its routed DEF has the SHA-256
``3f62fee937ef153abb7e6a9a9f22125718515817ffede01f67dcdca61dca53e4``, the same in two builds
(layout H3 and run H).

The earlier versions are rebuilt from their own commits, each in a clean checkout beside the
locked limits with an empty build folder, at the default of four threads:

- Version 2.0: ``git checkout 3bd9374``, then ``make signoff views``, whose views repeat the
  checksums of section 9 and whose routed DEF has the SHA-256 given there. Its sign-off run's
  routed DEF and SPEF files are the inputs of ``scripts/fit_rc.py``, which regenerates
  ``flow/layer_rc.tcl`` (README, section 4).
- Version 1.2: ``git checkout cd20838``, then ``make signoff views``, which rebuilds release
  1.1's layout, the ECO of section 8 and its views with the checksums given there.
- Version 1.1: ``git checkout 5f6a964``, then ``make signoff views``, whose views repeat the
  checksums of section 7.

The items still open for version 2.1 are given in the following table.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Slew items of sign-off (pending)       Sign-off judges the 1.0 ns limit on the 19 output pads' bond pads, which
                                       carry the board load's slew (1.30 ns fast to 2.81 ns slow), and refuses
                                       them under ``[[timing.macro_pin]]``. The row ``redbox:electrical:slew/*``
                                       holds the items open with a "tool:" reason, and ``make slew-check``
                                       stands in for them: no other pin is over 1.0 ns in run H (worst
                                       0.96 ns, slow). No run of version 2.1 ends in SIGNOFF PASS.
Fit of the wire values                 62.4% of the signal nets over 100 um within 20% of sign-off's
                                       extraction (target 90%) and a load ratio of 0.667 on the one loaded
                                       net (target 0.9); the median, 0.994, is met. The coupling to
                                       neighbours, which one value per layer cannot follow, is the cause
                                       (RedBox Specification, section 11.8).
Capacitance margin                     By the rule, H3's one loaded net asks 34% where 24% is in use; the
                                       slew margin binds first (RedBox Specification, section 11.6).
Repair cells                           6,651 repair buffers and 600 hold cells against 6,353 and 420 in
                                       version 2.0: the slew rule and the higher hold margin cost more than
                                       the lower setup margin saves.
Power in the repair                    As in version 1.1 (section 7).
Standard cell count                    28,154 against about 31,000, as since version 1.1 (section 7).
Liberty views                          As in version 1.1 (section 7).
TopVia1 over the keep-out              As in version 1.0.1 (section 6).
=====================================  ========================================================================

=================
11 Version 2.2
=================

Version 2.2 lays version 2.1's RTL out anew on the same plan, with every repair buffer and every
sizing the work of a step that the plan governs and a recovery of what sign-off does not need
(RedBox Specification, section 11.9). Its synthesized netlist is version 2.1's byte for byte, and
its function, pins, registers and ID (0x52420200) are those of version 2.0. Its release is
identified by the items in the following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            2.2
Release commit                     ``a11a02e``
Sign-off verdict, closing run      SIGNOFF OPEN (run I): every check passed but the slew items
                                   of the electrical check, held in ``signoff/pending`` with a
                                   reason that starts with "tool:"
Sign-off verdict, release run      SIGNOFF FAIL: the same slew items, which the release bars do
                                   not let stand open; 30 checks passed
=================================  ==============================================================

What changed is given in the following table.

==================================  ===============================  ===============================
Item                                Version 2.1                      Version 2.2
==================================  ===============================  ===============================
Floorplan repair                    timing repair on a netlist       none; synthesis' buffers
                                    without wires (1,068 buffers,    removed
                                    254 cells sized)
Timing-driven placement             kept its virtual repair (4,732   keeps none of it
                                    buffers at sign-off)
Global-route repairs                the flow's own, design rules     in the flow's hook: design
                                    under the modes' case analysis,  rules with scan_en and
                                    then ours with scan_en free      test_mode free, setup and
                                                                     hold, design rules again
Recovery                            none                             buffers removed and cells
                                                                     sized down off long, clock,
                                                                     SRAM and constant nets, each
                                                                     changed net under 0.713 of
                                                                     its limits
Setup margin of the repair          0.24 ns                          0.12 ns
Capacitance margin                  24%                              34%
Clock leaves aimed at               83.6 ps (the libraries')         120 ps
SRAM clock pins                     hung higher in the tree          also one or two small buffers
                                                                     before the pin where a move
                                                                     overshoots its lead
==================================  ===============================  ===============================

The timing of both versions and the other figures that changed are given in the following
table, from run H and run I. Setup and hold are the worst slacks of each mode and corner.

=========================================  ========================  ===========================
Figure                                     Version 2.1               Version 2.2
=========================================  ========================  ===========================
Setup and hold, func, slow                 +0.661 ns, +0.366 ns      +0.682 ns, +0.377 ns
Setup and hold, func, typical              +3.662 ns, +0.222 ns      +3.598 ns, +0.224 ns
Setup and hold, func, fast                 +3.908 ns, +0.115 ns      +3.874 ns, +0.121 ns
Setup and hold, shift, slow                +2.042 ns, +0.366 ns      +2.162 ns, +0.377 ns
Setup and hold, shift, typical             +4.427 ns, +0.222 ns      +4.488 ns, +0.222 ns
Setup and hold, shift, fast                +5.808 ns, +0.115 ns      +5.827 ns, +0.092 ns
Data-net slew, worst, slow corner          0.96 ns                   1.000 ns
Power, typical corner, workload            29.95 mW                  29.52 mW
Power without the pads                     24.99 mW                  24.57 mW
Clock, sequential, combinational           8.927, 10.380, 0.708 mW   8.543, 10.340, 0.711 mW
Placed cells, fill excluded                41,123                    40,579
Cell area                                  705,128 um2               703,107 um2
Repair buffers                             6,651, 50,814 um2         5,917, 49,112 um2
Hold cells, share of cell area             600, 1.08%                598, 1.11%
Signal wire length                         2.982 m                   2.928 m
Vias                                       289,682                   285,733
CORE_CLK insertion, slow                   1.769 to 2.258 ns         1.890 to 2.342 ns
CORE_CLK skew, slow and fast               0.489 and 0.189 ns        0.452 and 0.224 ns
Trunk spread, slow and fast                0.035 and 0.018 ns        0.062 and 0.027 ns
SRAM clock lead, slow and fast             0.149 and 0.062 ns        0.124 and 0.049 ns
Static IR drop in %, VDD and VSS           0.21 and 0.19             0.18 and 0.19
DC current density, worst segment, in %    28.0                      29.3
of the limit
=========================================  ========================  ===========================

The views of version 2.2 are given in the following table with the checksums from
``SHA256SUMS`` of run I.

=============================  ==============================  ================================================================
View                           File                            SHA-256
=============================  ==============================  ================================================================
GDS                            ``redbox.gds``                  df38d91e1fa931648c61fceda709b5334bf6a8118d79fb6a81f8909f158c18af
Netlist                        ``redbox.v``                    bf7d3f82f2893d9fcbd48fab7e9901bfb05b77ece4c6e48ca89172aaed64c24d
Netlist with supply pins       ``redbox_supply.v``             69873ab3356977115d403405a058456b8156158d093f0ecfc525f8cf810c0028
LEF                            ``redbox.lef``                  191b6b1e19c98896e0a2b6af7ceefb00ae0f3fb6a9fce3b3c3b387b22d7bd2c1
Liberty, func, slow            ``redbox_func_slow.lib``        e60d068d66da7c07c4aaae0880dafcbe37c4a75fa0cda47f0cc21d0e718c78be
Liberty, func, slow, early     ``redbox_func_slow_min.lib``    8fc209dabe94dcd33e6167f01a588a6aba3d7e74685a1aa8ee42ff342b46d40f
Liberty, func, fast            ``redbox_func_fast.lib``        7caa76c00c5dd2bd767e51066ecf81b54782ccb2791e053f7dd349c50821791f
Liberty, func, fast, early     ``redbox_func_fast_min.lib``    017886da4c314d5e38c8d15eae2700ee0dbdcd781a9c032f399328f7cab55ded
Liberty, shift, slow           ``redbox_shift_slow.lib``       cc503be98dc8706fc83c4420699714966cf0cfdaa2f7da5d033b7c2201479c44
Liberty, shift, slow, early    ``redbox_shift_slow_min.lib``   e7e87a23a3a34cf0a95601dffcf1436734e488781cd663a141f40dd6674b936a
Liberty, shift, fast           ``redbox_shift_fast.lib``       833c4a8cf354ff6a0e0db384e21e2a9d5cdbe19d6ce54bc0789bf8f16aacaa1c
Liberty, shift, fast, early    ``redbox_shift_fast_min.lib``   bbff1ef741de29fce76c7e662a6629c0cecea0555c76bfe742d62732619e024d
SPEF, slow                     ``redbox_slow.spef``            ce332484d766aa05e45971f942e2e82fd47fdaa6fabcf2b9a761e50a5eb49f72
SPEF, fast                     ``redbox_fast.spef``            c8ef58fea8c4ac022444350eadf3e84f641af941932e0bcc76745c18235bcf6d
SDC, func                      ``func.sdc``                    0307b118cac59774a31a5359de4f935d7af62a2ba2f5b08439d1c73a0452a6b8
SDC, shift                     ``shift.sdc``                   16a8f3fb49a19c28640634b9236b1c4112a5a788e0708e28cd85978c933057fe
=============================  ==============================  ================================================================

The LEF, the pad order and the scan chains are those of version 2.1 byte for byte, since the
outline, the pads, their pins, the keep-out and the placement up to the scan stitching did not
change. The gate arrivals, the arc comparison and every other view change with the new layout.

``make signoff`` now lays out version 2.2 with the configuration ``redbox``, and ``make views``
and ``make handoff`` build and commit its views. The hand-off is rebuilt from a clean checkout of
the release commit with ``make signoff views`` and checked with ``signoff run
signoff/redbox.toml --release --out build/signoff/release``. Its routed DEF has the SHA-256
``092eb78b2ddc08ef43522d6e5db8fa859453bcc2b194f7dbfc6b08dc1d4914b3``, the same in two builds
(layout I4 and run I).

The earlier versions are rebuilt from their own commits, each in a clean checkout beside the
locked limits with an empty build folder, at the default of four threads:

- Version 2.1: ``git checkout ff13fb5``, then ``make signoff views``, whose views repeat the
  checksums of section 10 and whose routed DEF has the SHA-256 given there.
- Version 2.0: ``git checkout 3bd9374``, then ``make signoff views``, whose views repeat the
  checksums of section 9 and whose routed DEF has the SHA-256 given there. Its sign-off run's
  routed DEF and SPEF files are the inputs of ``scripts/fit_rc.py``, which regenerates
  ``flow/layer_rc.tcl`` (README, section 4).
- Version 1.2: ``git checkout cd20838``, then ``make signoff views``, which rebuilds release
  1.1's layout, the ECO of section 8 and its views with the checksums given there.
- Version 1.1: ``git checkout 5f6a964``, then ``make signoff views``, whose views repeat the
  checksums of section 7.

The items still open for version 2.2 are given in the following table.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Slew items of sign-off (pending)       As in version 2.1: the row ``redbox:electrical:slew/*`` holds the
                                       items on the output pads' bond pads open with a "tool:" reason, tried
                                       again with sign-off 1.6d, and ``make slew-check`` stands in: no other
                                       pin is over 1.0 ns in run I (worst 1.000 ns, slow). No run of version
                                       2.2 ends in SIGNOFF PASS; version 2.0 is the last whose runs did.
Repair buffers                         5,917 against the target of 4,000 (6,651 in version 2.1). Liberty's
                                       fanout limit of 8 alone asks for 3,080 on the placed netlist; three
                                       other attempts came out higher (RedBox Specification, section 11.9).
Slew at the rule                       The worst data net reads 1.000 ns at the slow corner; by I4's
                                       comparison the slew margin for the next layout is 25% (20% in use).
Setup margin                           0.12 ns in use; I4's comparison asks 0.28 ns by the rule, with
                                       +0.682 ns of setup slack at sign-off (RedBox Specification, 11.6).
Fit of the wire values                 65.0% of the signal nets over 100 um within 20% (target 90%) and a
                                       load ratio of 0.782 on the one loaded net (target 0.9); the median,
                                       0.994, is met (RedBox Specification, section 11.8).
Power in the repair                    As in version 1.1 (section 7).
Standard cell count                    28,154 against about 31,000, as since version 1.1 (section 7).
Liberty views                          As in version 1.1 (section 7).
TopVia1 over the keep-out              As in version 1.0.1 (section 6).
=====================================  ========================================================================

=================
12 Version 2.3
=================

Version 2.3 mends six faults of version 2.2's RTL against the RedBox Interface, the RedBox
Specification and IEEE 802.3, and lays the chip out anew on the same plan with the repair margins
that the specification's rule gave for the next layout (RedBox Specification, section 11.6). Its
pins and registers are those of version 2.2, and ID still reads 0x52420200. Its release is
identified by the items in the following table.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Version                            2.3
Release commit                     ``06ff505``
Sign-off verdict, closing run      SIGNOFF OPEN (run J): every check passed but the slew items
                                   of the electrical check, held in ``signoff/pending`` with a
                                   reason that starts with "tool:"
Sign-off verdict, release run      SIGNOFF FAIL: the same slew items, which the release bars do
                                   not let stand open; 30 checks passed
=================================  ==============================================================

What changed at the pins and registers is given in the following table. Each fault is shown by a
case of the testbench that fails on version 2.2's RTL and passes on version 2.3's (run record
"Release 2.3", section 1).

==============================================  ===========================================================
Item                                            Version 2.3
==============================================  ===========================================================
Frame in progress when a receive MAC leaves     ignored on A, B and C, and counted nowhere; on C ``crs_dv``
reset                                           must have been low in two REF_CLK cycles in a row
``rx_er`` in the preamble                       the frame is a frame with ``rx_er`` (counter 1), on A, B
                                                and C
First ``tx_en`` after a port's release          at the 28th rising edge of the transmit clock (52nd of
                                                REFCLK_C on C) or later, in place of the sixth: the MAC
                                                leaves reset into its 12-byte gap
C-7                                             counts configuration frames served, not those discarded
Counter 9 (``STAT_COUNTERS`` 10 or more)        counts copies finished whole
C-10 (``STAT_COUNTERS`` 11 or more)             counts a frame once for each ring port that skips it
==============================================  ===========================================================

The layout's figures against version 2.2 are given in the following table, from run I and run J.
Setup and hold are the worst slacks of each mode and corner.

=========================================  ========================  ===========================
Figure                                     Version 2.2               Version 2.3
=========================================  ========================  ===========================
Setup and hold, func, slow                 +0.682 ns, +0.377 ns      +0.681 ns, +0.314 ns
Setup and hold, func, typical              +3.598 ns, +0.224 ns      +3.615 ns, +0.204 ns
Setup and hold, func, fast                 +3.874 ns, +0.121 ns      +3.862 ns, +0.115 ns
Setup and hold, shift, slow                +2.162 ns, +0.377 ns      +1.554 ns, +0.314 ns
Setup and hold, shift, typical             +4.488 ns, +0.222 ns      +4.127 ns, +0.204 ns
Setup and hold, shift, fast                +5.827 ns, +0.092 ns      +5.598 ns, +0.115 ns
Data-net slew, worst, slow corner          1.000 ns                  0.850 ns
Power, typical corner, workload            29.52 mW                  29.20 mW
Power without the pads                     24.57 mW                  24.24 mW
Clock, sequential, combinational           8.543, 10.340, 0.711 mW   8.237, 10.315, 0.718 mW
Flops, cells from synthesis                6,086, 28,154             6,080, 27,877
Placed cells, fill excluded                40,579                    40,853
Cell area                                  703,107 um2               705,087 um2
Repair buffers                             5,917, 49,112 um2         6,290, 52,629 um2
Hold cells, share of cell area             598, 1.11%                667, 1.19%
Signal wire length                         2.928 m                   2.909 m
Vias                                       285,733                   286,278
CORE_CLK insertion, slow                   1.890 to 2.342 ns         1.980 to 2.432 ns
CORE_CLK skew, slow and fast               0.452 and 0.224 ns        0.452 and 0.217 ns
Trunk spread, slow and fast                0.062 and 0.027 ns        0.037 and 0.018 ns
SRAM clock lead, slow and fast             0.124 and 0.049 ns        0.154 and 0.072 ns
Static IR drop in %, VDD and VSS           0.18 and 0.19             0.19 and 0.18
DC current density, worst segment, in %    29.3                      27.8
of the limit
Setup margin, capacitance, slew            0.12 ns, 34%, 20%         0.28 ns, 28%, 25%
=========================================  ========================  ===========================

The views of version 2.3 are given in the following table with the checksums from
``SHA256SUMS`` of run J.

=============================  ==============================  ================================================================
View                           File                            SHA-256
=============================  ==============================  ================================================================
GDS                            ``redbox.gds``                  1a5b41534149e5e17f14daa461e489c7d29981f11092f8d77e267e50be8ccbec
Netlist                        ``redbox.v``                    fb2760a273c9590abbe9c6987408afc633fff7801cd2a1086928c08ae1e929fe
Netlist with supply pins       ``redbox_supply.v``             ea5ee4b9068e26ac310e325cee5a14632cbffc717e5aed73ca4cdc5e1f1d0284
LEF                            ``redbox.lef``                  191b6b1e19c98896e0a2b6af7ceefb00ae0f3fb6a9fce3b3c3b387b22d7bd2c1
Liberty, func, slow            ``redbox_func_slow.lib``        8943e2bc5e88dc2a189dc5d90714073338e0badc29a3edc99cc6d9ad27505093
Liberty, func, slow, early     ``redbox_func_slow_min.lib``    5cb09e78390309a91bfeeff9642febf43a4cbe80e03d20a80bbc050f0f691d9f
Liberty, func, fast            ``redbox_func_fast.lib``        b400d1025bfcdcccc163c9b22e3f979a720b4d605085c4e6fa69fbe852b4934e
Liberty, func, fast, early     ``redbox_func_fast_min.lib``    66a712f63f072a0f5dd02473e3d50b2981de5bebb6ba50803b4815f3fdfce955
Liberty, shift, slow           ``redbox_shift_slow.lib``       fc2f9998aeb3e228a04228dfa466a8d9ac09cd800fabe3459518e49214d7fee2
Liberty, shift, slow, early    ``redbox_shift_slow_min.lib``   d143c7c60b6310bc75c71b382eb4e2a7a8cf2c838067fd6468c22a046337df5a
Liberty, shift, fast           ``redbox_shift_fast.lib``       c8d36a2e81b77fbd989c8ee8dc9eca1e518bd4be1fad34f4bda9ce913dcb9ebf
Liberty, shift, fast, early    ``redbox_shift_fast_min.lib``   9a24ae83c51887f734d44ef46c25c71830ce1141d02ddefcab421aeff95ab319
SPEF, slow                     ``redbox_slow.spef``            83f7123385617267e962d7dc28e637b133a81ff5a6482e0eb54861c21c96904c
SPEF, fast                     ``redbox_fast.spef``            6416681a3f6a3ca237ab4e5bccd4063ac0923c4f8c806972b40fb2eddc362f7b
SDC, func                      ``func.sdc``                    0307b118cac59774a31a5359de4f935d7af62a2ba2f5b08439d1c73a0452a6b8
SDC, shift                     ``shift.sdc``                   16a8f3fb49a19c28640634b9236b1c4112a5a788e0708e28cd85978c933057fe
=============================  ==============================  ================================================================

The LEF and the pad order are those of version 2.2 byte for byte. Each scan chain holds 1,520
flops, since the netlist has 6,080 flops in place of 6,086, and the gate arrivals, the arc
comparison and every other view change with the new layout.

``make signoff`` lays out version 2.3 with the configuration ``redbox``, and ``make views`` and
``make handoff`` build and commit its views. The hand-off is rebuilt from a clean checkout of the
release commit with ``make signoff views`` and checked with ``signoff run signoff/redbox.toml
--release --out build/signoff/release``. Its routed DEF has the SHA-256
``9be278a833275bab5b6f64be650f2feabe724f4c55283b4984f2e50a739f05f6``, the same in two builds
(layout J2 and run J).

The earlier versions are rebuilt from their own commits, each in a clean checkout beside the
locked limits with an empty build folder, at the default of four threads:

- Version 2.2: ``git checkout a11a02e``, then ``make signoff views``, whose views repeat the
  checksums of section 11 and whose routed DEF has the SHA-256 given there.
- Versions 2.1, 2.0, 1.2 and 1.1 as section 11 gives them.

The items still open for version 2.3 are given in the following table.

=====================================  ========================================================================
Item                                   State
=====================================  ========================================================================
Slew items of sign-off (pending)       As in version 2.2: the row ``redbox:electrical:slew/*`` holds the
                                       items on the output pads' bond pads open with a "tool:" reason, tried
                                       again with sign-off 1.6d, and ``make slew-check`` stands in: no other
                                       pin is over 1.0 ns in run J (worst 0.850 ns, slow). No run of version
                                       2.3 ends in SIGNOFF PASS; version 2.0 is the last whose runs did.
Repair buffers                         6,290 against the target of 4,000 (5,917 in version 2.2), with the
                                       larger margins of the rule; Liberty's fanout limit of 8 alone asks for
                                       about 3,080 (RedBox Specification, section 11.9).
Setup margin                           0.28 ns in use; run J's comparison asks 0.31 ns by the rule, with
                                       +0.681 ns of setup slack at sign-off (RedBox Specification, 11.6).
Fit of the wire values                 63.2% of the signal nets over 100 um within 20% (target 90%); the
                                       median, 0.985, is met, and no net is loaded to half its limit
                                       (RedBox Specification, section 11.8).
Power in the repair                    As in version 1.1 (section 7).
Standard cell count                    27,877 against about 31,000, as since version 1.1 (section 7).
Liberty views                          As in version 1.1 (section 7).
TopVia1 over the keep-out              As in version 1.0.1 (section 6).
=====================================  ========================================================================
