..
   ============================================================================
   25_routability_900.rst
   900 MHz run with the placer's routability target at 90% of the tracks
   ============================================================================

=====================================================
Run 25: the 900 MHz database, routability at 90%
=====================================================

1. Cause and fix
================

Run 24 met 1.1111 ns in every group but routed from global routes with 32
edges over the derated capacity, in one column of the micro-TLB's read
multiplexers at x = 15 um. The placer swells cells in congested areas until
the routes it estimates need 100% of the tracks. The repair after placement
then widened the micro-TLB's AO32 trees in place, which took that column
over. The fix aims the swelling at 90% of the tracks
(``GLOBAL_PLACEMENT_ARGS`` in the placement settings, commit 13beb85), so
that the repair finds room. It is the only change. The run is ``make
GRADE=900 final`` at commit 13beb85 and 8 threads. A clean clone at commit
532a8e6 rebuilt it at 4 threads (``make grade-900``) to the same digest, and
the digest in ``base/`` is that of this database.

2. Before and after
===================

The flow's own figures, from ``make GRADE=900 report-final`` (extracted) and
the global route log, are given in the following table.

==================================  =======================  =======================
Figure                              Run 24                   Run 25
==================================  =======================  =======================
Placed timing, worst at 1111.1 ps   35.0 ps                  26.4 ps
Global-route edges over the         32 (on M6 at x = 15 um)  2 (on M6 at x = 101 to
derated capacity                                             104 um, y = 121 um)
Detailed-route violations           0                        0
Setup WNS func SS (ps)              28.8                     35.5
Setup WNS shift SS (ps)             194.2                    203.9
Hold WNS SS / FF (ps)               32.9 / 10.5              30.5 / 9.3
Register skew, ``clk`` at SS (ps)   30.1                     22.4
Port registers from the mean (ps)   15.4                     9.4
Cells (logic, hold buffers,         56,883 (53,366, 2,819,   56,996 (53,656, 2,642,
spares)                             698)                     698)
SLVT share                          3.94% (2,241 cells)      3.65% (2,082 cells)
Cell area (um2)                     8,022.8                  8,045.5
Utilization, final                  50.86%                   50.94%
Wire length (um)                    511,544                  504,107
==================================  =======================  =======================

The two edges left are over the derated capacity by one track each, with
free tracks under the full capacity, at the east edge of a bank column where
six predecode and window nets cross. They were left as they are: the
detailed router closed them with no violation, and a further cut of the
target would have spread the predecode, the group with the least slack.

The sign-off command's timing checks (``--only timing``) passed on both
databases. Their figures are given in the following table.

==================================  ====================  ====================  ====================
Figure                              Run 24                Run 25                1.3, 770 MHz
==================================  ====================  ====================  ====================
Setup WNS func SS / TT / FF (ps)    37.9 / 188.6 / 253.9  41.1 / 183.7 / 249.7  105.6 / 257.6 / 324.2
Setup WNS shift SS (ps)             209.6                 207.5                 167.2
Hold WNS SS / TT / FF (ps)          32.4 / 17.3 / 7.1     30.3 / 15.9 / 9.0     15.4 / 10.8 / 4.9
Register skew, ``clk`` at SS (ps)   31.4                  21.3                  20.6
Port registers from the mean (ps)   15.0                  9.6                   9.1
==================================  ====================  ====================  ====================

3. Path groups
==============

``make GRADE=900 path-groups`` on the routed database gives the following
groups in func (ends within 150 ps of failing, worst slack in ps, the flow's
extraction).

============================  ==========  ==========
Group                         Run 24      Run 25
============================  ==========  ==========
stitch loop                   1, 146.9    0
bank read through rotator     10, 120.0   0
predecode from ``s5_bytes``   323, 47.7   367, 51.9
predecode into marking        109, 28.8   79, 45.3
redirect queue to micro-TLB   69, 30.5    69, 50.2
cut control                   97, 43.1    32, 57.9
input ports                   180, 41.1   332, 35.3
output ports                  3, 60.7     3, 104.8
tag read                      93, 88.4    102, 114.8
other                         208, 43.5   213, 35.5
============================  ==========  ==========

The micro-TLB's read multiplexers now spread over more rows, and the
redirect queue's paths into it gained 19.7 ps. The worst ends are now the
input ports (``redirect_valid`` into the queue's ``issue_address``, after its
45% budget) and the register block's counter increment (``other``). The
sign-off command's worst func path at SS is the same input path, at 41.1 ps.
In shift the worst path is the reset bypass from ``rst_n``, at 207.5 ps
against 1298.7 ps in the sign-off command's timing.

No useful skew was built. The tree is balanced, and the port registers lie
9.6 ps from the mean arrival at SS, against 9.1 ps in release 1.3 and a
sign-off bound of 55.6 ps.

4. Port paths by interface
==========================

``make port-slack`` gives the worst setup slack at SS of each interface's
input and output paths, the flow's extraction, on this database and on the
1.3 databases rebuilt and patched at this commit (``make patch``). The
following table gives the outside budget and the block's slack on it (input
/ output, ps).

================  ============  =============  ============  =============  ============  =============
Interface         770 budget    770 slack      800 budget    800 slack      900 budget    900 slack
================  ============  =============  ============  =============  ============  =============
``redirect_*``    584.4         161.2 / 175.1  562.5         134.4 / 148.3  500.0         35.3 / 129.6
``tlb_fill_*``    649.4         272.8 / 215.3  625.0         248.6 / 191.0  555.6         118.6 / 200.3
``fill_*``        714.3         131.8 / 142.3  687.5         109.8 / 120.4  611.1         47.3 / 127.0
``snoop_*``       649.4         195.9 / 148.8  625.0         171.6 / 124.5  555.6         44.5 / 104.8
``window_*``      519.5         165.2 / 349.9  500.0         136.0 / 320.7  444.4         58.2 / 189.6
``invalidate_*``  519.5         442.8 / 257.8  500.0         413.6 / 228.5  444.4         338.8 / 181.5
``csr_*``         4,000         5548.8 /       4,000         5548.8 /       4,000         5543.0 /
                                5377.1                       5377.1                       5423.5
================  ============  =============  ============  =============  ============  =============

At 900 MHz the block keeps the shares but not the picoseconds. The redirect
input has 35.3 ps inside the block, so a core that needs more than 500 ps
outside for it must find the difference in its own logic or wires.

5. Hold padding
===============

``make GRADE=900 hold-padding hold-probe`` on this database replays the
repair on global routes from the tree stage's database (run 17's probe). All
passes take 1,701 buffers in 20 passes and leave no end under the 10 ps
margin. At most 4 passes take 485 buffers and leave 29 ends under the margin,
the worst at 1.9 ps. Run 17's second option, capped passes with a delay cell
on each end left, would so save about 1,190 cells. It was not tried in a
layout: the flow's own global-route stage runs its hold repair and its
antenna repair in one script with no hook between them, so delay cells on the
last ends would need the stage to be taken over, and the routed hold at FF
has 9.0 ps in the sign-off command's timing with no spare margin to test it
against. Hold is repaired as in 1.3. The routed database has 2,642 hold
buffers (macro inputs 496, scan inputs 38, behind input ports 1,643, between
registers 465).
