..
   ============================================================================
   16_release_1_1.rst
   Closing run and release runs of release 1.1
   ============================================================================

=================================================
Run 16: closing run of release 1.1
=================================================

1. Run
======

Commit 30f504b was cloned into an empty folder beside the locked limits, with
an empty ``build`` link and an empty home folder, and
``make signoff SIGNOFF_ARGS="-j 8 --record"`` rebuilt synthesis, the layout to
GDS, the ECO rounds (run 15), the hand-off views, then ran the sign-off
command on both configurations with ``--record`` and the project's own checks
on both databases. The flow ran at its default of 4 threads. The whole run
took 61 minutes (3,647 s). ``runs/signoff.csv`` is the file that it wrote.

2. Results
==========

The run ended with the lines below.

::

    PASS  rebuilt      6 of 6 items passed, 3 s
    SIGNOFF PASS restharrow_ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 178 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, levels, faults, record
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8820 flops, longest 1247, 1375 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 45.98 %, final 50.60 % (placed 49.44 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 1.39 % SLVT of 56433 cells (limit 29 % for the 770 MHz database)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1693, 3% of 56453 instances)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8820 flops, longest 1247, 1375 cycles)
    CHECK utilization PASS starting 45.98 %, final 50.60 % (placed 49.44 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 1.39 % SLVT of 56433 cells (limit 32 % for the 800 MHz database)

Both scan shift runs printed the stitch line
``chains 0 to 6 hold 1247 to 1247 flops, longest 0.0 % over their mean;
chain 7 holds 91 flops, 91 on reg_clk``. The throughput at depths 3, 4 and 6
was 100 windows per 100 cycles in each. The ``record`` check had nothing to
compare, since ``--record`` wrote the figures.

The sign-off command's figures (``build/signoff/NAME/report.json``):

=====================================  ==================  ==================
Figure                                 770 MHz             800 MHz
=====================================  ==================  ==================
Setup WNS func, SS / TT / FF (ps)      70.3 / 225.0 /      30.2 / 203.1 /
                                       306.8               284.9
Setup WNS shift, SS / TT / FF (ps)     157.7 / 459.7 /     109.0 / 411.0 /
                                       628.4               579.7
Hold WNS, SS / TT / FF, both modes     34.2 / 18.4 / 9.1   34.2 / 18.4 / 9.1
(ps)
Setup TNS (ps)                         0                   0
Placed cells                           56,433              56,433
Cell area (um2)                        7,942.0             7,942.0
Wire length (um)                       503,235             503,235
Workload power at TT (mW)              99.3                101.5
- standard cells (clock, registers,    8.7 (2.3, 3.6,      9.0 (2.4, 3.7,
  logic)                               2.8)                2.9)
- macros (estimates and Liberty)       90.6                92.5
Static IR drop VDD / VSS               1.18% / 1.52%       1.21% / 1.58%
DRC markers, LVS opens and shorts      0, 0, 0             0, 0, 0
Clock skew, port skew (ps)             26.3, 13.1          26.3, 13.1
ECO touches                            n/a                 2 (limit 1,693)
=====================================  ==================  ==================

3. Release runs
===============

Commit 65b5a05, which carries ``runs/signoff.csv`` of this run, was pulled
into the same clone, and the sign-off command was run with ``--release`` on
each configuration, one after the other, on the databases that ``make
signoff`` had built:

::

    signoff run signoff/restharrow_ifu.toml --release -j 8 (23 minutes):
    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS restharrow_ifu: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/restharrow_ifu-eco800.toml --release -j 8 (24 minutes):
    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS restharrow_ifu-eco800: 31 passed; not applicable: antenna, levels, faults

Release 1.1 is commit 65b5a05.

4. Not checked
==============

The two surviving mutants of the "all" draw (run 09, section 5) are reported
as notes again. The macro views and powers stay estimates. The padding of
data inputs by the hold repair, which rose in run 13, was not traced.
