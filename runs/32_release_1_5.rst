..
   ============================================================================
   32_release_1_5.rst
   Closing run and release runs of release 1.5
   ============================================================================

==========================================================
Run 32: the closing run of release 1.5, four databases
==========================================================

1. Run
======

Commit db752ae was cloned into an empty folder beside the locked limits, with
an empty ``build`` link and an empty home, and ``make signoff
SIGNOFF_ARGS=--record`` ran at the sign-off command's default job count and
the flow's default of 4 threads. It synthesized the 1.3 RTL at 1.2987 ns and
at 1.25 ns, rebuilt both databases of release 1.2 from commit a1e0029,
checked them against their digests and applied the patch of run 21, rebuilt
the 900 MHz database from commit 1ba8dfc, laid out the derivative on all
layers, wrote the hand-off views of all four, then ran the sign-off command
on the four configurations with ``--record`` and the project's own checks
on the four databases. The whole run took 112 minutes (18:02 to 19:54
UTC). A first start of the same run stopped after 3 minutes when the
machine's disk filled; the build folders of earlier runs were deleted and
the run was started again from an empty folder.

2. Results
==========

The run ended with the lines below (own checks shortened to their verdicts).

::

    CHECK base_digest PASS restharrow_ifu matches release 1.2, 770 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.2, 800 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    Patch: 23 spares wired, 6 loads moved
    Patch: 23 spares wired, 6 loads moved
    SIGNOFF PASS restharrow_ifu: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-s900: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-c800: 30 passed; not applicable: antenna, levels, faults, record
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 29 % for the 770 database)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1713, 3% of 57111 instances)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 32 % for the 800 database)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8868 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 46.07 %, final 51.10 % (placed 49.98 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.33 % SLVT of 57853 cells (limit 32 % for the 900 database)
    all passed
    CHECK base_digest PASS restharrow_ifu matches release 1.4, 900 MHz (197 hashes, 475995 components, 59438 nets, 2 special nets)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8868 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 54.36 %, final 60.54 % (placed 59.15 %) (target 54.4 +/- 1 points at the start)
    CHECK vt_share PASS 1.12 % SLVT of 58727 cells (limit 32 % for the c800 database)
    all passed
    CHECK base_digest PASS restharrow_ifu matches release 1.5, compact 800 MHz (170 hashes, 311101 components, 60319 nets, 2 special nets)

The 770, 800 and 900 MHz figures equal run 28's, and their rows of
``runs/signoff.csv`` came out unchanged; the file gains the rows of
``restharrow_ifu-c800``. The 900 MHz database rebuilt from its release
commit matches its digest, and the derivative rebuilt in this clone matches
``base/restharrow_ifu_c800.digest``, which was written from run 31's build
at 8 threads. Among the 30 checks of ``restharrow_ifu-c800`` are these lines
of its report:

::

    PASS  equiv        6 of 6 items passed, 248 s
    PASS  slack        36 of 36 items passed, 311 s
    PASS  frozen       1 of 1 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  routing      6 of 6 items passed, 429 s
    PASS  power        4 of 4 items passed, 671 s
    PASS  drc          3 of 3 items passed, 710 s
    PASS  ir           2 of 2 items passed, 773 s
    PASS  clocks       16 of 16 items passed, 1140 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... die_area_um2=27388 core_area_um2=25957 cell_area_um2=8133.3 wire_length_um=4.9755e+05
             power_mw=101.62 period_ns=1.25 setup_slack_ns=0.046486 hold_slack_ns=0.009892 die_aspect=1.3991

``equiv`` proved the derivative against its own netlist synthesized at
1.25 ns (49,116 cells as the sign-off command counts them), and the other
three databases against their netlists as in run 28. The ``uncertainty``
items of the ``sdc`` check hold the derivative's setup uncertainty at 39 ps
(finding D5), and the ``power`` check states that the workload runs ``clk``
at 1.25 ns, as func signs it off (D7).

3. The derivative at SS
=======================

The ten worst setup paths of the derivative at SS in func, in the sign-off
command's own timing, are given in the following table.

====  ================================================  ================================================  ==========
Path  Start                                             End                                               Slack (ps)
====  ================================================  ================================================  ==========
1     register block ``counter_value[2][1]``            register block ``counter_value[2][31]``           46.5
2     register block ``counter_value[2][1]``            register block ``counter_value[2][30]``           51.4
3     register block ``counter_value[3][0]``            register block ``counter_value[3][31]``           55.8
4     boundary marker ``octet_code_held[87]``           cut control ``record_pending``                    56.9
5     register block ``counter_value[3][0]``            register block ``counter_value[3][30]``           58.3
6     boundary marker ``octet_code_held[41]``           cut control ``s8_carry[2]``                       58.7
7     predecode, decoder 25 ``decoded_move``            boundary marker ``octet_code_held[96]``           60.3
8     predecode, decoder 23 ``decoded_wide``            boundary marker ``octet_code_held[79]``           61.6
9     predecode, decoder 10 ``decoded_wide``            boundary marker ``octet_code_held[39]``           61.9
10    predecode, decoder 23 ``decoded_wide``            boundary marker ``octet_code_held[76]``           63.3
====  ================================================  ================================================  ==========

The worst are the 32-bit event counters of the register block, whose carry
chain is one ``clk`` period long and which placed in the channel under the
spread register port. In shift the worst path is the reset bypass from
``rst_n`` into the redirect queue's ``issue_address[46]``, with 91.2 ps
against the bound of 1.25 ns.

The clock figures at SS are given in the following table.

====================================  ===============  ===============  ===============
Figure                                1.3, 800 MHz     1.4, 900 MHz     1.5, compact
====================================  ===============  ===============  ===============
Register skew of ``clk``              20.6 ps          20.6 ps          24.5 ps
Port registers from the mean          9.1 ps           10.3 ps          10.7 ps
Bound on port registers               62.5 ps          55.6 ps          62.5 ps
====================================  ===============  ===============  ===============

No skew was built on purpose. The port-path slack by interface at SS (the
flow's extraction, ``make GRADE=c800 port-slack``) is given in the following
table (ps).

==================  =======  ======  =======  =======
Ports               Outside  Inside  Input    Output
==================  =======  ======  =======  =======
``redirect_*``      562.5    687.5   67.6     167.7
``tlb_fill_*``      625.0    625.0   212.1    204.4
``fill_*``          687.5    562.5   62.6     80.9
``snoop_*``         625.0    625.0   96.5     112.5
``window_*``        500.0    750.0   84.1     332.3
``invalidate_*``    500.0    750.0   417.1    202.7
``csr_*``           4,000    6,000   5,472.8  5,421.8
==================  =======  ======  =======  =======

The power of the sustained workload at TT is 101.6 mW and the static IR
drop 1.21% on VDD and 1.53% on VSS, against 1.21% and 1.24% in the 800 MHz
database of 1.3. Both are estimates, because the macros' power is the
specification's fixed figure at any clock. VSS rises most near the
page-version macros' clock buffer in fetch control, not in decode as the
plan expected.

4. Release runs
===============

After the closing run the record of its figures was committed (e62bc74),
and ``signoff run --release`` was run on each configuration in the same
clone at that commit, one after another, at the default job count.

::

    SIGNOFF PASS restharrow_ifu: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-eco800: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-s900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-c800: 31 passed; not applicable: antenna, levels, faults

They took 19, 19, 20 and 19 minutes. Each passed the record check against
the committed ``runs/signoff.csv`` among its 31 checks, so release 1.5 is
commit e62bc74. The commits after it change documents only.
