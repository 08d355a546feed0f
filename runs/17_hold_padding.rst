..
   ============================================================================
   17_hold_padding.rst
   Why the hold padding of data inputs grew from release 1.0 to 1.1
   ============================================================================

==========================================================
Run 17: where the data-input hold buffers of 1.1 come from
==========================================================

1. Run
======

Run 13 found that the restitched chains took the scan-input hold buffers
from 4,366 to 25, while the buffers behind input ports rose from 1,043 to
1,455 and those between registers from 386 to 946. This run traces that rise.
It measures; it changes neither the design nor the flow, and signs nothing
off.

Two layouts were read:

- *1.0*: release 1.0's layout, rebuilt by ``make gds`` at commit 31e91da
  (run 12's flow, which is release 1.0's with the tree stage's database kept).
  It came out as release 1.0's: 59,743 cells, hold buffers 5,937 (macro
  inputs 142, scan inputs 4,366, input ports 1,043, registers 386).
- *1.1*: the layout of the flow at this commit, whose flow files are those of
  release 1.1 (30f504b): 56,433 cells, hold buffers 2,621 (195, 25, 1,455,
  946).

Two new targets, run on each layout, read them:

- ``make hold-padding`` (``flow/hold_padding.tcl``): the hold ends within
  60 ps of zero slack on the tree before any hold repair (placement
  estimates, the flow SDC with the scan controls free, both corners, the
  worst of the two), and each hold buffer of the tree stage's and the routed
  database with the ends that it serves. Buffers are classed as the layout
  report classes them (macro input, scan input, behind an input port,
  between registers). An end is a data end behind an input port when its
  worst hold path starts at a port.
