..
   ============================================================================
   10_eco_800.rst
   Timing ECO of the routed database to 1.25 ns
   ============================================================================

======================================
Run 10: 800 MHz timing ECO, two rounds
======================================

1. Run
======

The ECO started from the routed 770 MHz database of run 09, which ``make gds``
rebuilds from the frozen RTL and scripts, and ran as part of the same
``make signoff`` on a clean clone. Its rounds (``eco/round.tcl``, run by
``make eco``) work on a copy in ``build/eco``, and the flow's finish and GDS
steps then write the 800 MHz database. Each round took under half a minute on
four threads, and the finish and GDS under a minute. The sign-off command then
ran whole on the result with ``signoff/restharrow_ifu-eco800.toml`` (both
modes, ``clk`` at 1.25 ns).

2. Starting paths
=================

At 1.25 ns the start database had 14 failing endpoints at the slow corner in
the round's own extraction (WNS -26.1 ps, TNS -258.5 ps). The following table
gives the ten worst. Both ends of each are registers, so their slack at
1.2987 ns is 48.7 ps higher.

====  =====================  ========================================  =======  =========
Path  Start                  End                                       1.25 ns  1.2987 ns
====  =====================  ========================================  =======  =========
1     predecode, decoder 0   boundary marker, ``octet_code_held[2]``   -26.1    22.6
2     predecode, decoder 10  boundary marker, ``octet_code_held[32]``  -24.8    23.9
3     predecode, decoder 10  boundary marker, ``octet_code_held[37]``  -24.8    23.9
4     predecode, decoder 10  boundary marker, ``octet_code_held[35]``  -24.5    24.2
5     predecode, decoder 10  boundary marker, ``octet_code_held[39]``  -23.8    24.9
6     predecode, decoder 10  boundary marker, ``octet_code_held[33]``  -22.1    26.6
7     predecode, decoder 10  boundary marker, ``octet_code_held[36]``  -20.4    28.3
8     predecode, decoder 8   boundary marker, ``octet_code_held[34]``  -20.1    28.6
9     predecode, decoder 0   boundary marker, ``octet_code_held[1]``   -19.7    29.0
10    predecode, decoder 0   boundary marker, ``octet_code_held[3]``   -18.9    29.8
====  =====================  ========================================  =======  =========

The failing endpoints fall into three classes by the units that their paths
join.

===================================================  =========  ==========
Class                                                Endpoints  Worst (ps)
===================================================  =========  ==========
predecode to boundary marker (octet codes)           12         -26.1
boundary marker to cut control (``record_pending``)  1          -15.0
stage 5 bytes of the back end to predecode           1          -0.9
===================================================  =========  ==========

3. Rounds
=========

All three classes are logic paths between registers in the decode region, a
few gates deep, with short wires and no macro on them. Each misses by under
3% of the period, which a threshold swap of a few cells recovers, so round 1
allowed only sizing and threshold swaps. No buffer was needed, and no path
through a macro failed. Round 2 ran hold repair at both corners with a 10 ps
margin. No endpoint missed hold, and it changed nothing.

Round 1 changed 21 cells. On the octet-code paths 15 cells went from RVT to
LVT and 3 to SLVT (full adders, OR trees and inverters of the boundary marker's
octet code), an XNOR was sized up, and two loads on the critical nets were
sized down (an AND2x4 of the predecoder to AND2x2, an inverter of an earlier
repair to INVx1). On the cut control path an OR5 and an inverter went to LVT
and an AO21 to SLVT. No cell was added, moved or removed.

The rounds are listed in ``runs/eco_rounds.csv``. The following table gives
their figures at 1.25 ns, from each round's extraction.

==================================  ==============  ==============  ==============
Figure                              Start           Round 1         Round 2
==================================  ==============  ==============  ==============
Setup WNS, func, SS (ps)            -26.1           5.1             5.1
Setup TNS, func, SS (ps)            -258.5          0.0             0.0
Setup WNS, func, FF (ps)            272.3           272.3           272.3
Setup WNS, shift, SS / FF (ps)      102.3 / 570.7   102.3 / 570.7   102.3 / 570.7
Hold WNS, SS / FF (ps)              21.4 / 8.8      21.4 / 8.8      21.4 / 8.8
Cells touched in the round          n/a             21              0
Cells touched in all                0               21              21
SLVT share                          1.44%           1.44%           1.44%
==================================  ==============  ==============  ==============

The touch limit is 3% of the 59,763 placed instances of the 770 MHz database
without fill and taps, which is 1,792. The ECO used 21, 1.2% of the limit.
The SLVT share stayed at 1.44% (863 cells), far under the 32% limit.

4. Sign-off
===========

The sign-off report of ``signoff/restharrow_ifu-eco800.toml`` ended with
these lines, among others:

::

    PASS  equiv        6 of 6 items passed
            pass registers: 8828 of 8828 registers' next states proved equal to the synthesised netlist
    PASS  frozen       6 of 6 items passed
            pass ports, logic, clock_tree, pins, pin_order, outline: 0 changes
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
            pass total: 101.5 mW on the run test=workload +period_ns=1.25, mode func, corner TT
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS restharrow_ifu-eco800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of the two databases are compared in the following table.

=====================================  ==================  ==================
Figure (sign-off)                      770 MHz (run 09)    800 MHz (run 10)
=====================================  ==================  ==================
``clk`` period (ns)                    1.2987              1.25
Setup WNS func SS / TT / FF (ps)       32.7 / 207.6 /      11.2 / 185.7 /
                                       296.9               274.9
Setup WNS shift SS / TT / FF (ps)      154.8 / 454.0 /     106.1 / 405.3 /
                                       620.0               571.3
Hold WNS SS / TT / FF (ps)             19.5 / 14.4 / 8.0   19.5 / 14.4 / 8.4
Cells resized, added, moved, removed   n/a                 21, 0, 0, 0
Static IR drop VDD / VSS (%)           1.18 / 1.52         1.21 / 1.58
Power of the workload, TT (mW)         99.3                101.5
DRC markers, LVS opens and shorts      0, 0                0, 0
Mutants, all / control                 93.3% / 100%        93.3% / 100%
=====================================  ==================  ==================

The sign-off command counts the 18 threshold swaps as resizes. The own checks
passed on the ECO database: scan shift through all 8 chains of its netlist,
utilization, and an SLVT share of 1.44% against 32%.

5. Not checked
==============

The round's own extraction reads 6 ps less setup slack than the sign-off
command, so the 5 ps that round 1 aimed for left 11 ps at sign-off. Both
databases rest on the macros' typical-only views, derated by 10%. No path
through a macro came near failing at 1.25 ns, so the ECO made no finding on
the macro read paths.
