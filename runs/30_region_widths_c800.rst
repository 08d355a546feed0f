..
   ============================================================================
   30_region_widths_c800.rst
   Derivative with corrected region widths and routability at 85%
   ============================================================================

=========================================================
Run 30: region widths from the placed cells, routed
=========================================================

1. Cause and fix
================

Run 29 left two global-route edges over the derated capacity, horizontal,
in the predecode at (116, 101) um, after three on the first route (one on
M6 over bank 2, two vertical in the predecode). Decode held its cells at
52.1% of its room, fetch control at 53.0%, while the two port bands were at
45.7%: the planned widths gave the bands more room than their cells took.
The tightest area, in the channel at (62.7, 68.4) um, stood at 112% of what
detailed routing can fill.

Two fixes went in together (commit 64aeb64), both settings of the
derivative's floorplan alone.

* The region widths are corrected from the cells that each region placed,
  so that the four logic regions start at one density (51.4%): west port
  band 5.3 um, fetch control 33.3, decode 40.3 and east port band 2.7, in
  place of 6, 33, 40 and 3. The banks move 0.21 um west.
* The placer's routability target is 85% of the tracks instead of 90%, the
  share of M3 to M7 that the global router leaves to signals (it holds back
  15%).

Each was first tried alone at global route on a copy of run 29's
synthesis. The widths alone left no edge over the derated capacity but kept
the channel at 112%. The target alone left two edges, and brought the
channel to 101%. Together they left no edge and the channel at 102%, with no
part of the die over 100%, and the flow then went on to detailed routing
and the finish in ``build/flowc800`` at 8 threads.

2. Before and after
===================

The flow's figures, from ``make GRADE=c800 timing``, ``congestion``,
``report-grt``, ``report-final`` and ``utilization``, are given in the
following table.

==================================  =======================  =======================
Figure                              Run 29                   Run 30
==================================  =======================  =======================
Placed slack at SS, 1250 ps         70.7 ps                  109.4 ps
Edges over the derated capacity     2 (predecode)            0
Tightest area (share that           112% (channel)           102% (channel)
detailed routing can fill)
Setup WNS func SS, global routes    35.5 ps                  36.1 ps
Hold WNS SS / FF, global routes     41.1 / 14.9 ps           29.1 / 15.2 ps
Detailed-route violations           not routed               0
Setup WNS func / shift SS, final    not routed               54.2 / 143.7 ps
Hold WNS SS / FF, final             not routed               22.2 / 8.5 ps
Placed density, west band / fetch   45.7 / 53.0 / 48.0 /     48.0 / 51.8 / 48.2 /
/ channel / decode / east band      52.1 / 45.7%             52.2 / 44.9%
Hold buffers, final                 2,725 (global routes)    2,967
SLVT share, final                   1.70% (global routes)    2.93%
==================================  =======================  =======================

3. Sign-off of the database
===========================

``signoff run signoff/restharrow_ifu-c800.toml -j 8`` on this database
(commit 9774818) passed 30 checks in 1,228 s and failed only ``record``,
since ``runs/signoff.csv`` had no row for the configuration yet:

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL restharrow_ifu-c800 (not signed off): 30 passed; failed: record

Its figures were setup slack 71.5 / 216.7 / 290.7 ps at SS / TT / FF in
func, hold 23.0 / 15.3 / 9.9 ps, register skew 21.2 ps, port registers
11.6 ps from the mean, IR drop 1.21% on VDD and 1.39% on VSS, and 101.6 mW
on the workload with ``clk`` at 1.25 ns. The database was not delivered:
run 31 spreads the pins of the short edges first.
