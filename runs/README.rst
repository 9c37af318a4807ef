..
   -----------------------------------------------------------------------------
   README.rst  Table of layout and sign-off runs
   -----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table below
gives the stage each run reached and its main figures. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty,
read with OpenSTA from the run's DEF and ``constraints/func.sdc``; before the
clock tree the clocks are ideal and the parasitics are estimated from the
placement. Area is standard-cell area without the nine SRAMs and the pads.

==========================  =========  ===================  =======  =======  ========  ========  ======  ==============
Run                         Commit     Stage reached        WNS ns   TNS ns   Hold ns   Overflow  DRC     Cell area um2
==========================  =========  ===================  =======  =======  ========  ========  ======  ==============
first-placement_            ec663ba    global placement     +0.30    0.00     n/a       n/a       n/a     649,588
first-full-pass_            20d4790    GDS, whole sign-off  +0.402   0.00     +0.057    802       1       709,037
second-full-pass_           a9c9c6e    GDS, whole sign-off  +0.687   0.00     +0.043    78        64,885  708,066
third-full-pass_            f2af91c    GDS, whole sign-off  +0.014   0.00     +0.069    2         0       703,817
fourth-full-pass_           dabb46e    GDS, whole sign-off  +0.571   0.00     +0.063    2         0       705,867
closing-pass_ (1)           7f61ba8    GDS, whole sign-off  +0.758   0.00     +0.042    0         0       707,808
closing-pass_ (2)           4f611f1    GDS, whole sign-off  +0.466   0.00     +0.044    0         0       704,303
release-1.0_                4f611f1    release bars         +0.466   0.00     +0.044    0         0       704,303
release-1.0.1_ (D)          bd2bed4    GDS, whole sign-off  +0.466   0.00     +0.044    0         0       704,303
release-1.0.1_              bd2bed4    release bars         +0.466   0.00     +0.044    0         0       704,303
repair-margins_ (trial)     295270f    slack, electrical    +0.812   0.00     +0.049    n/a       n/a     n/a
placement-regions_ (R2)     74fc60c    GDS, partial checks  +0.543   0.00     +0.053    2         0       715,287
release-1.1_ (E10)          2319590    GDS, partial checks  +0.653   0.00     +0.039    4         n/a     697,553
release-1.1_ (first)        1fe390e    GDS, whole sign-off  +0.653   0.00     +0.039    4         1       697,553
release-1.1_ (E)            5f6a964    GDS, whole sign-off  +0.653   0.00     +0.039    4         0       697,553
release-1.1_                5f6a964    release bars         +0.653   0.00     +0.039    4         0       697,553
release-1.2_ (trial 1)      58f3fbb    ECO, partial checks  +0.653   0.00     +0.039    n/a       n/a     697,887
release-1.2_ (trial 2)      84b61e9    ECO, partial checks  +0.653   0.00     +0.039    n/a       n/a     697,887
release-1.2_ (F)            cd20838    GDS, whole sign-off  +0.653   0.00     +0.039    n/a       0       697,887
release-1.2_                cd20838    release bars         +0.653   0.00     +0.039    n/a       0       697,887
release-2.0_ (G1)           dffe955    GDS, partial checks  +0.553   0.00     +0.006    27        0       n/a
release-2.0_ (G2)           ed4814e    GDS, partial checks  +0.413   0.00     +0.037    3         0       n/a
release-2.0_ (G)            3bd9374    GDS, whole sign-off  +0.807   0.00     +0.030    1         0       707,101
release-2.0_                3bd9374    release bars         +0.807   0.00     +0.030    1         0       707,101
release-2.1_ (H1)           c46731d    GDS, partial checks  +0.512   0.00     +0.071    1         0       n/a
release-2.1_ (H2)           4d61c18    GDS, partial checks  +0.628   0.00     +0.115    1         0       n/a
release-2.1_ (H3)           49015a7    GDS, partial checks  +0.661   0.00     +0.115    2         0       705,128
release-2.1_ (H)            ff13fb5    GDS, whole sign-off  +0.661   0.00     +0.115    2         0       705,128
release-2.1_                ff13fb5    release bars         +0.661   0.00     +0.115    2         0       705,128
release-2.2_ (I1)           cd61434    GDS, partial checks  +0.446   0.00     +0.122    2         0       n/a
release-2.2_ (I2)           f19bb6a    GDS, partial checks  +0.758   0.00     +0.129    1         0       707,231
release-2.2_ (I3)           9fc4fff    GDS, partial checks  +0.535   0.00     +0.115    0         0       701,420
release-2.2_ (I4)           c50a174    GDS, partial checks  +0.682   0.00     +0.092    1         0       703,107
release-2.2_ (I)            a11a02e    GDS, whole sign-off  +0.682   0.00     +0.092     1         0       703,107
release-2.2_                a11a02e    release bars         +0.682   0.00     +0.092     1         0       703,107
release-2.3_ (J1)           ac016f8    GDS, partial checks  +0.714   0.00     +0.117    4         0       699,556
release-2.3_ (J2)           ac016f8    GDS, partial checks  +0.681   0.00     +0.115    3         0       705,087
release-2.3_ (J)            06ff505    GDS, whole sign-off  +0.681   0.00     +0.115    3         0       705,087
release-2.3_                06ff505    release bars         +0.681   0.00     +0.115    3         0       705,087
==========================  =========  ===================  =======  =======  ========  ========  ======  ==============

