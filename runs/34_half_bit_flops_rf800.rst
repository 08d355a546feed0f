..
   ============================================================================
   34_half_bit_flops_rf800.rst
   Half-bit flops fixed in their channels, and three grid readings
   ============================================================================

=====================================================
Run 34: half-bit flops in their channels, first try
=====================================================

1. Cause and fix
================

Run 33 placed the half-bit flops of banks 4 and 5 in the west channel, at
x = 44.6 and 44.8 um, 30 um from their register files in C and D. Each
flop drives the select of its bank's 64 AO32 gates, and the placer drew
the gates after it, so both halves' read data of bank 5 crossed B and C
westward (43 nets at its height) before the selected data crossed back to
the rotator in the east channel.

The fix fixes each bank's half-bit flop in its own channel, on the row at
the mid-height of its two halves, between them. It first went into the
floorplan script, where the scan step then lost the place: the step
replaces every flop by its scan twin through a new instance. The place was
kept through the replacement for this run, and the final form (run 36)
places the flops after the taps instead (``flow/anchors.tcl``), which
leaves the scan step as it was. Global route from the floorplan, 8 threads,
on the working tree at commit 71aabdf with this change.

2. Result
=========

=================================  ==================  ==================
Figure                             Run 33              Run 34
=================================  ==================  ==================
Half-bit flops of banks 4 and 5    x = 44.6, 44.8 um   x = 75.9 um
Selects of bank 4, mean x          west channel        73.2 um
Selects of bank 5, mean x          west channel        54.9 um
Edges over the derated capacity    6                   10
=================================  ==================  ==================

The selects of bank 4 moved east with their flop. Those of bank 5 split,
since the rotator's first stage for its bytes stayed partly in the west
channel, and the edges over the derated capacity stayed where they were,
inside C and A within a gcell of their pin edges. The fix was kept, since
it puts the selects where section 6.7 of the specification plans them, but
it was not enough alone.

3. Readings of the grid
=======================

The edges lie in gcells whose M6 capacity the router gives as 4 or 5
tracks of about 9. Three readings of that capacity were tried at global
route on this placement and taken back, each for the reason given.

===========================================  =======  ===============================================
Change                                       Edges    Reading
===========================================  =======  ===============================================
One M5 strap pair in the middle of each      24       The pair's columns became the place where every
register file, not four                               crossing met a stack, over the whole height
M6 reserve of 5% over each register file     540      The region setting cut M6 further where it was
(region adjustment)                                   meant to add to it (resource 506,376 to
                                                      484,256); the reserve of 15% stood beside it
M6 reserve of 10% for the whole layer        10       M6 rose by 13%, the router moved wires onto it,
                                                      and the pin-edge gcells kept 4 or 5 tracks
===========================================  =======  ===============================================

None changed the cause, and none stayed. The next run reads the stacks
that take the M6 tracks over the register files.
