..
   ============================================================================
   38_cut_rule_layouts.rst
   Five databases laid out again after the cut rule mend
   ============================================================================

=============================================================
Run 38: the five databases laid out again from the mended RTL
=============================================================

1. Cause
========

A cut window is decoded with its bytes from page_bytes on at zero, and the
unit kept every start that ended in the page. The length-1 result of an
invalid or over-long encoding can rest on one of the zeroed bytes: a C4 on
the last page byte read a map of 0 and was kept as a 1-byte invalid
instruction, and a prefix run whose opcode lay in the next page read opcode
00 with a ModRM, passed 15 bytes and was kept as well. The fix (commit
809a32e) keeps a start only when the bytes that decide its length lie in the
page (Restharrow-IFU guest instruction lengths, section 7). It adds a compare
with page_bytes at each of the 46 opcode positions in stage 5, a selected bit
and a register in each of the 32 decoders, and a term in stage 7 that stops a
walk point at the page end from ending the kept instructions after a start
that was not kept.

Synthesized at 1.2987 ns the netlist has 51,549 cells against 49,318, 32
more registers and 283.8 um\ :sup:`2` more cell area. A first form that
carried the end of the deciding bytes (6 bits a decoder) to stage 6 came to
53,936 cells and was replaced before any layout. No spare plan covers a change
in all 32 decoders, so every database is laid out again on all layers.

2. Flow
=======

Every grade is now laid out from the head of the flow (commit 7f33787): the
patched 1.2 base and the rebuilds of the 900 MHz and compact databases from
their release commits are gone, and the 800 MHz database is the timing ECO
of the new 770 MHz one. Each grade fixes its signal pins where the abstract of
release 1.6 has them.

Two stops were met on the way.

* The compact derivative stopped in the power grid: "no M9 offset puts a stack
  of each net on all 9 rail segments". Cutting the rows around the macros
  left 230 pieces of row 0.216 um wide at x = 38.556 um, between two macro
  halos, and no offset of the 10.8 um M9 pitch puts a strap of each net over
  such a piece. ``flow/tapcell.tcl`` now removes pieces narrower than 1.08 um
  with their end caps after the taps, and the offset of 2.7 um then feeds all
  8 segments, as in release 1.5. The option of the tap command meant for this
  (a least row width) left the pieces in place.
* With the pin placer, the derivatives' pins came out in new places (1,898
  pin shapes of the compact derivative's abstract moved). Both derivatives
  were laid out again with their pins fixed from the abstracts of release
  1.6, and all five LEF views then equal the released ones.

3. Results
==========

The following table gives the flow's own figures on the routed databases
(``make report-final``, extracted, SS for setup and FF for hold), at 4
threads. The sign-off figures are in run 39.

=======================  =========  =========  =========  =========  =========
Figure                   770 MHz    800 MHz    900 MHz    Compact    Reg. file
=======================  =========  =========  =========  =========  =========
Cells, synthesized       51,549     51,549     51,659     51,598     52,486
Starting utilization     46.87%     46.87%     46.92%     55.47%     54.78%
Cells, routed            60,860     60,860     61,188     60,875     62,846
Hold buffers             2,521      2,521      2,810      2,585      3,103
Setup WNS, SS (ps)       73.9       25.2       42.3       93.9       70.1
Hold WNS, FF (ps)        14.5       13.5       13.0       10.5       12.9
Skew of ``clk``, SS      24.5 ps    24.5 ps    22.7 ps    28.1 ps    27.7 ps
SLVT share               1.98%      1.93%      2.35%      2.58%      4.92%
Global-route edges over  1          1          7          0          3
the derated capacity
DRC markers              0          0          0          0          0
=======================  =========  =========  =========  =========  =========

Every edge over the derated capacity has free tracks under the full capacity,
and detailed routing ended with no marker on all five. The 800 MHz ECO
(``make eco``) found the 770 MHz database at 1.25 ns with 25.2 ps to spare,
on a path from the replay address to the micro-TLB's second lookup, so its
sizing round changed nothing. Its hold round touched 123 cells behind input
ports (73 threshold swaps to RVT, 50 resized), 123 against the limit of
1,693, and hold at FF went from 12.3 to 13.5 ps.

The rebuilt databases of a clean clone of commit d984bb3 matched all five
digests (run 39).

4. Not done
===========

The register-file derivative's routing gate of release 1.6 (no edge over the
derated capacity) is not met: three edges on M3, each by one track with free
tracks. The 31 short M9 pieces of VDD west of its tag column that run 36
found were not looked for again. The placement was not read by region before
routing, since the floorplans are those of the earlier releases.
