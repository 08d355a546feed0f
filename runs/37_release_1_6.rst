..
   ============================================================================
   37_release_1_6.rst
   Closing run and release runs of release 1.6
   ============================================================================

==========================================================
Run 37: the closing run of release 1.6, five databases
==========================================================

1. Run
======

Commit f3d0052 was cloned into an empty folder beside the locked limits, with
an empty ``build`` link and an empty home, and ``make signoff
SIGNOFF_ARGS=--record`` ran at the sign-off command's default job count and
the flow's default of 4 threads. It synthesized the 1.3 RTL at 1.2987 ns,
rebuilt both databases of release 1.2 from commit a1e0029, checked them
against their digests and applied the patch of run 21, rebuilt the 900 MHz
database from commit 1ba8dfc and the compact derivative from commit e62bc74,
synthesized the register-file derivative from its own file list and laid it
out, wrote the hand-off views of all five, then ran the sign-off command on
the five configurations with ``--record`` and the project's own checks on
the five databases. The whole run took 128 minutes (00:50 to 03:08 UTC).

A first start with ``make -j 4`` stopped within a minute: the parallel make
ran the flow's synthesis and floorplan goals of one grade side by side, and
the floorplan found no synthesized database. The released commits' own
Makefiles build their goals the same way, so the closing run is made without
``-j``, as in run 32.

2. Netlists
===========

The synthesized netlists of the earlier databases came out byte-identical to
those of run 32 (release 1.5), as the following table shows by their SHA-256
(first 8 digits).

=====================================================  ==========  ==========
Netlist                                                Run 32      Run 37
=====================================================  ==========  ==========
1.2 base, 770 and 800 MHz (``build/base``, a1e0029)    4c0ec689    4c0ec689
RTL at 1.2987 ns at the head (``build/flow``)          cea7e0b3    cea7e0b3
900 MHz (``build/base900``, 1ba8dfc)                   f6b6a580    f6b6a580
Compact 800 MHz (``build/basec800``, e62bc74)          069188bd    069188bd
Register-file 800 MHz (``build/flowrf800``)            none        3da2f055
=====================================================  ==========  ==========

The register-file derivative's netlist is also the one of run 36.

3. Results
==========

The run ended with the lines below (own checks shortened to their verdicts).

