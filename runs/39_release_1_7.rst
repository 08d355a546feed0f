..
   ============================================================================
   39_release_1_7.rst
   Closing run and release runs of release 1.7
   ============================================================================

========================================================
Run 39: the closing run of release 1.7, five databases
========================================================

1. Run
======

Commit d984bb3 was cloned into an empty folder beside the locked limits, with
an empty ``build`` link and an empty home. The grades were first built side
by side, each by a make call of its own at the flow's 4 threads (``make final``
then ``make eco``, ``make grade-900``, ``make grade-c800`` and ``make
grade-rf800``), which took 5.8 minutes. Then ``make signoff
SIGNOFF_ARGS=--record`` found them built, wrote the hand-off views of all
five, ran the sign-off command on the five configurations with ``--record``
at its default job count and the project's own checks on the five databases.
It took 138 minutes, with CI and other runs on the machine for part of it,
and 144 minutes with the builds (12:34 to 14:58 UTC).

Before the sign-off command ran, each rebuilt routed database was compared
with its digest in ``base/``, which the own checks do again at the end. All
five matched, as the following lines show.

::

    CHECK base_digest PASS restharrow_ifu matches release 1.7, 770 MHz (197 hashes, 469455 components, 62502 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, 900 MHz (197 hashes, 468186 components, 62793 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, compact 800 MHz (170 hashes, 304231 components, 62515 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, register-file 800 MHz (170 hashes, 261166 components, 65000 nets, 2 special nets)

2. Results
==========

The run ended with the lines below (own checks shortened to their verdicts).

::

    SIGNOFF PASS restharrow_ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-s900: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-c800: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-rf800: 30 passed; not applicable: antenna, levels, faults, record
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8900 flops, longest 1259, 1387 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 46.87 %, final 52.06 % (placed 50.96 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 1.98 % SLVT of 60860 cells (limit 29 % for the 770 database)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1826, 3% of 60880 instances)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, 770 MHz (197 hashes, 469455 components, 62502 nets, 2 special nets)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8900 flops, longest 1259, 1387 cycles)
    CHECK utilization PASS starting 46.87 %, final 52.06 % (placed 50.96 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 1.93 % SLVT of 60860 cells (limit 32 % for the 800 database)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, 800 MHz (197 hashes, 469499 components, 62502 nets, 2 special nets)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8900 flops, longest 1259, 1387 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 46.92 %, final 52.20 % (placed 51.00 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.35 % SLVT of 61188 cells (limit 32 % for the 900 database)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, 900 MHz (197 hashes, 468186 components, 62793 nets, 2 special nets)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8900 flops, longest 1259, 1387 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 55.47 %, final 61.58 % (placed 60.25 %) (target 55.5 +/- 1 points at the start)
    CHECK vt_share PASS 2.58 % SLVT of 60875 cells (limit 32 % for the c800 database)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, compact 800 MHz (170 hashes, 304231 components, 62515 nets, 2 special nets)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8908 flops, longest 1260, 1388 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 54.78 %, final 61.74 % (placed 60.33 %) (target 54.8 +/- 1 points at the start)
    CHECK vt_share PASS 4.92 % SLVT of 62846 cells (limit 32 % for the rf800 database)
    CHECK base_digest PASS restharrow_ifu matches release 1.7, register-file 800 MHz (170 hashes, 261166 components, 65000 nets, 2 special nets)

The 770 MHz configuration has no ``[frozen]`` section, so it counts 29
checks. The 800 MHz one is frozen against the routed 770 MHz database, and
its frozen check read 0 changes of ports, logic, clock tree, pins, pin order
and outline, with 123 cells resized (threshold swaps among them) and none
added, moved or removed, against the goal of at most 1,693. The
register-file derivative's power and IR drop, which its earlier locked
limits stopped, ran and passed: 154.9 mW on the workload and a worst static
drop of 1.44% on VDD and 2.07% on VSS.

3. Mutants
==========

The sign-off command's mutation check passed on all five (the "all" draw
28 of 30 caught, 93.3%, against a bar of 85% for the four 20-macro
databases, and 27 of 30, 90%, for the register-file derivative; the control
draw 100% and 90% against 70%). Two mutants of the "all" draw survived on
every configuration.

* ``rtl/ifu_predecode.sv``: bit 2 of the sum that places the end of the
  deciding bytes of one byte position (among bytes 25 to 39) stuck at 0. It
  is in the logic of release 1.7, and a cut window shows it only for an
  invalid or over-long encoding whose deciding bytes miss the page by one to
  four bytes at that position. The two page-end cases of the crossing run
  have that bit at 0 except at byte 26. Commit 75d4ae2, after the record,
  adds to the crossing run a sweep of 87 cut windows whose length-1 start
  has its deciding bytes one byte past the page at every opcode position.
  With bit 2 forced to 0 at one position the run then fails at every
  position from 1 to 45 (position 0 cannot set the bit), and ``signoff run
  signoff/restharrow_ifu.toml --only mutants`` at 75d4ae2 drew the same
  mutants and caught this one in the crossing run (29 of 30, 96.7%).
* ``rtl/ifu_csr_bridge.sv``: the reset of the request synchronizer stuck at
  0. It survived in run 09 too, where it was shown not to change what the
  ports show: every reset also clears the settle, armed and acknowledge
  flops, which hold the bridge until both synchronizer stages are loaded
  again.

In the register-file derivative's draws a constant bit of the cut control's
last start survived as well (the other four set it aside by the sign-off
command's rule). Run 09 found one of the same kind invisible, because an
uncut window's last start always lies at byte 17 or later and a higher start
decides; this one was not analysed. The control draw's two survivors are
the always-enabled bank slice and the read request on a miss
of release 1.6, which only read a bank whose data is not used.

4. Figures
==========

The following table gives the main figures of the databases of release 1.6
(run 37) and of release 1.7 (run 39), by the sign-off command except the hold
buffers, which ``make report-final`` counts.

==============================  ==================  ==================  ==================  ==================  ==================
Figure (1.6 -> 1.7)             770 MHz             800 MHz             900 MHz             Compact 800 MHz     Register-file
==============================  ==================  ==================  ==================  ==================  ==================
Setup WNS func SS (ps)          105.6 -> 84.8       56.9 -> 36.1        55.0 -> 49.1        46.5 -> 99.3        72.3 -> 78.3
Setup WNS shift SS (ps)         167.2 -> 100.5      118.5 -> 51.4       180.6 -> 137.3      91.2 -> 109.7       110.0 -> 99.1
Hold WNS SS (ps)                15.4 -> 31.9        15.4 -> 31.9        36.5 -> 35.4        22.7 -> 30.5        2.7 -> 35.0
Hold WNS FF (ps)                4.9 -> 14.0         4.9 -> 14.0         11.3 -> 12.5        9.9 -> 11.2         5.2 -> 12.1
Static IR drop, VDD / VSS       1.18% / 1.21% ->    1.21% / 1.24% ->    1.31% / 1.34% ->    1.21% / 1.53% ->    open -> 1.44% /
                                1.18% / 2.11%       1.21% / 2.20%       1.31% / 1.63%       1.21% / 1.45%       2.07%
Power of the workload (mW)      99.4 -> 99.5        101.6 -> 101.7      109.2 -> 109.4      101.6 -> 101.7      open -> 154.9
Cells, synthesized / placed     49,318 / 57,091 ->  49,318 / 57,091 ->  49,215 / 57,853 ->  49,116 / 58,727 ->  50,282 / 59,756 ->
                                51,529 / 60,860     51,529 / 60,860     51,639 / 61,188     51,578 / 60,875     52,458 / 62,846
Cell area (um2)                 8,027.8 -> 8,390.0  8,027.8 -> 8,389.2  8,095.2 -> 8,432.1  8,133.3 -> 8,403.3  8,236.1 -> 8,576.8
Wire length (um)                501,961 -> 521,132  501,959 -> 521,131  500,617 -> 530,677  497,552 -> 522,164  530,160 -> 553,109
Hold buffers (flow report)      2,931 -> 2,521      2,931 -> 2,521      3,015 -> 2,810      2,895 -> 2,585      2,919 -> 3,103
Register skew, clk, SS (ps)     20.6 -> 26.4        20.6 -> 26.4        20.6 -> 22.9        24.5 -> 28.5        26.9 -> 28.1
Port registers from the mean    9.1 -> 11.9         9.1 -> 11.9         10.3 -> 10.2        10.7 -> 13.6        11.9 -> 10.9
(ps)
==============================  ==================  ==================  ==================  ==================  ==================

The netlists are 2,176 to 2,462 cells larger, and placed with repair, the
spares and the hold buffers, 2,100 to 3,800 cells larger. Setup at SS stays
positive everywhere. The 800 MHz database lost 20.8 ps with its 770 MHz base,
whose worst path now runs from the replay address to the micro-TLB's second
lookup, and the compact derivative gained 52.8 ps with its new placement.
Hold at FF rose on every database, and at SS on all but the 900 MHz one
(36.5 to 35.4 ps); the register-file derivative's 2.7 ps at SS became 35.0
ps. The VSS drop rose in the 770 and 800 MHz databases
and the register-file derivative, each at a macro clock buffer beside
register files, and stays under the 3% limit.

5. Release runs
===============

The record commit 5a56993 was checked out in the same clone, and
``signoff run --release`` ran on the five configurations in turn, each with
its own ``--out`` folder (14:47 to 16:56 UTC, the first beside CI on another
clone). Every one ended in ``SIGNOFF PASS``, with the record check among the
passed ones, as the following table lists.

==========================  ======  ===========================================
Configuration               Time    Verdict
==========================  ======  ===========================================
``restharrow_ifu``          34 min  SIGNOFF PASS, 30 passed; not applicable:
                                    frozen, antenna, levels, faults
``restharrow_ifu-eco800``   22 min  SIGNOFF PASS, 31 passed; not applicable:
                                    antenna, levels, faults
``restharrow_ifu-s900``     24 min  SIGNOFF PASS, 31 passed
``restharrow_ifu-c800``     23 min  SIGNOFF PASS, 31 passed
``restharrow_ifu-rf800``    25 min  SIGNOFF PASS, 31 passed
==========================  ======  ===========================================

A first start of the release runs without ``--out`` emptied the closing
run's folder of ``restharrow_ifu`` before it was stopped; its figures had
been read and are those of this record and ``runs/signoff.csv``.

6. What failed or went unchecked
================================

* CI on a clean clone of d984bb3 failed on the register-file derivative's
  floorplan check: the chain trace stopped at a scan link that the repair
  had driven through a ``CKINVDCx16`` inverter. The trace follows CKINV
  cells from commit 73fef8e, and the closing run's clone was moved to the
  record commit 5a56993, which holds that fix, before its own checks ran
  (``checks/README.rst`` gives the failing input).
* ``make stitch-loop``, ``make path-groups`` and ``make congestion`` were
  not run on the databases of release 1.7, and no layout was read by region.
