..
   ============================================================================
   14_hold_in_hand.rst
   Hold repair without slack kept past the margin (not adopted)
   ============================================================================

==============================================================
Run 14: hold repair that keeps nothing past the margin
==============================================================

1. What changed
===============

On run 13's flow, in a scratch build, the hold repair after the tree and on
global routes was told to keep no slack in hand at ends that already meet
the 10 ps margin; the margin itself stayed at 10 ps. Nothing else changed.

2. Results
==========

==========================================  ================  ================
Figure                                      Run 13            Run 14
==========================================  ================  ================
Hold buffers                                2,621             889
- at macro inputs                           195               45
- at scan inputs                            25                11
- behind input ports                        1,455             703
- between registers                         946               130
Hold buffers inserted after the tree        996               668
Hold buffers inserted on global routes      1,625             221
Setup WNS, func, SS / FF (ps)               52.9 / 304.8      33.6 / 321.9
Hold WNS, func, SS / FF (ps)                34.8 / 9.2        25.8 / 6.6
Cells                                       56,433            54,653
Cell area (um2)                             7,942.0           7,829.9
Utilization (cells, taps, macros)           50.60%            50.23%
SLVT share                                  1.39%             2.01%
Wire length (um)                            503,235           501,744
==========================================  ================  ================

Figures are the flow's own, extracted from the routed layout
(``make report-final``).

3. Why it is not adopted
========================

Run 14 saves 1,732 buffers, 1,656 of them outside the scan inputs that this
job is about, by giving up hold slack at the ends: the worst hold at FF falls
from 9.2 to 6.6 ps, further under the 10 ps margin that covers the measured
difference between the flow's and sign-off's figures. That is a cut of margin
to save buffers, which the job rules out; and the scan target is met without
it. The flow stays as run 13; the padding of data inputs is listed as open in
the README.
