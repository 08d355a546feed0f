..
   ============================================================================
   09_closing_run.rst
   Clean rebuild and whole sign-off of both databases
   ============================================================================

==================================================
Run 09: closing run of the 770 MHz database
==================================================

1. Run
======

Commit 93d112e was cloned beside the locked limits into an empty folder, with
an empty ``build`` and an empty home folder, and
``make signoff SIGNOFF_ARGS="-j 8 --record"`` was run once. It rebuilt
synthesis, the layout to GDS, the 800 MHz ECO (run 10) and the hand-off views
of both databases, then ran the sign-off command whole on both configurations
and the project's own checks on both databases. The flow to GDS took 3.5
minutes on four threads, the sign-off of each database about 20 minutes on
eight, and the whole target 55 minutes. The rebuilt 770 MHz database equals that of run 08: its DEF is the
same file byte for byte, because the outline, now a flow setting, has the
figures that run 08 derived.

2. Changes since run 08
=======================

The RTL, the flow scripts and the constraints that shape the layout are those
of run 08. What changed is listed below.

- The bench catches the survivors of both mutant draws that change port
  behaviour (``test=straddle``, ``test=crossing``, ``test=resets``).
- The outline is a flow setting at the freeze figures, and the floorplan check
  holds the DEF to it.
- The sign-off configuration shares its implementation entries with the 800 MHz
  one, and ``runs/signoff.csv`` is written by this run.

3. Results
==========

The sign-off report ended with these lines, among others:

::

    PASS  slack        36 of 36 items passed, 253 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  lvs          7 of 7 items passed, 269 s
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  coverage     3 of 3 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 1090 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 3 set aside)
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS restharrow_ifu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are listed in the following table, beside run 08.

=====================================  ==============  ==============
Figure                                 Run 08          Run 09
=====================================  ==============  ==============
Setup WNS func SS / TT / FF (ps)       32.7 (SS)       32.7 / 207.6 /
                                                       296.9
Setup WNS shift SS / TT / FF (ps)      n/a             154.8 / 454.0 /
                                                       620.0
Hold WNS SS / TT / FF (ps)             8.0 (worst)     19.5 / 14.4 /
                                                       8.0
Setup TNS (ps)                         0               0
Static IR drop VDD / VSS (%)           1.18 / 1.52     1.18 / 1.52
DRC markers / LVS opens and shorts     0 / 0           0 / 0
Cells (synthesized / placed)           49,322 /        49,322 /
                                       59,743          59,743
SLVT share (flow report)               1.44%           1.44%
Die (um, um2)                          152.388 x       152.388 x
                                       211.680         211.680, 32,257.5
Register skew, clk at SS (ps)          24.1 (flow)     25.5 (sign-off)
Power of the workload, TT (mW)         99.3            99.3
Mutants, all / control                 83.3% / 90%     93.3% / 100%
Coverage, lines / branches             error           100% / 99.75%
=====================================  ==============  ==============

The hold buffers of the database were counted by the ends that they serve
(``make report-final``): 5,937 in all, 142 at macro inputs, 4,366 at scan
inputs, 1,043 behind input ports and 386 between registers.

4. Worst setup paths
====================

The ten worst setup paths at the slow corner, as the ECO's first round read
them on this database, are listed in the following table. Both ends of each
are registers, so the slack at 1.2987 ns is 48.7 ps above that at 1.25 ns.
Every one runs from a length decoder of the predecode unit to the octet code
register of the boundary marker, in the decode region. They are the starting
list of the 800 MHz ECO (run 10).

====  =====================  ========================================  =========  =======
Path  Start                  End                                       1.2987 ns  1.25 ns
====  =====================  ========================================  =========  =======
1     predecode, decoder 0   boundary marker, ``octet_code_held[2]``   22.6       -26.1
2     predecode, decoder 10  boundary marker, ``octet_code_held[32]``  23.9       -24.8
3     predecode, decoder 10  boundary marker, ``octet_code_held[37]``  23.9       -24.8
4     predecode, decoder 10  boundary marker, ``octet_code_held[35]``  24.2       -24.5
5     predecode, decoder 10  boundary marker, ``octet_code_held[39]``  24.9       -23.8
6     predecode, decoder 10  boundary marker, ``octet_code_held[33]``  26.6       -22.1
7     predecode, decoder 10  boundary marker, ``octet_code_held[36]``  28.3       -20.4
8     predecode, decoder 8   boundary marker, ``octet_code_held[34]``  28.6       -20.1
9     predecode, decoder 0   boundary marker, ``octet_code_held[1]``   29.0       -19.7
10    predecode, decoder 0   boundary marker, ``octet_code_held[3]``   29.8       -18.9
====  =====================  ========================================  =========  =======

The slack is that of the ECO round's extraction, which reads about 10 ps less
than the sign-off command (22.6 ps against 32.7 ps for path 1 at 1.2987 ns).

5. Open and not checked
=======================

Nothing of the sign-off command is open. Two mutants of the "all" draw
survive, and neither changes what the ports show, so no bench check can catch
them. In ``ifu_cut_control`` the constant 11 that selects the last
instruction start of an uncut window becomes 15, but such a window's last
start is always at byte 17 or later (an instruction of at most 15 bytes must
reach byte 32), so a higher start always decides. In ``ifu_csr_bridge`` the
reset of the request synchronizer is stuck at 0, but every reset also clears
the settle, armed and acknowledge flops, which hold the bridge until both
synchronizer stages have been loaded again. Power and IR drop rest on the
specification's macro power estimates, and every path through a macro on its
typical-only view derated by 10%.
