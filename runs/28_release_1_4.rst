..
   ============================================================================
   28_release_1_4.rst
   Closing run and release runs of release 1.4
   ============================================================================

=========================================
Run 28: closing run of release 1.4
=========================================

1. Run
======

Commit 77ecc73 was cloned into an empty folder beside the locked limits, with
an empty ``build`` link, and ``make signoff SIGNOFF_ARGS="-j 8 --record"``
ran at the flow's default of 4 threads. It synthesized the 1.3 RTL at
1.2987 ns and at 1.1111 ns, rebuilt both databases of release 1.2 from
commit a1e0029, checked them against their digests, applied the patch of
run 21 to each, laid out the 900 MHz database on all layers, wrote the
hand-off views of all three, then ran the sign-off command on the three
configurations with ``--record`` and the project's own checks on the three
databases. The whole run took 89.6 minutes (09:15 to 10:45 UTC).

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
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 29 % for the 770 MHz database)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1713, 3% of 57111 instances)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 32 % for the 800 MHz database)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8868 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 46.07 %, final 51.10 % (placed 49.98 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.33 % SLVT of 57853 cells (limit 32 % for the 900 MHz database)
    all passed
    CHECK base_digest PASS restharrow_ifu matches release 1.4, 900 MHz (197 hashes, 475995 components, 59438 nets, 2 special nets)

The ``all passed`` line is the floorplan check of the 900 MHz placed
database, and the last line its digest check: the 900 MHz database rebuilt
in this clone is the one of run 27 whose digest is committed. Among the 30
checks of ``restharrow_ifu-s900`` are these lines of its report:

::

    PASS  equiv        6 of 6 items passed, 202 s
    PASS  frozen       4 of 4 items passed, 214 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  slack        36 of 36 items passed, 292 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  power        4 of 4 items passed, 765 s
            note: the power of fakeram_256x64, fakeram7_64x28, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1056 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1253 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=49215 ... cell_area_um2=8095.2 wire_length_um=5.0062e+05 power_mw=109.18
             period_ns=1.1111 setup_slack_ns=0.054993 hold_slack_ns=0.011321 ...

The 770 and 800 MHz figures equal run 23's, and their rows of
``runs/signoff.csv`` came out unchanged; the file gains the rows of
``restharrow_ifu-s900``. ``equiv`` proved the 770 and 800 MHz databases
against the netlist synthesized at 1.2987 ns (49,318 cells, byte-identical to
run 23's) and the 900 MHz database against its own netlist synthesized at
1.1111 ns (49,215 cells).

3. The 900 MHz database
=======================

The ten worst setup paths of the 900 MHz database at SS in func, in the
sign-off command's own timing, are given in the following table.

====  ==============================================  ===============================================  ==========
Path  Start                                           End                                              Slack (ps)
====  ==============================================  ===============================================  ==========
1     ``fill_valid``                                  fill unit ``line[22]``                           55.0
2     ``fill_valid``                                  fill unit ``line[20]``                           55.1
3     ``fill_valid``                                  fill unit ``line[23]``                           55.7
4     ``redirect_valid``                              redirect queue ``issue_address[32]``             55.9
5     predecode, decoder 0 ``decoded_sized``          boundary marker ``octet_code_held[0]``           56.0
6     ``redirect_valid``                              redirect queue ``issue_address[0]``              56.3
7     predecode, decoder 0 ``decoded_sized``          boundary marker ``octet_code_held[2]``           57.6
8     register block ``counter_value[2][0]``          register block ``counter_value[2][30]``          59.9
9     ``redirect_valid``                              redirect queue ``issue_address[45]``             60.1
10    fetch control ``replay_address[15]``            micro-TLB ``second_version[9]``                  62.0
====  ==============================================  ===============================================  ==========

The input paths count after their budgets (fill 55%, redirect 45% of
1.1111 ns). In shift the worst path is the reset bypass, ``rst_n`` into the
redirect queue's ``issue_address[0]``, with 180.6 ps against the bound of
1298.7 ps (specification, section 6.5).

The clock figures at SS are given in the following table.

====================================  ===============  ===============
Figure                                1.3, 770 MHz     1.4, 900 MHz
====================================  ===============  ===============
Mean ``clk`` arrival at registers     390.8 ps         369.1 ps
Register skew of ``clk``              20.6 ps          20.6 ps
Port registers from the mean          9.1 ps           10.3 ps
Bound on port registers               64.9 ps          55.6 ps
====================================  ===============  ===============

No skew was built on purpose. The port registers lie 1.2 ps further from the
mean than in 1.3, from the routing of a different tree, and well inside the
sign-off bound of 5% of the period.

The power of the sustained workload at TT is 109.2 mW and the static IR drop
1.31% on VDD and 1.34% on VSS. Both are estimates, because the macros'
power is the specification's fixed figure at any clock.

4. Release runs
===============

After the closing run the record of its figures was committed (1ba8dfc),
and ``signoff run --release -j 8`` was run on each configuration in the same
clone at that commit, one after another.

::

    SIGNOFF PASS restharrow_ifu: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-eco800: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-s900: 31 passed; not applicable: antenna, levels, faults

They took 23, 22 and 23 minutes. Each passed the record check against the
committed ``runs/signoff.csv`` among its 31 checks, so release 1.4 is commit
1ba8dfc. The commits after it change documents only.
