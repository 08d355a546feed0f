..
   ============================================================================
   24_first_run_900.rst
   First placed and routed run of the 900 MHz grade
   ============================================================================

==============================================
Run 24: the first 900 MHz run, path by path
==============================================

1. Run
======

``make GRADE=900 final`` at commit eabeda0, with the flow settings of
release 1.3 and 8 threads. Synthesis targeted 1111.1 ps into
``build/flow900/synth``. The placed database has scan flops, the clock
gates, 5% OCV, the 39 ps setup uncertainty and the 698 spares of the plan
(specification, section 5.6). The run went on to detailed routing and the
finish in the same call, so its global routes were read after the fact
(section 4).

The synthesized netlists of the two periods are given in the following
table. The 770 MHz one, rebuilt at this commit, is byte-identical to that of
run 23.

====================  ===============  ===============
Figure                770 MHz          900 MHz
====================  ===============  ===============
Cells                 49,338           49,235
Registers             8,829            8,829
Cell area (um2)       13,869.9         13,909.0
Layout estimate       met, 0 ps        missed by 11 ps
====================  ===============  ===============

The cell counts are synthesis's own, with the macros and clock gates. The
sign-off command counts 49,318 cells in the 770 MHz netlist.

2. Path groups
==============

``make GRADE=900 path-groups`` (``flow/path_groups.tcl``, commit 1a3a131)
lists every setup end within 150 ps of failing at SS, on the placed
database with ideal clocks and on the routed one extracted, and sorts it by
the groups of the specification, section 6.5. The following table gives the
ends and the worst slack of each group in func (ps).

============================  ===============  ===============
Group                         Placed           Routed
============================  ===============  ===============
stitch loop                   0                1, 146.9
bank read through rotator     0                10, 120.0
predecode from ``s5_bytes``   1, 127.6         323, 47.7
predecode into marking        13, 127.0        109, 28.8
redirect queue to micro-TLB   51, 106.9        69, 30.5
cut control                   60, 35.0         97, 43.1
input ports                   15, 122.5        180, 41.1
output ports                  2, 134.3         3, 60.7
tag read                      0                93, 88.4
other                         6, 109.6         208, 43.5
============================  ===============  ===============

In shift no end came within 150 ps. The worst shift path is the reset
bypass from ``rst_n``, at 194.2 ps against its bound of 1298.7 ps in the
flow's extraction and 209.6 ps in the sign-off command's.

The groups read as follows.

- *Predecode into marking.* From a decoder's registered outputs
  (``decoded_wide``, ``decoded_modrm_part``) through the boundary marker's
  octet merge into ``octet_code_held``. It is the worst group once routed,
  since the decoders spread over the east half and the marker's merge
  gathers from all 32.
- *Redirect queue to micro-TLB.* From ``sequential_address``,
  ``replay_address`` and the queue's ``issue_address`` and ``tail`` through
  the 16-entry compare into the micro-TLB's second-page registers. The
  compare is a wide AND-OR tree whose read muxes sit in one column of the
  west region.
- *Predecode from s5_bytes.* The length decoders' first stage, with the
  most ends (323) within 150 ps and none under 47 ps.
- *Cut control.* From ``s8_boundary`` through the restart address adder
  into ``restart_address``: the worst group at placement (35.0 ps), which
  the tree and routing did not make worse.
- *Input ports.* ``snoop_valid`` into the snoop unit's page register and
  ``redirect_valid`` into the queue, each after its 50% and 45% budget.
- *Stitch loop and bank read.* 146.9 ps and 120.0 ps, well clear.

No group failed, so no fix was made to any of them. The worst routed path
in the flow's extraction had 28.8 ps.

3. Sign-off timing
==================

``signoff run signoff/restharrow_ifu-s900.toml --only timing`` on the
routed database passed all eight timing checks. Its figures are given in
the following table, beside those of release 1.3 at 770 MHz (run 23).

==================================  ====================  ====================
Figure                              Run 24, 900 MHz       1.3, 770 MHz
==================================  ====================  ====================
Setup WNS func SS / TT / FF (ps)    37.9 / 188.6 / 253.9  105.6 / 257.6 / 324.2
Setup WNS shift SS (ps)             209.6                 167.2
Hold WNS SS / TT / FF (ps)          32.4 / 17.3 / 7.1     15.4 / 10.8 / 4.9
Register skew, ``clk`` at SS (ps)   31.4                  20.6
Port registers from the mean (ps)   15.0                  9.1
==================================  ====================  ====================

The worst func path at SS is that of the predecode group,
``decoded_modrm_part[1]`` of decoder 24 into ``octet_code_held[98]``. The
worst shift path is the reset bypass, ``rst_n`` into the snoop unit's page
register.

4. What it left
===============

The tree is balanced with no skew on purpose. Still the routed clock came
out 31.4 ps apart at the registers and 15.0 ps at the port registers,
against 20.6 ps and 9.1 ps in release 1.3, because the tree's wires were
routed through a more crowded layout.

Global routing ended with 32 edges over the derated capacity, by one track
each, all on M6 in one column at x = 15 um between y = 84 um and 97 um. The
cells under it are the micro-TLB's read multiplexers (about 290 AO32 cells of
the 721 micro-TLB cells in that window), which the repair after placement
had widened. Detailed routing ended with no violation, but the run broke the
rule that routing starts only with no overflow. Run 25 mends that at its
cause and takes the place of this run.
