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

==========================  =========  ===================  =======  =======  ========  ========  =====  ==============
Run                         Commit     Stage reached        WNS ns   TNS ns   Hold ns   Overflow  DRC    Cell area um2
==========================  =========  ===================  =======  =======  ========  ========  =====  ==============
first-placement_            ec663ba    global placement     +0.30    0.00     n/a       n/a       n/a    649,588
==========================  =========  ===================  =======  =======  ========  ========  =====  ==============

.. _first-placement: first-placement.rst
