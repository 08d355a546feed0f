..
   ============================================================================
   11_release.rst
   Release runs of both databases at commit 90467c5
   ============================================================================

=====================================
Run 11: release 1.0 at commit 90467c5
=====================================

1. Run
======

Commit 90467c5, which carries ``runs/signoff.csv`` from run 09, was cloned
beside the locked limits into an empty folder with an empty ``build`` and an
empty home folder. ``make signoff SIGNOFF_ARGS="-j 8"`` rebuilt both databases
and their hand-off views and ran the sign-off command and the own checks on
both (61 minutes). The sign-off command was then run with ``--release`` on each
configuration, on the databases that ``make signoff`` had built.

2. Results
==========

The runs ended with the lines below.

::

    make signoff:
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS restharrow_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8820 flops, longest 1247, 1375 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 45.98 %, placed 49.44 % (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 1.44 % SLVT of 59743 cells (limit 29 % for the 770 MHz database)
    CHECK eco_forecast PASS 7 touches for 14 failing endpoints at 1250 ps (limit 1792, 3% of 59763 instances)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8820 flops, longest 1247, 1375 cycles)
    CHECK utilization PASS starting 45.98 %, placed 51.29 % (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 1.44 % SLVT of 59743 cells (limit 32 % for the 800 MHz database)

    signoff run --release:
    signoff run signoff/restharrow_ifu.toml --release -j 8 (20 minutes):
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS restharrow_ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/restharrow_ifu-eco800.toml --release -j 8 (23 minutes):
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure that the record check compares equals that of run 09, because
the flow, the ECO and the hand-off views rebuild the same databases from the
same checkout. The throughput at depths 3, 4 and 6 was 100 windows per 100
cycles in each.

3. Not checked
==============

The two surviving mutants of the "all" draw (run 09, section 5) are reported
as notes. The macro views and powers stay estimates.
