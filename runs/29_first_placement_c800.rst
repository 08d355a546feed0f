..
   ============================================================================
   29_first_placement_c800.rst
   First placement of the compact 800 MHz derivative
   ============================================================================

===================================================
Run 29: the derivative's first placement, as read
===================================================

1. Run
======

``make GRADE=c800 global-route`` at commit a94b6da, 8 threads, with the
flow settings of release 1.4 and the derivative's floorplan
(specification, section 6.6): die 139.914 x 195.750 um, planned widths 6,
33, 17, 20, 17, 40 and 3 um. Synthesis targeted 1250 ps into
``build/flowc800/synth`` (49,136 cells, 8,829 registers). The placed
database has the scan flops, the clock gates and the 698 spares of the
plan. Nothing was changed after this run was read; the figures below are
the starting point of the derivative.

2. Utilization and region densities
===================================

``make GRADE=c800 utilization`` reports a starting utilization of 54.36%
(14,110.8 um\ :sup:`2` of cells and macros in a core of 25,956.8
um\ :sup:`2`), which is the figure that ``flow/floorplans.mk`` now holds
the derivative to. The placed cells (7,767.4 um\ :sup:`2` without taps)
fill each region's room outside the macro keep-outs as given in the
following table, with the 900 MHz database of release 1.4 (placed) beside.

==================  =============  ============  ===========  ==============
Region              Width (um)     Free (um2)    Derivative   900 MHz (1.4)
==================  =============  ============  ===========  ==============
west port band      5.97           1,142.8       45.7%        37.2%
fetch control       30.64          2,839.6       53.0%        40.6%
west bank column    21.04          219.4         45.3%        30.8%
bank channel        15.95          3,053.3       48.0%        33.5%
east bank column    21.04          220.2         55.9%        42.5%
decode              37.97          7,268.0       52.1%        42.1%
east port band      2.99           571.4         45.7%        30.8%
core                135.59         15,314.8      50.7%        38.7%
==================  =============  ============  ===========  ==============

The placer is not fenced, so the regions even out. The estimates of the
specification held for fetch control (53%) and decode (47 to 62%). By unit,
the micro-TLB takes 279 um\ :sup:`2` of the west port band beside the input
registers, the register block and bridge (211 um\ :sup:`2`) sit in the
channel under the register port, and the trace buffer spills 202
um\ :sup:`2` into the east port band. Decode holds the predecode (1,425),
the back end's own pipeline (671), the trace buffer (770), cut control
(423) and boundary marking (339).

3. Global-route congestion
==========================

``make GRADE=c800 congestion`` gives the router's own figures by layer and
the guide length against the track length in each region. The router's
table after the repair on global routes is given below.

=====  =========  =======  =========  ==========================
Layer  Resource   Demand   Usage      Over derated capacity
=====  =========  =======  =========  ==========================
M2     489,691    82,359   16.8%      0
M3     736,980    210,163  28.5%      1 edge
M4     581,306    153,169  26.4%      0
M5     720,826    144,949  20.1%      1 edge
M6     534,251    149,472  28.0%      1 edge
M7     536,804    109,175  20.3%      0
=====  =========  =======  =========  ==========================

The first global route left 3 edges over the derated capacity by one track
each: one horizontal over bank 2 at (51.9, 131.7) um, on M6 where the bank
wrapper's nets cross the macro, and two vertical in the predecode at
(105.5, 83.8) and (116.3, 98.6) um. After the repair on global routes, 2
horizontal edges in the predecode at (115.7 to 116.9, 100.9) um were over
by one track, with free tracks under the full capacity. The tightest area
is in the channel at (62.7, 68.4) um, at 112% of what detailed routing can
fill, and 0.4% of the die is above 100%.

The guide length by region (share of the tracks, M2 to M7) is given in the
following table.

==================  =====  =====  =====  =====  =====  =====
Region              M2     M3     M4     M5     M6     M7
==================  =====  =====  =====  =====  =====  =====
west port band      32.3   69.0   40.9   39.3   19.9   34.0
fetch control       22.6   36.7   29.1   19.7   29.6   17.3
west bank column    3.6    5.4    6.2    4.7    26.3   6.1
bank channel        44.5   77.0   49.1   43.7   26.5   35.8
east bank column    5.2    7.0    7.9    5.0    18.8   5.0
decode              55.0   79.8   55.6   35.1   31.6   25.3
east port band      27.8   54.1   28.9   15.7   8.3    9.6
==================  =====  =====  =====  =====  =====  =====

The guides are a gcell wide, so the shares overstate the wires, but they
compare the regions. M6 over the bank columns carries 26.3% (west, the
fill) and 18.8% (east, the window) of its tracks, so the crossings fit on
M6 alone, as section 6.6 of the specification planned. The load is in the
channel and in decode on M2 to M4, where the predecode's AO and OA cells
with seven and eight inputs sit at 55 to 67% in 5.4 um bins.

4. Placed timing
================

``make GRADE=c800 timing`` at SS with scan flops, clock gates, 5% OCV and
39 ps of uncertainty, at 1250 ps and with ideal clocks:

.. code-block:: text

   Timing: clk 1250.0 ps, WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   Timing: worst slack 70.7 ps

The worst units are the page-version bump (70.7 ps), the micro-TLB from
the redirect queue (75.0 ps, 15 ends within 100 ps), the predecode (94.3
ps) and cut control (96.4 ps). ``make GRADE=c800 report-grt`` on the flow's
global routes, after the tree and its repair, gives setup 35.5 ps at SS in
func and 57.1 ps in shift, hold 41.1 ps at SS and 14.9 ps at FF, register
skew of ``clk`` 22.1 ps with the port registers within 11.3 ps of the mean,
2,725 hold buffers (334 at macro inputs, 58 at scan inputs, 1,059 from input
ports, 1,274 between registers), 1.70% SLVT and a cell area of 8,125.9
um\ :sup:`2`.

5. Reading
==========

Timing is within 5% of the period with room to spare. Routing is not yet
clean: edges over the derated capacity stand in decode, where the densest
multiplexer logic of the block sits, and the detailed route waits for them.
``make GRADE=c800 early`` passed (lock, placement, constrained, exceptions,
sdc), and ``make GRADE=c800 check-place`` and ``check-floorplan`` pass.
