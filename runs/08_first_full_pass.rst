..
   ============================================================================
   08_first_full_pass.rst
   Whole sign-off of the frozen RTL's routed database
   ============================================================================

=========================================
Run 08: first full pass and RTL freeze
=========================================

1. Run
======

The RTL of commit 5df03de, which is the RTL freeze, was taken from synthesis
to GDS with ``make gds image report-final`` (3 minutes on four threads), and
the sign-off command then ran whole on the final DEF and GDS in both modes
(``signoff run signoff/restharrow_ifu.toml -j 8``, 18 minutes).

2. Changes since run 07
=======================

Two RTL changes came in after run 07, each with its reason. A record that
replaces the first window of a trace now opens the trace (a counterexample of
the pipeline model), and the window qualifiers are reset (the reset X check
found ``window_kind`` and ``window_trace_start`` unknown after reset). The
page-version lane mask is decoded at constant offsets, because the RTL as the
mutant flow reads it left lanes 1 to 3 unwritten and failed test=crossing.

3. Results
==========

The sign-off report gave these lines, among others:

::

    PASS  slack        36 of 36 items passed, 244 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  drc          3 of 3 items passed, 811 s
    PASS  routing      6 of 6 items passed, 545 s
    ERROR coverage     1 of 2 items passed, 97 s
    OPEN  mutants      1 of 2 items passed, 1034 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.032714 hold_slack_ns=0.007994 power_mw=99.308 ...

The following table compares this run with run 07.

=====================================  ==============  ==============
Figure                                 Run 07          Run 08
=====================================  ==============  ==============
Setup WNS, SS (ps, sign-off)           not run         32.7
Hold WNS, all corners (ps, sign-off)   not run         8.0
Static IR drop VDD / VSS (%)           1.20 / 1.35     passed (3% bar)
Cells (no fill, decap or tap)          60,634          59,743
SLVT share (flow report)               2.08%           1.44%
Register skew, SS (ps, flow report)    n/a             24.1
Insertion, SS / FF (ps, flow report)   n/a             331.7 / 187.7
Die (um)                               152.334 x       152.388 x
                                       211.680         211.680
=====================================  ==============  ==============

4. What failed or was not checked
=================================

The coverage check stopped on test=parity: its build read the bench while the
parity run was being extended, and the bench check of the same run passed all
16 items. The gatesim check failed only on its pending row, which is now
removed. The ``record`` check needs ``runs/signoff.csv``, which a whole run
with ``--record`` writes; that run was not repeated. The mutant draw missed its
bar by one mutant; three more survivors were then caught by new bench checks,
which no sign-off run has measured yet. The macro paths and the IR drop rest on
typical-only or estimated macro views.
