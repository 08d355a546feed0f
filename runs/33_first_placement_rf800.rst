..
   ============================================================================
   33_first_placement_rf800.rst
   First placement of the register-file derivative
   ============================================================================

====================================================
Run 33: the register-file derivative's first placement
====================================================

1. Run
======

``make GRADE=rf800 global-route`` at commit 71aabdf, 8 threads, with the
flow settings of the compact derivative (routability at 85% of the tracks,
the short edges' pins spread) and the floorplan of section 6.7 of the
specification: die 135.756 x 190.080 um, planned widths 5.3, 22, 4.9, 9.9,
38.1 and 2.7 um. Synthesis from the derivative's file list at 1250 ps in
``build/flowrf800/synth`` gave 50,310 cells (8,837 registers), 1,174 more
than the compact derivative's, most of them the 512 AO32 gates of the half
selects and the buffers of the write masks. The placed database has the
scan flops, the clock gates and the 698 spares of the plan. Nothing was
changed after this run was read.

The floorplan placed the sub-columns at x = 31.968, 49.842, 60.480 and
83.106 um, which leaves the channels 5.194 and 9.946 um wide between the
halos, and the grid took its M9 offset at 6.966 um, where all five rail
segments between macros lie under a strap of each net.

2. Utilization and densities
============================

``make GRADE=rf800 utilization`` gives a starting utilization of 53.66%
(13,100.2 um\ :sup:`2` of cells and macros in the core of 24,415.6
um\ :sup:`2`), which ``flow/floorplans.mk`` holds the derivative to
(53.7%). The placed cells (7,930.6 um\ :sup:`2` without taps) fill the room
outside the macro keep-outs as given in the following table.

==================  =========  ============  ============
Region              Width      Free (um2)    Placed
==================  =========  ============  ============
west port band      5.30       984.2         53.2%
fetch control       22.35      2,880.8       57.1%
west channel        5.19       964.8         52.2%
east channel        9.95       1,847.6       54.0%
decode              37.27      6,923.5       58.2%
east port band      2.70       501.4         46.4%
core                131.44     14,123.2      56.2%
==================  =========  ============  ============

The sub-columns hold no cells (15.6 um\ :sup:`2` of rowless strips between
halos is counted as room). Decode is the densest region, as section 6.7
expected, and the channels, which the plan held at 18 to 71%, came out at
52 and 54%.

3. Global-route congestion
==========================

The router's table after the repair on global routes is given below.

=====  =========  =======  =======  ===============================
Layer  Resource   Demand   Usage    Over the derated capacity
=====  =========  =======  =======  ===============================
M2     473,457    84,419   17.8%    0
M3     718,394    211,186  29.4%    0
M4     563,661    160,504  28.5%    0
M5     683,919    147,337  21.5%    0
M6     506,376    173,279  34.2%    6 edges, 23 tracks in all
M7     503,878    115,181  22.9%    0
=====  =========  =======  =======  ===============================

Six horizontal edges stood one track over the derated capacity, with free
tracks under the full capacity, all inside a register file within a gcell
of its pin edge: three in C at x = 67.8 to 68.4 um, by the pins of bank 5's
half 0, two in B at its pin edge and one in A. The tightest area was at the
west side of the east channel, at (70.7, 78.7) um, 110% of what detailed
routing can fill, and 0.6% of the die was above 100%.

``make GRADE=rf800 congestion`` gives the guide length against the tracks
of each region, as in the following table (M2 to M7, in %).

==================  =====  =====  =====  =====  =====  =====
Region              M2     M3     M4     M5     M6     M7
==================  =====  =====  =====  =====  =====  =====
west port band      39.1   84.1   46.2   48.4   22.5   41.1
fetch control       34.1   53.6   41.0   28.7   30.7   26.1
tag column          5.2    8.4    11.0   17.9   29.4   27.1
sub-column A        0.8    0.0    2.5    3.9    32.6   7.8
west channel        27.5   47.6   39.1   33.7   28.5   25.5
sub-column B        1.3    0.1    2.9    4.0    40.4   7.2
sub-column C        1.3    0.2    3.3    4.7    41.3   9.6
east channel        40.1   67.8   50.4   44.9   34.8   35.9
sub-column D        1.1    0.3    1.7    1.8    30.4   2.2
decode              59.1   84.6   63.1   36.1   35.4   23.8
east port band      30.5   64.1   29.8   26.4   9.7    16.8
==================  =====  =====  =====  =====  =====  =====

M4 at the register files' pin edges is read in the two channels, which run
from pin edge to pin edge: 39% in the west and 50% in the east channel. M6
carries 41% over B and C, against the 24% that the plan estimated and 26%
over the compact derivative's west bank column; over the tag column it
carries 29%. A count of the placed nets gives 1,288 that span B and C,
against 660 in the plan: the half selects of banks 4 and 5 and the
write-data registers of all eight banks had placed west (section 5), and
the back end's address pipeline and part of the trace buffer placed in the
south of fetch control, whose room the tag column no longer takes.

4. Placed timing
================

``make GRADE=rf800 timing`` at SS with scan flops, clock gates, 5% OCV and
39 ps of uncertainty, at 1250 ps and with ideal clocks:

.. code-block:: text

   Timing: clk 1250.0 ps, WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   Timing: worst slack 33.3 ps

The worst units are the micro-TLB from the redirect queue (33.3 ps, 41
ends within 100 ps), the write masks of bank 7 (44.4 ps, from the slice's
set register through the write enable to the 64 mask pins), cut control
(58.3 ps) and boundary marking (90.7 ps). The worst slack is within 5% of
the period.

The paths that section 6.7 named are given in the following table, from
``make GRADE=rf800 path-groups PATH_GROUP_REACH=500`` and ``make GRADE=rf800
stitch-loop`` on the placed database, with the compact derivative's placed
database of release 1.5 read in the same way.

=========================================  ===============  ==================
Path at SS, placed, 1250 ps                Register-file    Compact (1.5)
=========================================  ===============  ==================
stage 4, register file to ``s5_bytes``     271.4 ps         385.0 ps (macro)
stage 4, half bit to ``s5_bytes``          239.7 ps         none
stitch loop, version to ``replay_valid``   454.6 ps         404.6 ps
stage 1 to the tag address pins            407.5 ps         417.8 ps
=========================================  ===============  ==================

Stage 4 lost 114 ps against the compact derivative at placement, from the
register files' later read data, the select and the wire over B and C, and
keeps 240 ps. The stitch loop, which kept 204.7 ps at 1250 ps in the routed
800 MHz database of release 1.3 and 316.3 ps in the routed compact
derivative, gained 50 ps at placement: the copy-1 version registers sit in
the west channel beside fetch control, 12 um from the compare. Stage 1 to
the tag address pins kept its slack with the tag column in the middle third.

5. Reading
==========

Timing is met with room except the micro-TLB, as in every database of the
block. The global route is not clean, and every edge over the derated
capacity is on M6 inside a register file next to its pin edge. The count of
spanning nets shows the cause. The placer put each bank's 64 write-data
registers in fetch control, so the write data of A and C, whose pins face
east, crosses the register file itself and drops to its pins in the gcells
just inside the pin edge, on top of the crossings. It put the half-bit flops
of banks 4 and 5 in the west channel, so the AO32 selects of those banks
followed them and both halves' read data crossed B and C westward, 43 nets
at bank 5's height, before the selected data crossed back to the rotator.
Runs 34 to 36 take these in turn. ``make GRADE=rf800 check-place`` and
``check-floorplan`` pass.
