..
   ============================================================================
   22_release_1_3.rst
   Closing run and release runs of release 1.3
   ============================================================================

=================================================
Run 22: closing run of release 1.3
=================================================

1. Run
======

Commit 4d4a4b7 was cloned into an empty folder beside the locked limits, with
an empty ``build`` link and an empty home folder, and
``make signoff SIGNOFF_ARGS="-j 8 --record"`` synthesized the 1.3 RTL,
rebuilt both databases of release 1.2 from commit a1e0029, checked them
against the digests in ``base/``, applied the patch of run 21 to each, wrote
the hand-off views, then ran the sign-off command on both configurations with
``--record`` and the project's own checks on both patched databases. The
whole run took 69 minutes (4,144 s). ``runs/signoff.csv`` is the file that
it wrote.

Two earlier closing runs were stopped. The first, on commit f69dc14, failed ``frozen`` in the 770 MHz
configuration with one item:

::

    FAIL  frozen       11 of 12 items passed, 283 s
            fail layer/M1: 43 changes: _0402_ (VIA12 new at 82.431 187.263), _0847_ (VIA12 new at 72.171 200.493), ...

Each change is a V1 via of a rerouted net landing on a cell pin, which the
sign-off command counts on M1. The configurations had named M1 among the
layers that the patch leaves as it is. Commit 6c8a027 takes M1 out of the
list. The second, on 6c8a027, failed ``electrical`` at SS:

::

    fail slew/func/SS: 5 pins over; worst spare_s1_NOR2x1_3/A 0.3779 ns (at most 0.32), spare_r2_INVx1_26/A 0.372 ns (at most 0.32)

The new register's spare flop drove the 100 um to the stitch decision
itself. Commit 4d4a4b7 puts a spare buffer of its cluster on that wire (run
21), and ``electrical`` and ``frozen`` passed on the patched database before
this run was started on a new clone.

2. Results
==========

The run ended with the lines below.

::

    CHECK base_digest PASS restharrow_ifu matches release 1.2, 770 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.2, 800 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    Patch: 23 spares wired, 6 loads moved
    Patch: 23 spares wired, 6 loads moved
    PASS  frozen       11 of 11 items passed
    SIGNOFF PASS restharrow_ifu: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS restharrow_ifu-eco800: 30 passed; not applicable: antenna, levels, faults, record
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK reset_x PASS rtl 0 of 2852 samples unknown; netlist 0 of 2852 samples unknown
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 29 % for the 770 MHz database)
    CHECK eco_forecast PASS 0 touches for 0 failing endpoints at 1250 ps (limit 1713, 3% of 57111 instances)
    CHECK scan_shift PASS 8 of 8 chains deliver the pattern (8867 flops, longest 1254, 1382 cycles)
    CHECK utilization PASS starting 45.95 %, final 50.88 % (placed 49.72 %) (target 46 +/- 1 points at the start)
    CHECK vt_share PASS 2.44 % SLVT of 57091 cells (limit 32 % for the 800 MHz database)

``frozen`` found 0 changes in the base layers, ports, pins, pin order,
outline, clock tree and layers V7, M8, V8, M9 and V9 of each database against
the 1.2 database of its clock, with 0 cells added, removed, resized or moved
and 49 nets rerouted. ``equiv`` proved each patched netlist against the
synthesized 1.3 RTL, and ``rtl`` against the 1.3 RTL. The locked testbench
ran unchanged on the RTL and on both patched netlists (``bench``,
``gatesim``), and the STITCH_CONTROL testbench counted for coverage and
mutants (lines 100%, branches 99.8%; 99.6% and 99.3% by the locked bench
alone).

The sign-off command's figures (``build/signoff/NAME/report.json``):

=====================================  ==================  ==================
Figure                                 770 MHz             800 MHz
=====================================  ==================  ==================
Setup WNS func, SS / TT / FF (ps)      105.6 / 257.6 /     56.9 / 235.6 /
                                       324.2               302.3
Setup WNS shift, SS / TT / FF (ps)     167.2 / 466.1 /     118.5 / 417.4 /
                                       631.5               582.8
Hold WNS, SS / TT / FF, both modes     15.4 / 10.8 / 4.9   15.4 / 10.8 / 4.9
(ps)
Setup TNS (ps)                         0                   0
Placed cells                           57,091              57,091
Cell area (um2)                        8,027.8             8,027.8
Wire length (um)                       501,961             501,959
Workload power at TT (mW)              99.4                101.6
- standard cells                       8.8                 9.1
Static IR drop VDD / VSS               1.18% / 1.21%       1.21% / 1.24%
DRC markers, LVS opens and shorts      0, 0, 0             0, 0, 0
Clock skew, port skew (ps)             20.6, 9.1           20.6, 9.1
Cells touched against 1.2              0                   0
=====================================  ==================  ==================

3. Against release 1.2
======================

The functional setup at SS is unchanged at 770 MHz (105.6 ps) and at
800 MHz (56.9 ps). The shift setup at SS fell by 16.9 ps at both clocks, on
the same worst path as in 1.2, from ``rst_n`` through the synchronizers'
bypass to ``u_back.u_trace_buffer.g_entry[4].control[0]`` (184.1 to 167.2 ps
at 770 MHz). The patch takes the new register's reset from the bypass's
output net (``_1441_``), which adds a spare AND2 in the register block and
its wire to that net. A tap on one of the buffered copies of the reset near
the register block would have left the path as it was. It was not tried.
Hold at FF fell from 6.1 to 4.9 ps and stays met.

4. Worst setup paths
====================

The ten worst setup paths of ``clk`` at SS, in the flow's own timing of the
patched databases (``flow/stitch_loop.tcl``'s extraction, ``report_checks``
by end), are those of release 1.2 (run 19, section 3). The patch touches none
of them:

====  ==========================================  ===============================================  ==========  ==========
Path  Start                                       End                                              770 MHz     800 MHz
====  ==========================================  ===============================================  ==========  ==========
1     back end ``s5_bytes[140]``                  predecode, decoder 9 ``decoded_fixed_end[2]``    96.6        47.9
2     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[21]``          102.3       53.6
3     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[0]``           104.8       56.1
4     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[6]``           105.0       56.3
5     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[26]``          105.1       56.4
6     boundary marker ``octet_code_held[62]``     cut control, ``record_pending``                  105.7       57.0
7     redirect queue ``tail[1]``                  micro-TLB, ``second_version[9]``                 108.6       59.9
8     back end ``s5_bytes[140]``                  predecode, decoder 8 ``decoded_fixed_end[2]``    109.7       61.0
9     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[1]``           110.1       61.4
10    redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[2]``           110.3       61.6
====  ==========================================  ===============================================  ==========  ==========

These figures were read on the patched databases of the first patch (22
spares), before the buffer was added, which lies off these paths.
Run 23, section 4, gives them again on the released databases.

5. Not made
===========

The release runs of 1.3 (``signoff run --release`` on both configurations)
were not made in this run's session, so release 1.3 has no commit yet. The
STITCH_CONTROL testbench gained one register read after this run's commit
(aba902b), which passes on its own run but did not take part in this run.

Both were made later: run 23 is a second closing run on commit 7ac6bb9, which
carries that read, and the release runs followed it.

