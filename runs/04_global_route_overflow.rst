..
   ============================================================================
   04_global_route_overflow.rst
   Last overflow of global routing in the decode region
   ============================================================================

==============================================
Run 04: global route overflow in decode
==============================================

1. Run
======

With the larger trace buffer of the new netlist (8,726 registers), global
routing ended with 23 gcell edges over the derated capacity, all in the
decode region (x = 104 to 130 um). Every such edge still had free tracks, and
detailed routing closed with no marker, but the route was not free of
overflow.

::

    [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks;
      all have free tracks.
    [INFO GRT-9011] Tightest area (127.7, 99.2) (130.0, 101.5) um: 109% of
      what detailed routing can fill

2. Cause and fix
================

The predecoders are the densest logic, and the platform holds back a quarter
of every layer for detailed routing. Lower placement densities spread the
decode region but cost setup time. Holding back 15% on M3 to M7, and the
quarter on M2 for pin access, left one edge, and the router still closed with
no marker. The hook ``flow/global_route.tcl`` sets these capacities.

The following table gives the figures on global routes.

=======================================  ============  ============  ============  ============
Figure                                   Density 0.62  Density 0.55  Density 0.50  0.62, M3-M7
                                                                                   at 15%
=======================================  ============  ============  ============  ============
Edges over the derated capacity          23            6             1             1
Setup WNS, slow corner (ps)              42.2          23.5          18.3          33.5
Hold WNS, fast corner (ps)               5.5           6.8           7.1           4.7
Router markers                           0             n/a           n/a           0
=======================================  ============  ============  ============  ============

3. Not checked
==============

One edge stays over the derated capacity, with free tracks. The 0.55 and 0.50
placements were not routed in detail.