The first placement was timed with ideal clocks and estimated parasitics.
The first full pass was timed by the sign-off run after extraction, worst
over both modes and both corners; its overflow is the global route's last
iteration (tracks); its router DRC count was 0, and the kit's deck found one
counted marker (TM2.bR) before the run was stopped in its last extra-rule
part. The second full pass ran the DRC check to its end, with 64,884
GFil.j markers from the fill and the one TM2.bR marker, now placed at the
north ring's last stripe. The third full pass passed DRC with the extra
rules and ended in SIGNOFF OPEN, as did the fourth, whose timing repair
kept a setup margin. The first closing run failed on one pin 1.1 fF over its
capacitance limit, and the second, from a clean checkout of the release
commit, ended in SIGNOFF PASS, as did the release run on the same checkout.
Release 1.0.1 (run D) keeps that layout: its routed DEF differs from 1.0's
only in the supply terminals and the keep-out's blockages, so its timing and
area are the same; it ended in SIGNOFF PASS, and its release run in
SIGNOFF PASS.
The repair margins trial laid the chip out with the margins measured on release
1.0.1 and was checked for slack and electrical limits only.
The placement regions pass (run R2) holds each logic unit in its region and
was timed with sign-off's slack, electrical, clocks and power checks alone,
without a whole sign-off run.
Release 1.1 was laid out as layout E10 and checked with sign-off's checks run
alone; its first closing run failed one DRC density item (M2Fil.h), and the
second (run E), with a denser metal fill and the same placement and routing,
ended in SIGNOFF PASS, as did its release run.
Release 1.2 is an ECO on the routed database of release 1.1: its trial layouts were
checked with sign-off's checks run alone, the first failing two fanout pins and the frozen
except list, and run F, from a clean checkout of the release commit, ran the whole sign-off. The
ECO's incremental route has no overflow of its own.
Release 2.0 was laid out anew: layouts G1 and G2 were checked with sign-off's timing, clock,
electrical and power checks run alone and the project's checks, G1 failing the SRAM clock lead
and G2 the clock slew at the typical corner, and run G, from a clean checkout of the release
commit, ran the whole sign-off on layout G3. Their DRC column is the router's count; the overflow
is the global route's count of congested Metal2 edges.
Release 2.1 was laid out anew from release 2.0's netlist: layouts H1 and H2 were checked with
sign-off's slack, electrical and clock checks run alone, the project's slew check, the repair
comparison and the fit check, H1 failing the slew check on the scan enable's tree and H2 the clock
slew at the typical corner, and H3 passed them and the project's checks; run H, from a clean
checkout of the release commit, ran the whole sign-off on the same layout (the same routed DEF)
and ended in SIGNOFF OPEN, its electrical check's slew items held by a "tool:" row of
``signoff/pending``. H1 and H2 were built from the working tree of the commits named, whose
later commits changed comments only; their overflow is the global route's count of congested
gcell edges.
Release 2.2 was laid out anew from release 2.1's netlist: layouts I1 to I4 were checked with
sign-off's slack, electrical, power and placement checks run alone and the project's checks, I1
failing the slew check on a hold cell's input, I2 reading more power and cell area than run H and
I3 failing the SRAM clock lead, and I4 passed them; run I, from a clean checkout of the release
commit, ran the whole sign-off on the same layout. I1 was built from the working tree over commit
``cd61434`` with the flow changes that ``5d23ed4`` and ``f19bb6a`` hold, less the second design
repair and with release 2.1's margins; I2 to I4 were built from the working tree of the commits
named, with the same flow (I3 with the clock leaves' aim written in the tree builder's options
in place of the variable that the commit names). The overflow is the global route's count of congested gcell
edges.
Release 2.3 was laid out anew from its own netlist: layout J1 with release 2.2's margins and J2
with those of the specification's rule were checked with sign-off's slack, electrical, power and
placement checks run alone and the project's slew check, and run J, from a clean checkout of the
release commit, ran the whole sign-off on J2's layout (the same routed DEF). Both were built from
commit ``ac016f8``, whose RTL and flow are the release's but for the margins, J2 with the margins
that ``7c94381`` then committed. The overflow is the global route's last count of congested gcell
edges.
``signoff.csv`` is generated: ``make signoff`` has the sign-off run write it
(``--record``), and it holds the figures of run J of release 2.3 under
``redbox`` and those of run F of release 1.2 under ``redbox-eco1``, against
which later runs are compared.

.. _first-placement: first-placement.rst
.. _first-full-pass: first-full-pass.rst
.. _second-full-pass: second-full-pass.rst
.. _third-full-pass: third-full-pass.rst
.. _fourth-full-pass: fourth-full-pass.rst
.. _closing-pass: closing-pass.rst
.. _release-1.0: release-1.0.rst
.. _release-1.0.1: release-1.0.1.rst
.. _repair-margins: repair-margins.rst
.. _placement-regions: placement-regions.rst
.. _release-1.1: release-1.1.rst
.. _release-1.2: release-1.2.rst
.. _release-2.0: release-2.0.rst
.. _release-2.1: release-2.1.rst
.. _release-2.2: release-2.2.rst
.. _release-2.3: release-2.3.rst
