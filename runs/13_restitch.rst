..
   ============================================================================
   13_restitch.rst
   Scan chains restitched in clock tree order
   ============================================================================

====================================================
Run 13: scan chains restitched after the clock tree
====================================================

1. What changed
===============

Run 12 found that no scan input needs a delay at zero skew, and that 796 of
the 808 scan links that miss hold at FF join flops of different clock gates.
The stage after the clock tree now restitches the chains before timing
repair (``flow/restitch.tcl``):

- each clock tree is walked depth first from its port, through buffers,
  inverters and clock gates: a net's own flops first, nearest first from the
  last one taken, then its subtrees, nearest centroid first; the flops of one
  leaf thus follow each other, and the leaves under one gate;
- the clk order is cut into 7 equal pieces, given to scan ports 0 to 6 from
  west to east by centroid, and each piece is turned so that its ends lie
  nearer its ports; chain 7 takes the reg_clk order;
- a chain whose last flop would be a synchronizer's first stage swaps its last
  two flops;
- the buffers behind the scan ports stay: a chain starts on the net behind
  the input buffers and its last flop drives the first output buffer.

Placement, the tree and everything before them are those of run 12. The
stitch check of ``make scan-shift`` (new in this run, section 3) holds the
chain lengths, chain 7's clock and the chain ends.

2. Results
==========

Scan links, from ``make scan-hold``:

::

    Scan hold at FF, shift mode, tree (placement):
    Class                                 Links   Miss  <10 ps    Skew     max Padded  Cells
    Both flops on one clock leaf           8243      0       1     0.2     5.8      0      0
    One clock gate, different leaves        519      0       0     4.7    15.9      0      0
    Different clock gates                    50      0       4    13.2    30.0      0      0
    Scan input port to first flop             8      2       3       -       -      0      0
    Joint of a chain's halves                 8      0       0     1.3     9.8      0      0
    Link over 20 um                         162      0       0     4.5    30.0      0      0
    All links                              8820      2       8     0.6    30.0      0      0

    Scan hold at FF, shift mode, final (extraction):
    Class                                 Links   Miss  <10 ps    Skew     max Padded  Cells
    Both flops on one clock leaf           8243      0       0     0.3     3.0     17     17
    One clock gate, different leaves        519      0       0     4.7    15.7     26     31
    Different clock gates                    50      0       6    12.9    27.7     11     12
    Scan input port to first flop             8      4       5       -       -      8     18
    Joint of a chain's halves                 8      0       0     1.6    11.1      1      1
    Link over 20 um                         162      0       0     4.4    27.7     24     29
    All links                              8820      4      11     0.6    27.7     62     78

The routed layout against run 12's (release 1.0), from ``make report-final``
(extracted, flow's own timing):

==========================================  ================  ================
Figure                                      Run 12 (1.0)      Run 13
==========================================  ================  ================
Hold buffers                                5,937             2,621
- at macro inputs                           142               195
- at scan inputs                            4,366             25
- behind input ports                        1,043             1,455
- between registers                         386               946
Hold buffers inserted after the tree        4,019             996
Hold buffers inserted on global routes      1,918             1,625
Setup WNS, func, SS / FF (ps)               22.6 / 294.2      52.9 / 304.8
Hold WNS, func, SS / FF (ps)                21.4 / 8.8        34.8 / 9.2
Setup WNS, shift, SS (ps)                   151.0             156.1
Cells                                       59,743            56,433
Cell area (um2)                             8,155.4           7,942.0
Utilization (cells, taps, macros)           51.29%            50.60%
SLVT share                                  1.44%             1.39%
Wire length (um)                            489,944           503,235
==========================================  ================  ================

The detailed route ended with no violation. The scan-input buffers fell
from 4,366 to 25, under the job's target of 2,183.

Two classes rose: buffers behind input ports by 412 and between registers by
560. The repair on global routes inserted 1,625 buffers, though only 45
endpoints missed hold there: its worst endpoint stayed at 6.3 ps from the
third pass on while the repair padded endpoints under the 10 ps margin and
kept slack in hand past it. In run 12 the same stage inserted 1,918, most of
them on scan links; with those gone, the padding went to the data inputs.
Only 225 data inputs lay behind buffers that run 12 counted as scan buffers,
so the shift is not a change of counting. Why the padding of data inputs grew
was not traced further in this job; it is listed as open in the README.

The wire grew by 13,291 um (2.7%): the tree order joins the last flop of one
leaf to the first of the next, and 162 links are over 20 um (73 in run 12).

3. Stitch check
===============

``make scan-shift`` on the routed netlist:

::

    Stitch: chains 0 to 6 hold 1247 to 1247 flops, longest 0.0 % over their mean; chain 7 holds 91 flops, 91 on reg_clk
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8820 flops, longest 1247, 1375 cycles)

The same check on run 12's netlist also passed the stitch rules, and failed
on a netlist with 100 flops moved from chain 6 to chain 5 (the checks'
README, section on failing inputs).

4. Why the next run
===================

The hold slack that the repair keeps in hand past the margin costs most of
the remaining hold buffers. Run 14 tries the repair without it, to see what
it buys.
