..
   ============================================================================
   01_global_route_supply_walls.rst
   Global route stopped by the M8 strap vias
   ============================================================================

==========================================
Run 01: global route stopped by M8 vias
==========================================

1. Run
======

The first run after placement built the clock tree, repaired timing at both
corners and started global routing on the placement as it stood, with the
power grid of the floorplan. Global routing stopped with overflow.

::

    [INFO GRT-9038] Overflow of the first routes: 117210 tracks on 37576 gcell edges
    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill
    Total          3469653       1262113           36.38%            10 / 20 / 59636
    [ERROR GRT-0116] Global routing finished with congestion.

2. Cause
========

Most of the overflow was on vertical edges whose capacity was zero, in rows
about 2.7 um apart over the whole width of the die. Those rows are the M8
straps. Each strap lay on a rail of its own net and was joined to it by
``add_pdn_connect -layers {M2 M8}``, which put vias along the strap's whole
length, with M3 to M7 bars up to 146 um long. A bar on M3, M5 or M7 cuts
every vertical track that it crosses. Lower placement densities (0.45 and
0.38) did not help: ``check_routability`` still found 25,000 to 30,000 gcell
edges short of tracks.

3. Fix
======

Each M8 strap now lies in the middle of a row, 0.10 um wide, clear of both
rails and of the M2 to M9 stacks that rise from them, and joins the M9 straps
alone. The M2 to M8 connection is gone, and every rail reaches M9 through a
stack at each crossing. Limiting the M2 to M8 vias to four columns was tried
first: it left full-length metal on M6 and M7 in 110 rows.

The following table compares the placement before and after the fix.

=====================================  =====================  =====================
Figure                                 Before                 After
=====================================  =====================  =====================
``check_routability`` verdict          does not route         will route
Tightest area (share of capacity)      126 to 139%            108%
Die above 100%                         2 to 7%                0%
Global route overflow (gcell edges)    59,636, stopped        9
=====================================  =====================  =====================

4. Not checked
==============

The flow's own static analysis then read a worst drop of 3.95% on VDD and
3.66% on VSS with its vectorless power, against 3.34% and 2.14% before, all
of it at the tag and page-version macros, whose Liberty gives 2.2 and 4.3 mW
against the specification's 1 and 1.5 mW. The drop at the sign-off power was
not run here.
