..
   ============================================================================
   23_release_1_3.rst
   Second closing run and release runs of release 1.3
   ============================================================================

=================================================
Run 23: second closing run of release 1.3
=================================================

1. Run
======

Run 22 was made on commit 4d4a4b7. The STITCH_CONTROL testbench gained one
register read after it (aba902b), so the closing run was made again on the
commit that carries it. Commit 7ac6bb9 was cloned into an empty folder
beside the locked limits, with an empty ``build`` link and an empty home
folder, and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` synthesized the
1.3 RTL, rebuilt both databases of release 1.2 from commit a1e0029, checked
them against the digests in ``base/``, applied the patch of run 21 to each,
wrote the hand-off views, then ran the sign-off command on both
configurations with ``--record`` and the project's own checks on both
patched databases. The whole run took 63 minutes (02:48 to 03:51 UTC).

2. Results
==========

The run ended with the lines below.

::

    CHECK base_digest PASS restharrow_ifu matches release 1.2, 770 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.2, 800 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    Patch: 23 spares wired, 6 loads moved
    Patch: 23 spares wired, 6 loads moved
    PASS  bench        16 of 16 items passed
    PASS  frozen       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS restharrow_ifu: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, levels, faults, record
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 29 % for the 770 MHz database)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1713, 3% of 57111 instances)
    throughput at depths 3, 4, 6: 3 passed, 0 failed
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 32 % for the 800 MHz database)

Every figure of the sign-off command's reports equals run 22's (run 22,
section 2): setup WNS func at SS 105.6 ps (770 MHz) and 56.9 ps (800 MHz),
shift at SS 167.2 and 118.5 ps, hold 15.4 / 10.8 / 4.9 ps at SS / TT / FF,
57,091 placed cells, 8,027.8 um2 of cells, 0 cells touched by the patch and
49 nets rerouted, mutants 28 of 30 (93.3%), lines 100% and branches 99.8%.
The ``runs/signoff.csv`` that this run wrote is byte-identical to run 22's,
so the commit of the release runs carries it unchanged.

3. Release runs
===============

Commit 3407f3d, which adds this record's first two sections and the row of
``runs/runs.csv`` to commit 7ac6bb9, was pulled into the same clone, and the
sign-off command was run with ``--release`` on each configuration, one after
the other, on the databases that ``make signoff`` had built. The CI script
(``.ci/run``) ran on another clean clone of 3407f3d beside the first one, and
passed in 530 s.

::

    signoff run signoff/restharrow_ifu.toml --release -j 8 (24 minutes):
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS restharrow_ifu: 31 passed; not applicable: antenna, levels, faults
    signoff run signoff/restharrow_ifu-eco800.toml --release -j 8 (24 minutes):
    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS restharrow_ifu-eco800: 31 passed; not applicable: antenna, levels, faults

``record`` compared the figures of each run with ``runs/signoff.csv`` and
found them equal within its bars. Release 1.3 is commit 3407f3d. It rebuilds
with ``git checkout 3407f3d`` and ``make signoff``, which checks release 1.2
out of commit a1e0029, builds its two databases, stops unless they match the
digests in ``base/``, and applies the patch to each.

4. Worst setup paths of the released databases
===============================================

``make stitch-loop`` lists, since this record, the ten worst ends of ``clk``
in the block beside the stitch loop's paths (``flow/stitch_loop.tcl``, path
group ``clk``, worst path to each end). It was run on the two released 1.3
databases and the two 1.2 bases of run 23's clone, at SS with ``clk`` at
1.25 ns, with the flow's own extraction. The 770 MHz column, at 1.2987 ns, adds the
period difference, 48.7 ps, which moves every path from ``clk`` to ``clk``
alike.

====  ==========================================  ===============================================  =============  ==============
Path  Start                                       End                                              770 MHz (ps)   800 MHz (ps)
====  ==========================================  ===============================================  =============  ==============
1     back end ``s5_bytes[140]``                  predecode, decoder 9 ``decoded_fixed_end[2]``    96.6           47.9
2     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[21]``          102.2          53.5
3     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[0]``           104.8          56.1
4     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[6]``           105.0          56.3
5     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[26]``          105.1          56.4
6     boundary marker ``octet_code_held[62]``     cut control, ``record_pending``                  105.7          57.0
7     redirect queue ``tail[1]``                  micro-TLB, ``second_version[9]``                 108.6          59.9
8     back end ``s5_bytes[140]``                  predecode, decoder 8 ``decoded_fixed_end[2]``    109.7          61.0
9     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[1]``           110.1          61.4
10    redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[2]``           110.3          61.6
====  ==========================================  ===============================================  =============  ==============

The patched databases of both clocks give the same ten paths, and the 1.2
bases give them too, 0.1 ps apart on path 2 (53.6 ps on the bases): the
patch lies off them. This table replaces run 22's, which was read on the
first patch (22 spares).

The sign-off command's own report of the ``clk`` group at SS in func mode
(``build/signoff/NAME/timing/func/SS/setup.rpt``, five paths) has the same
worst path at 105.6 ps (770 MHz) and 56.9 ps (800 MHz). Its next four are
``s8_candidates[30]`` to ``restart_address[47]`` in cut control (116.1 and
67.4 ps) and decoders 8, 4 and 6 of predecode from ``s5_bytes[140]`` (119.2,
119.6, 120.3 ps and 70.5, 70.9, 71.6 ps). Its extraction is its own, so it
reads the flow's worst path 9.0 ps better and orders the rest otherwise.
