..
   ============================================================================
   20_release_1_2.rst
   Closing run and release runs of release 1.2
   ============================================================================

=================================================
Run 20: closing run of release 1.2
=================================================

1. Run
======

Commit e651112 was cloned into an empty folder beside the locked limits, with
an empty ``build`` link and an empty home folder, and
``make signoff SIGNOFF_ARGS="-j 8 --record"`` rebuilt synthesis, the layout to
GDS, the ECO rounds (run 19), the hand-off views, then ran the sign-off
command on both configurations with ``--record`` and the project's own checks
on both databases. The whole run took 66 minutes (3,985 s). The flow ran at
its default of 4 threads, and the
databases it built match the digests in ``base/``, which were written from a
build at 8 threads (``checks/base_digest.py check``: PASS on both DEFs).
``runs/signoff.csv`` is the file that it wrote.

2. Results
==========

The run ended with the lines below.

::

    PASS  rebuilt      6 of 6 items passed, 5 s
    SIGNOFF PASS restharrow_ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       6 of 6 items passed, 280 s
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, levels, faults, record
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 45.98 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 29 % for the 770 MHz database)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1713, 3% of 57111 instances)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK utilization PASS starting 45.98 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 32 % for the 800 MHz database)

The throughput at depths 3, 4 and 6 was 100 windows per 100 cycles in each.
The scan shift runs carry the 47 spare flops (8,867 flops against 8,820 in
release 1.1). Equivalence, structure, LVS, DRC and IR drop took the spares
without any listed item: ``structure`` lists the same 12 unread inputs as
before, and the spare gates' open outputs are not reported.

The sign-off command's figures (``build/signoff/NAME/report.json``):

=====================================  ==================  ==================
Figure                                 770 MHz             800 MHz
=====================================  ==================  ==================
Setup WNS func, SS / TT / FF (ps)      105.6 / 257.7 /     56.9 / 235.8 /
                                       325.4               303.4
Setup WNS shift, SS / TT / FF (ps)     184.1 / 478.7 /     135.4 / 430.0 /
                                       641.3               592.6
Hold WNS, SS / TT / FF, both modes     15.3 / 11.0 / 6.1   15.3 / 11.0 / 6.1
(ps)
Setup TNS (ps)                         0                   0
Placed cells                           57,091              57,091
Cell area (um2)                        8,027.8             8,027.8
Wire length (um)                       501,445             501,445
Workload power at TT (mW)              99.4                101.6
- standard cells                       8.8                 9.1
- macros (estimates and Liberty)       90.6                92.5
Static IR drop VDD / VSS               1.18% / 1.21%       1.21% / 1.24%
DRC markers, LVS opens and shorts      0, 0, 0             0, 0, 0
Clock skew, port skew (ps)             20.6, 8.7           20.6, 8.7
ECO touches                            n/a                 0 (limit 1,693)
=====================================  ==================  ==================

3. Release runs
===============

Commit a1e0029, which carries ``runs/signoff.csv`` of this run, was pulled
into the same clone, and the sign-off command was run with ``--release`` on
each configuration, one after the other, on the databases that ``make
signoff`` had built:

::

    signoff run signoff/restharrow_ifu.toml --release -j 8 (21 minutes):
    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS restharrow_ifu: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/restharrow_ifu-eco800.toml --release -j 8 (22 minutes):
    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS restharrow_ifu-eco800: 31 passed; not applicable: antenna, levels, faults

Release 1.2 is commit a1e0029.
