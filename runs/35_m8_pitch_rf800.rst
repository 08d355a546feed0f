..
   ============================================================================
   35_m8_pitch_rf800.rst
   M8 straps six rows apart over the register-file bank block
   ============================================================================

=================================================
Run 35: M8 straps six rows apart, second try
=================================================

1. Cause and fix
================

Each M5 strap of the macro grid climbs to every M8 strap of its net through
a stack whose landing takes two or three M6 tracks. The M8 straps run
across the whole block, so the M6 tracks under them are lost over every
register file, and with straps of each net 4 rows (1.08 um) apart, the
lost tracks come to about a third of M6 there. The register files are
crossed on M6 alone, and their count of crossings (1,288 nets spanning B
and C in run 33) was twice the plan's.

``flow/pdn.tcl`` now sets the M8 pitch to 6 rows, with VSS three rows above
VDD, when the database has register-file banks, and keeps 4 rows for the
other grades. A tag macro (6 um tall) still meets three or four straps of
each net. Global route from the floorplan on the working tree at commit
71aabdf with run 34's change and this one.

2. Result
=========

=================================  ==================  ==================
Figure                             Run 34              Run 35
=================================  ==================  ==================
Stacks on each M5 strap over a     31                  21
register file
M6 resource (tracks x gcells)      506,376             512,330
Edges over the derated capacity    10                  5
Tightest area                      110%                110%
=================================  ==================  ==================

All five remaining edges are horizontal, inside C at x = 67.8 to 68.4 um,
between y = 17 and 59 um, at the pin edge of banks 4 and 5. A count of the
global routes over that column shows 59 nets of bank 5's write data and 58
of its read data among the 213 nets there: the write data still came from
registers in fetch control and dropped to the pins of C, whose pins face
east, inside the register file's own edge. The static IR drop of the
derivative, with fewer stacks to each macro, is read at sign-off (run 36).
