..
   -----------------------------------------------------------------------------
   repair-margins.rst  Repair estimates against sign-off, and a trial layout
   -----------------------------------------------------------------------------

===================================================
Repair margins measured on release 1.0.1 and tried
===================================================

The layout's repairs kept a setup margin of 0.5 ns and a capacitance margin of 15%, both chosen
by hand. ``make repair-compare`` now times each repair step's own stage (placement, clock tree,
global routes, routing with the flow's extraction) at sign-off's corners, libraries and port
loads, and compares it with sign-off's timing of the final layout on the same endpoints and
nets. It ran on the build of release 1.0.1 (run D), with its stage DEFs and the SPEF files and
timing of its extraction run. The reference session gave sign-off's slack at every one of the
31,500 endpoints of the functional mode at the slow corner, to the last digit, and its worst
slacks in both modes and at both corners. The full table is generated beside this record
(``repair-margins-1.0.1.txt``).

1 Differences
=============

The lines below are excerpts of that table, for the functional mode at the slow corner, where
setup binds. Differences are estimate minus sign-off, in ns.

::

    step   mode  corner       matched  estimate  sign-off  worst end  100 worst  100 mean
    place  func  slow    18838/18840     +0.404    +0.466     +0.756     +2.315    +0.052
    cts    func  slow    18838/18840     +0.694    +0.466     +0.528     +0.583    +0.087
    grt    func  slow    18839/18840     -0.373    +0.466     +0.519     +0.679    +0.019
    route  func  slow    18840/18840     -0.399    +0.466     +0.342     +0.501    +0.062
    Largest optimism of the repair steps
    setup  +0.697 ns   cts func fast   (steps cts, grt)
    hold   +0.519 ns   grt shift fast   (steps cts, grt)
    load   0.751      grt func slow   (steps grt, nets loaded in the estimate), 24.9% of the limit

The estimates were optimistic by up to 0.70 ns over the 100 endpoints worst at sign-off, more
than the 0.5 ns margin, and they scatter from endpoint to endpoint: the mean over the same
endpoints is +0.02 to +0.09 ns, and many endpoints read pessimistic. The worst estimated slack
on global routes (-0.373 ns) is at port C's request keys, which sign-off times at +1.16 ns, and
after routing at the RMII outputs, whose port nets the flow's extraction overstates. The
clock tree stage's worst estimate, +0.694 ns, is close to the router's own figure after its
repair (+0.725 ns). Loads on global routes read as low as 0.35 of sign-off's on nets that
sign-off loads to half their limit.

The margins were set from these figures (RedBox Specification, section 11.6): 0.75 ns of setup
slack and 30% of each capacitance limit. The hold margin stays at 0.1 ns.

2 Trial layout
==============

``make synth place finish`` laid the chip out with the new margins at four threads in 7.6
minutes, followed by ``make parasitics`` and ``signoff run signoff/redbox.toml --only
slack,electrical --out build/signoff/timing-m -j 4``, which passed both groups (39 of 39 and 19
of 19 items). The results are given in the following table, with the repair cells counted by
``make repair-cells``.

=============================================  ==================  ==================
Figure                                         Run D (1.0.1)       Trial
=============================================  ==================  ==================
Setup and capacitance margins                  0.5 ns, 15%         0.75 ns, 30%
Worst setup slack, func, slow                  +0.466 ns           +0.812 ns
Worst setup slack, shift, slow                 +1.343 ns           +1.920 ns
Worst hold slack, fast                         +0.044 ns           +0.049 ns
Highest load against its limit, slow           92.3% (276.9 fF)    93.9% (281.6 fF)
Repair buffers                                 5,750               6,418
Repair buffer area                             41,722 um2 (6.06%)  48,189 um2 (6.92%)
Rebuffer cells                                 4,988               5,258
Fanout, slew and capacitance buffers           762                 1,160
Hold cells                                     577 (0.97%)         568 (1.04%)
Standard cell area                             688,148 um2         696,570 um2
slack and electrical                           PASS, PASS          PASS, PASS
=============================================  ==================  ==================

The larger setup margin bought 0.35 ns of slack for 1.2% more cell area. The larger
capacitance margin did not lower the highest load: net ``net9897``, behind a capacitance buffer,
was estimated at 105 to 124 fF before routing and came out at 282 fF, as release 1.0.1's
``net9730`` was estimated at 161 to 168 fF at placement and after the clock tree and came out at
277 fF. The comparison on the trial
build (``make repair-compare``) gave a largest setup optimism of +0.652 ns and a load ratio of
0.773, inside the margins chosen.

Most rebuffer cells are older than the repairs that take the setup margin. In both runs about
1,100 stand after the floorplan's repair, which takes the setup margin too, and some 4,700
more after timing-driven global placement, which does not. The clock tree repair then removed more
buffers than it added (983 and 638 in run D, 665 and 420 in the trial).

3 Failing cases
===============

``make repair-compare`` on a copy of run D's result folder without ``4_1_cts.def`` stopped
before any session with ``repair-compare: missing .../4_1_cts.def`` and exit 2. The comparison
script on run D's tables with one session table cut short failed with ``FAIL repair_compare:
... grt_shift_fast.tsv has no closing line``, and ``scripts/repair_cells.tcl`` on a DEF that does
not exist failed with ``FAIL repair_cells: DEF ... cannot be read``.

4 Not checked
=============

- The estimates were made with OpenROAD, not with the router that the flow runs, so they are
  not exactly what the repairs saw; only the clock tree stage's worst slack was compared with
  the router's own report. On global routes the stage was routed again with the open router,
  because its guides give no parasitics there.
- The trial was checked for slack and electrical only. No whole sign-off run, DRC, LVS,
  equivalence proof or project check was made on it, and its views were not built.
- The per-net load scatter and the hold optimism of up to +0.52 ns were not traced to a cause.
- Power was not priced from the workload in any repair, and the trial's power was not measured.
