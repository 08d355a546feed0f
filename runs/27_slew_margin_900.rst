..
   ============================================================================
   27_slew_margin_900.rst
   900 MHz run with slew in hand during repair: the released base of 1.4
   ============================================================================

================================================
Run 27: the 900 MHz database with slew in hand
================================================

1. Cause and fix
================

Run 26 failed the sign-off slew limit of 320 ps at SS on the output of one
hold cell, an HB1xp67 that the hold repair on global routes had put on three
``wmask_in`` pins of a page-version macro. It met the limit on the global
routes' estimates and came out at 347 ps once extracted. The flow's
constraints (``constraints/flow.sdc``, which only the layout flow reads) now
hold every slew to 280 ps, 40 ps under the libraries' limit, so that every
repair, the hold repair included, keeps that much in hand (commit 7a56a7b).
Nothing else changed. The run is ``make GRADE=900 final`` at commit 7a56a7b
with 8 threads, and its database is the one that release 1.4 delivers. The
digest in ``base/``, the views in ``views/900`` and ``doc/layout_900.png``
are those of this database (commit 732bc6e).

2. Before and after
===================

The flow's own figures (``make GRADE=900 report-final``, extracted) are given
in the following table.

==================================  =======================  =======================
Figure                              Run 26                   Run 27
==================================  =======================  =======================
Placed timing at 1111.1 ps          64.8 ps                  45.9 ps
Global-route edges over the         0                        7
derated capacity
Detailed-route violations           0                        0
Setup WNS func SS / FF (ps)         52.0 / 245.8             45.7 / 254.1
Setup WNS shift SS (ps)             191.8                    183.1
Hold WNS SS / FF (ps)               17.2 / 3.2               37.0 / 11.6
Register skew, ``clk`` at SS (ps)   19.7                     20.5
Port registers from the mean (ps)   10.2                     9.5
Cells (logic, hold buffers,         56,346 (53,480, 2,168,   57,853 (54,140, 3,015,
spares)                             698)                     698)
Hold buffers: macro inputs, scan    250, 64, 878, 976        214, 81, 1,109, 1,611
inputs, input ports, registers
SLVT share                          3.58% (2,015 cells)      2.33% (1,349 cells)
Cell area (um2)                     7,987.1                  8,095.2
Utilization, final                  50.75%                   51.10%
Wire length (um)                    502,129                  500,617
==================================  =======================  =======================

The slew limit barred the weakest delay cells from long nets, so the hold
repair used 847 more cells, and hold at FF rose to 11.6 ps. The global
routes have 7 edges over the derated capacity, by one track each and with
free tracks under the full capacity, on M6 at the east edge of the east bank
column (x = 99 to 104 um, y = 107 to 126 um) and one at x = 134 um, where
run 25 had 2. Detailed routing closed them with no violation. They were left
as they are, since placement spreads only where its own estimate crowds, and
the flow's estimate there is under the derated capacity.

3. Sign-off timing
==================

``signoff run signoff/restharrow_ifu-s900.toml --only timing,frozen`` on this
database passed every check. The slacks, read from the command's own tables,
are given in the following table beside run 26 and release 1.3.

==================================  ====================  ====================  ====================
Figure                              Run 26                Run 27                1.3, 770 MHz
==================================  ====================  ====================  ====================
Setup WNS func SS / TT / FF (ps)    59.5 / 190.3 / 247.3  55.0 / 188.4 / 255.6  105.6 / 257.6 / 324.2
Setup WNS shift SS (ps)             191.5                 180.6                 167.2
Hold WNS SS / TT / FF (ps)          15.0 / 8.4 / 2.5      36.5 / 21.4 / 11.3    15.4 / 10.8 / 4.9
Slew at SS                          1 pin over            none over             none over
Frozen: ports, pins, pin order,     pass                  pass                  n/a
outline
==================================  ====================  ====================  ====================

The worst func paths at SS in the command's timing are the fill and redirect
inputs after their budgets (``fill_valid`` into the fill unit's line
register, 55.0 ps; ``redirect_valid`` into the queue's ``issue_address``,
55.9 ps) and the predecode into marking (56.0 ps). In shift the worst path is
the reset bypass from ``rst_n`` against 1298.7 ps.

4. Groups and ports
===================

The path groups in func at SS, routed (``make GRADE=900 path-groups``, ends
within 150 ps, worst slack in ps, the flow's extraction) are given in the
following table.

============================  ==========
Group                         Run 27
============================  ==========
stitch loop                   0
bank read through rotator     0
predecode from ``s5_bytes``   350, 59.3
predecode into marking        101, 45.7
redirect queue to micro-TLB   69, 47.1
cut control                   60, 55.6
input ports                   141, 54.1
output ports                  4, 97.2
tag read                      0
other                         295, 51.2
============================  ==========

Every group of the specification, section 6.5, is met with at least 45 ps
at SS. None needed useful skew, macro moves or a change of placement between
the banks and the predecode. The port paths by interface (``make
port-slack``, input / output slack in ps at SS) are given in the following
table.

==================  ============  ===============
Interface           Outside (ps)  Slack (ps)
==================  ============  ===============
``redirect_*``      500.0         55.0 / 97.2
``tlb_fill_*``      555.6         161.9 / 131.5
``fill_*``          611.1         54.1 / 105.4
``snoop_*``         555.6         81.1 / 108.1
``window_*``        444.4         76.8 / 174.1
``invalidate_*``    444.4         314.5 / 163.4
``csr_*``           4,000         5,530.2 / 5,394.3
==================  ============  ===============