- ``make hold-probe`` (``flow/hold_probe.tcl``): the global-route stage
  replayed from a scratch copy of the tree stage's database, with the stage's
  own steps, up to its timing repair; then setup repair alone, a table of the
  ends, and the hold repair, once with all its passes, once each with at most
  4, 8 and 12 passes, and once with all passes after a delay cell
  (HB1xp67) on each end that 4 passes leave under the margin. The flow makes
  one repair call for setup and hold; the replay splits it. Its hold repair
  adds 1,611 buffers to 1.1 and 1,879 to 1.0, after 15 and 55 that its setup
  repair adds ahead of it (the flow's one call: 1,625 and 1,918).

Both targets come from commit 9b8b371 and ran on both layouts, on 1.0's by
giving make the build folder of the 31e91da checkout (``BUILD=...``); the
two targets read the databases as they stand and build nothing. Every run
was made at 4 threads (THREADS=4) and gave the same figures again.

The flow's hold margin is 10 ps (``HOLD_SLACK_MARGIN``). All figures are the
flow's own timing; none is the sign-off command's.

2. The hold that the design asks did not grow
=============================================

Ends on the tree before any hold repair, by their worst hold slack in ps
(``make hold-padding``, first table):

=================================  ====  ====  =====  =====  =====  =====
Ends, 1.0 / 1.1                    < 0   < 10  < 15   < 20   < 30   < 60
=================================  ====  ====  =====  =====  =====  =====
Data ends behind input ports, 1.0  865   156   53     10     32     16
Data ends behind input ports, 1.1  865   156   53     10     32     16
Data ends between registers, 1.0   0     135   330    498    1,736  2,644
Data ends between registers, 1.1   0     84    257    453    1,554  2,839
Macro inputs, 1.0                  13    7     22     15     133    431
Macro inputs, 1.1                  10    7     22     17     128    425
=================================  ====  ====  =====  =====  =====  =====

The placement and the tree are the same in both; the input ends are equal,
and 1.1 has fewer register ends under the margin (84 against 135) and within
10 ps of it. Before the hold repair on global routes (after the setup repair
of that stage, ``make hold-probe``, last table) the same holds: 1.1 has 325
input ends and 557 register ends under 20 ps, 1.0 has 522 and 880.

3. Where the buffers grew
=========================

Hold buffers of the routed databases by the stage that put them in
(``make hold-padding``, second table; slack: the median over the buffers of
the worst hold slack through each, routed and extracted):

============================  ======  ======  ======  ======
Class, 1.0 / 1.1              Tree    Global  All     Slack
============================  ======  ======  ======  ======
Behind input ports, 1.0       651     392     1,043   36.9
Behind input ports, 1.1       652     803     1,455   46.0
Between registers, 1.0        155     231     386     27.0
Between registers, 1.1        259     687     946     31.0
Macro inputs, 1.0             58      84      142     42.6
Macro inputs, 1.1             77      118     195     45.7
Scan inputs, 1.0              3,155   1,211   4,366   24.0
Scan inputs, 1.1              8       17      25      26.9
============================  ======  ======  ======  ======

Of the 972 more buffers behind input ports and between registers, 867 come
from the repair on global routes (input ports +411, registers +456) and 105
from the repair after the tree (registers +104, input ports +1). The repair
on global routes pads further above the margin in 1.1. Ends before that
repair, and how many of them its buffers serve in the routed database
(``make hold-probe``, last table):

===================  ======  ========  ========  ==========  =========
Served / ends        < 10    < 15      < 20      < 30        < 60
===================  ======  ========  ========  ==========  =========
Input ends, 1.0      49/59   121/165   161/297   178/446     17/161
Input ends, 1.1      22/22   55/71     207/232   426/532     31/275
Register ends, 1.0   14/14   235/265   64/601    10/1,893    17/2,508
Register ends, 1.1   6/6     97/97     435/454   160/1,930   68/2,716
===================  ======  ========  ========  ==========  =========

In 1.0 the repair padded 11% of the register ends between 15 and 20 ps and
40% of the input ends between 20 and 30 ps; in 1.1 96% and 80%. The ends that
miss the margin are fewer in 1.1; the ends that meet it get more padding.

4. The passes of the repair on global routes
============================================

``make hold-probe``, first table:

===========================  =======  =======  ========  ============  ===========
Variant                      Padded   Passes   Buffers   Under 10 ps   Worst (ps)
===========================  =======  =======  ========  ============  ===========
1.1, all passes              0        14       1,611     0             11.22
1.1, at most 4 passes        0        4        337       26            6.27
1.1, at most 8 passes        0        8        851       19            6.27
1.1, at most 12 passes       0        12       1,381     19            6.27
1.1, 26 ends padded first    26       13       1,584     0             11.22
1.0, all passes              0        9        1,879     0             10.04
1.0, at most 4 passes        0        4        795       184           3.09
1.0, at most 8 passes        0        7        1,849     30            3.36
1.0, at most 12 passes       0        9        1,860     19            5.66
1.0, 184 ends padded first   184      5        1,698     0             10.02
===========================  =======  =======  ========  ============  ===========

(*Padded*: ends given a delay cell before the repair, not counted among its
buffers. Every capped run ends with RSZ-0064, some ends not within the
margin; with a cap given, the repair also leaves out the last step that
brings the last ends over the margin, as 1.0's run at 12 passes, which
stopped after 9, shows.)

- In 1.1 the repair brings all but 26 ends over the margin in 4 passes and
  337 buffers; the other 1,274 buffers of its 14 passes go in while 19 to 26
  ends stay under the margin, at 6.27 ps at worst. After 4 passes these are
  19 inputs of the register port's holding registers in ``u_csr_bridge``
  (``held_write_data``, ``held_address``; reg_clk, input delay 0), 6 data
  ends of ``u_back.s7_data`` and 1 scan input; after 8 passes, the 19 of
  ``u_csr_bridge``.
- The passes are not held by those ends: with a delay cell on each of the 26
  ahead of the repair, the worst end is over the margin from the first pass
  (10.15 ps), and the repair still runs 13 passes and adds 1,584 buffers.
- In 1.0 the passes serve misses: 184 ends are under the margin after 4 passes
  (156 of them scan inputs) and 30 after 7 (12 scan inputs, 18 port inputs
  of ``u_csr_bridge``), and the repair ends after 9. With the 184 padded
  first it ends after 5 and adds 1,698.

5. Reading
==========

- The rise does not come from the design's hold: the restitch left the data
  ends' hold as it was, or better (section 2), and the repair after the tree
  padded the input ends with the same 651 and 652 buffers.
- It comes from the hold repair on global routes, which keeps slack in hand
  at ends that already meet the margin, pass after pass (section 4). In 1.1
  it runs 14 passes, 5 more than in 1.0, though from the fifth on only 19 to
  26 ends miss the margin and those do not hold the passes; it pads register
  ends up to about 20 ps and input ends up to about 30 ps of slack before the
  repair (section 3). The buffers end with
  more slack through them (input ports 46.0 ps median, against 36.9).
- What sets the number of passes and how far past the margin the repair pads
  is the layout tool's own; its help says only that the repair keeps slack
  in hand at ends that meet the margin, and that an option keeps none (run
  14). Why it ends after 9 passes on 1.0 and after 14 on 1.1 was not found.

Nothing in the flow changes with this run. Run 14 showed that keeping no
slack in hand at either repair saves 1,732 buffers but leaves 6.6 ps of hold
at FF, under the 10 ps margin; the slack in hand is what carries the margin
from global routes to extraction. Not tried: keeping slack in hand after the
tree and none on global routes, or a cap on the passes of the repair on
global routes with the last ends mended by a delay cell; either changes the
routed layout and needs a new layout run and sign-off, which this run does
not make. The README lists the padding as open with this reading.

6. Not measured
===============

The figures are the flow's timing. The sign-off command's hold was not read
on any variant of the probe, and no variant was routed. The probe replays the
global-route stage from the tree stage's database; its setup repair and hold
repair are two calls where the flow makes one, and its hold buffers differ
from the flow's by 1 (1.1) and 16 (1.0).
