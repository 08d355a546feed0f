..
   ============================================================================
   21_patch_stitch_control.rst
   STITCH_CONTROL made on metal alone on both 1.2 databases
   ============================================================================

=====================================================
Run 21: the metal-only patch of release 1.3
=====================================================

1. Run
======

``make patch`` rebuilt release 1.2's databases from that release's commit
into ``build/base`` (``make base``, 5 minutes), checked them against the
committed digests, and applied ``flow/patch.tcl`` to the 770 MHz and the
800 MHz database:

::

    CHECK base_digest PASS restharrow_ifu matches release 1.2, 770 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    CHECK base_digest PASS restharrow_ifu matches release 1.2, 800 MHz (198 hashes, 477179 components, 58687 nets, 2 special nets)
    Patch: 23 spares wired, 6 loads moved

The first patch wired 22 spares, and its logic passed at once. The second
closing run (run 22) found its flop's output over the slew limit at SS: the
spare flop drove the 100 um to cluster ``s1`` itself, and the NOR2 there saw
378 ps against 320. The spare ``BUFx4`` of cluster ``r2``, beside the flop,
now drives that wire. The figures below are those of the patch with the
buffer.

Before routing, the patched netlist was proved equivalent, register by
register, to the synthesized 1.3 RTL by the sign-off command's ``equiv``
check (6 of 6 items, with ``structure`` passing too). The router then wired
the changed nets with no violation left.

2. The patch
============

The register is the spare flop ``spare_r2_SDFHx1_30``, already on the ``clk``
tree and on a chain, whose data input leaves its tie net. Its output feeds
the write select, the read-data term and a spare buffer beside the next
flop's scan input, and the buffer drives the bit to the stitch decision.
The logic was mapped onto the spares by hand from the base's own nets, which
keep their synthesis names, as listed in the following table.

=========================  ============================================  ==============================================
Function                   Spares                                        Base nets tapped
=========================  ============================================  ==============================================
address 0x0030             AND2 x3, NOR2 x2, NAND2 x2, OR2 (r1, g26)     bits 15:8 clear, bits 1:0 clear, held address
                                                                         bits 7 to 2
write select and reset     OR2 x2, NOR2, AOI22, AND2 (r2)                access valid, write, write data bit 0, reset
read data bit 0            AND2 (g26), INV, AO21 (r2)                    read data bit 0 before the response register
error                      AND2 (r2)                                     access error before the response register
stitch decision            BUFx4 (r2), AND2, NAND2, NOR2, AO21x2 (s1)    the compare's three partial terms, hit2,
                                                                         stale2
=========================  ============================================  ==============================================

The spare AO21x2 of cluster ``s1`` takes over every load of the decision's
final AND (``_2186_``), which stays in place with its output open. Its
inputs are the 7-bit compare term, the AND of the other 5 bits with hit2 and
!stale2, and the bypass (the bit AND hit2 AND !stale2), so the compare's
latest term still passes one gate to the decision, as before.

``flow/patch_record.py`` compared each base DEF with its patched DEF:

====================  ====================================  ====================================
Figure                770 MHz                               800 MHz
====================  ====================================  ====================================
Spares used           23: AND2x2 4, AND2x4 3, AO21x1 1,     the same
                      AO21x2 1, AOI22xp5 1, BUFx4 1,
                      INVx1 1, NAND2x1 1, NAND2xp5 2,
                      NOR2x1 2, NOR2xp67 2, OR2x2 2,
                      OR2x4 1, SDFHx1 1
Cells added, moved,   0                                     0
resized, swapped
Nets rerouted         49, of which 22 new                   49, of which 22 new
Shapes added /        V1 147/126, M2 266/226, V2 180/106,   the same within a few shapes on M2
removed by layer      M3 156/87, V3 54/5, M4 55/5,          to V3
                      V4 36/2, M5 52/5, V5 22/2, M6 24/6,
                      V6 26/10, M7 13/5
Layers unchanged      V7, M8, V8, M9, V9 (M1 only gains     the same
                      the landings of the new V1 vias on
                      cell pins)
====================  ====================================  ====================================

The rerouted nets are the 22 new ones, the 5 tie nets that lost loads, the
spare flop's scan output, and 19 base nets that gained a load: the held
address bits 7 to 2, write and write data, access valid, reset, the two
decode terms of the address, the read data and error terms, and the stitch
decision's terms, hit2, stale2 and its old output.

3. Stitch loop
==============

``make stitch-loop`` times the loop at SS with ``clk`` at 1.25 ns on each
database. The worst ends through the decision:

========================================================  ========  ==========  ========  ==========
Path                                                      770 base  770 patch   800 base  800 patch
========================================================  ========  ==========  ========  ==========
``version_second[9]`` to ``replay_valid``                 170.9     204.7       170.9     204.7
``version_second[9]`` to ``restore_pointer_held[2]``      171.4     205.2       171.4     205.2
``version_second[9]`` to ``restore_pointer_held[3]``      172.6     206.5       172.6     206.5
``version_second[9]`` to ``restore_pointer_held[0]``      173.1     207.0       173.1     207.0
new bit to ``restore_pointer_held[2]``                    n/a       255.6       n/a       255.5
new bit to ``replay_trace_start``                         n/a       261.5       n/a       261.3
========================================================  ========  ==========  ========  ==========

The compare's paths gained 34 ps with the spare AO21x2 in place of the base's
AND3x2, which was not broken down further. The path from the new register is
timed as an ordinary single-cycle path, with no exception, and keeps 255.6 ps
with the buffer (157.8 ps without it, when the flop drove 22.8 fF over the
100 um itself).