::

    CHECK base_digest PASS restharrow_ifu matches release 1.2, 770 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.2, 800 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    SIGNOFF PASS restharrow_ifu: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-s900: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-c800: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN restharrow_ifu-rf800 (not signed off): 28 passed; open: power, ir; not applicable: antenna, levels, faults, record
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1713, 3% of 57111 instances)
    CHECK base_digest PASS restharrow_ifu matches release 1.4, 900 MHz (197 hashes, 475995 components, 59438 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.5, compact 800 MHz (170 hashes, 311101 components, 60319 nets, 2 special nets)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8876 flops, longest 1255, 1383 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 53.66 %, final 60.34 % (placed 58.90 %) (target 53.7 +/- 1 points at the start)
    CHECK vt_share PASS 3.15 % SLVT of 59756 cells (limit 32 % for the rf800 database)
    all passed
    CHECK base_digest PASS restharrow_ifu matches release 1.6, register-file 800 MHz (170 hashes, 269264 components, 61835 nets, 2 special nets)
    CHECK power_ir PASS worst static drop 2.57% (limit 3%), total power 164.6 mW vectorless

Every own check passed on all five databases, among them scan shift through
all 8 chains, reset X, utilization, SLVT share, the floorplan check and
every digest. The rows of the four earlier configurations in
``runs/signoff.csv`` came out unchanged, and the file gains the 16 rows of
``restharrow_ifu-rf800``. The register-file derivative rebuilt in this clone
matches ``base/restharrow_ifu_rf800.digest``, written from run 36's build
at 8 threads.

Of the register-file derivative's checks, ``power`` and ``ir`` stop as in
run 36 and are open on ``signoff/pending``:

::

    OPEN  power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    OPEN  ir           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    figures: ... die_area_um2=25805 core_area_um2=24416 cell_area_um2=8236.1 wire_length_um=5.3016e+05
             period_ns=1.25 setup_slack_ns=0.072252 hold_slack_ns=0.002668 die_aspect=1.4002

Its ``grid`` check passed with the M9 offset that feeds every rail segment
(finding E6), ``equiv`` proved it against its own netlist, ``gatesim`` ran
the locked testbench and the ``STITCH_CONTROL`` bench on that netlist, and
``design``, ``bench``, ``coverage`` and ``mutants`` passed on its own design
description (mutants 93.3% in the "all" draw and 90% in the control draw,
the two wrapper mutants drawn both caught).

4. The register-file derivative at SS
=====================================

The ten worst setup paths at SS in func, in the sign-off command's own
timing, are given in the following table.

====  ================================================  ================================================  ==========
Path  Start                                             End                                               Slack (ps)
====  ================================================  ================================================  ==========
1     port ``redirect_valid``                           redirect queue ``issue_address[18]``              72.3
2     ``s8_boundary[5]``                                cut control ``restart_address[47]``               72.4
3     port ``redirect_valid``                           redirect queue ``issue_address[13]``              76.2
4     ``s8_boundary[5]``                                cut control ``carried_address[47]``               78.4
5     port ``redirect_valid``                           redirect queue ``issue_address[22]``              80.0
6     port ``redirect_valid``                           redirect queue ``issue_address[19]``              82.4
7     predecode, decoder 8 ``decoded_wide``             boundary marker ``octet_code_held[34]``           85.3
8     port ``window_ready``                             trace buffer entry 1 clock gate                   86.9
9     predecode, decoder 17 ``decoded_wide``            boundary marker ``octet_code_held[67]``           87.5
10    port ``redirect_valid``                           redirect queue ``issue_address[7]``               92.2
====  ================================================  ================================================  ==========

In shift the worst setup slack is 110.0 ps. The worst hold path at SS is the
micro-TLB fill input ``tlb_fill_version[6]`` into ``pending_version[6]``,
with 2.7 ps; the next one keeps 21.5 ps.

The clock figures at SS and the two paths that section 6.7 of the
specification named are given in the following table.

====================================  ===============  ===============
Figure                                1.5, compact     1.6, register-file
====================================  ===============  ===============
Register skew of ``clk``              24.5 ps          26.9 ps
Port registers from the mean          10.7 ps          11.9 ps
Bound on port registers               62.5 ps          62.5 ps
Stitch loop, routed (stitch-loop)     316.3 ps         243.2 ps
Stage 4, routed (path-groups)         see note         187.9 ps
====================================  ===============  ===============

In the compact derivative no ``s5_bytes`` end within 600 ps of failing has
its worst path from a bank, so ``make path-groups`` gives no stage-4
figure for it. The port-path slack by interface at SS (the flow's
extraction, ``make GRADE=rf800 port-slack``) is given in the following table
(ps).

==================  =======  ======  =======  =======
Ports               Outside  Inside  Input    Output
==================  =======  ======  =======  =======
``redirect_*``      562.5    687.5   64.2     133.9
``tlb_fill_*``      625.0    625.0   186.9    216.0
``fill_*``          687.5    562.5   119.6    167.8
``snoop_*``         625.0    625.0   175.3    165.2
``window_*``        500.0    750.0   91.1     327.7
``invalidate_*``    500.0    750.0   457.9    233.4
``csr_*``           4,000    6,000   5,529.3  5,351.4
==================  =======  ======  =======  =======

5. Release runs
===============

After the closing run the record of its figures was committed (6494f06),
and ``signoff run --release`` was run on each configuration in the same
clone at that commit, one after another, at the default job count.

::

    SIGNOFF PASS restharrow_ifu: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-eco800: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-s900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS restharrow_ifu-c800: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL restharrow_ifu-rf800 (not signed off): 29 passed; failed: power, ir; not applicable: antenna, levels, faults

They took 17, 18, 18, 17 and 15 minutes. Each passed the record check
against the committed ``runs/signoff.csv``. The release bars admit no open
item, so the register-file derivative's pending ``power`` and ``ir`` fail
there. Release 1.6 is commit 6494f06 for the four databases that pass; the
register-file derivative is built, recorded and open on its power and IR
drop until its locked limits drop the estimate of ``fakeram_256x64``. The
commits after 6494f06 change documents only.
