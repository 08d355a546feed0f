..
   ============================================================================
   36_channel_registers_rf800.rst
   Write-data registers in the channels, wider channels, routed
   ============================================================================

=========================================================
Run 36: registers in the channels, routed, third try
=========================================================

1. Cause and fix
================

After run 35 the edges over the derated capacity stood inside C next to its
pin edge, where bank 5's write data from registers in fetch control dropped
to the pins of a register file whose pins face east, on top of the crossings
on M6. Section 6.7 of the specification plans each bank's slice between its
two halves. The placer had no reason to put it there: a write-data register
takes its data from the fill unit in the west and drives the two halves'
pins in the channel, and any place between costs the same wire, so it went
to the free room in the south of fetch control.

Two fixes went in together at commit 5cba114.

* Each bank's 64 write-data registers are fixed in its channel, around the
  mid-height of its two halves, with the half-bit flop of run 34 in the
  middle row (``flow/anchors.tcl``). The hook runs after the taps are placed
  and takes for each register the first free place in its row, with one
  register's width left free after it, so that the block keeps about the
  pin density of the cells around it. The data then crosses the register
  files as fill data and drops to the registers in the channel, which has
  every layer.
* The channels take the registers, 23 um\ :sup:`2` a bank, and are widened
  from 4.9 and 9.9 um to 5.9 and 12.1 um between the halos. The logic
  regions scale to 5.05, 21.30, 35.67 and 2.57 um.

The run is ``make grade-rf800`` at commit 5cba114 and 8 threads, the
delivered database of the derivative. The same placement was first seen at
global route in a copy of the build at 4 threads.

2. Other forms read
===================

The global route proved sensitive to the channel widths. The forms read at
global route on copies of the build are listed in the following table with
their edges over the derated capacity, so that the margin of the chosen one
is plain.

===========================================================  ========================
Form                                                         Result
===========================================================  ========================
Run 35, channels 5.9 and 12.1 um                             2 edges (inside C)
Run 35, channels 5.9 and 12.9 um                             6 edges
Run 35, channels 5.9 and 13.9 um                             no M9 offset feeds every
                                                             rail segment, stopped
Run 35, channels 5.9 and 12.1 um, fetch control 20 um        no M9 offset, stopped
Run 35, placer routability at 80% of the tracks              17 edges
Registers fixed before the taps, channels 4.9 and 9.9 um     two taps off their rows,
                                                             placement check failed
Registers fixed after the taps, packed, channels 4.9, 9.9    8 edges
Registers fixed after the taps, packed, channels 5.9, 12.1   1 edge (east channel,
                                                             vertical, at bank 5's
                                                             registers)
Registers spaced, channels 5.9 and 12.1 um (this run)        0
Registers spaced, channels 6.9 and 12.1 um                   10 edges
===========================================================  ========================

Two of them were stopped by the grid script's own check (section 6.7 of
the specification): at those widths no M9 offset puts a stack of each net on
every rail segment between macros. The chosen form is the only one read
with no edge over the derated capacity, and a neighbour at 1 um more in the
west channel has ten, so the floorplan holds its routing gate with little to
spare.

3. Before and after
===================

The flow's figures are given in the following table (``make GRADE=rf800``
``timing``, ``congestion``, ``report-grt``, ``report-final``,
``utilization``, ``stitch-loop``).

==================================  =======================  =======================
Figure                              Run 33                   Run 36
==================================  =======================  =======================
Placed slack at SS, 1250 ps         33.3 ps                  39.1 ps
Edges over the derated capacity     6                        0
Router's overflow on M6             23                       0
Tightest area                       110% (east channel)      114% (east channel)
Setup WNS func SS, global routes    not read                 39.4 ps
Detailed-route violations           not routed               0
Setup WNS func / shift SS, final    not routed               60.8 / 109.0 ps
Hold WNS SS / FF, final             not routed               4.3 / 5.3 ps
Register skew of clk, SS, final     not routed               30.0 ps
Port registers from the mean, SS    not routed               13.4 ps
Stitch loop at SS                   454.6 ps (placed)        243.2 ps (routed)
Hold buffers, final                 not routed               2,919
SLVT share, final                   not routed               3.15%
Cell area, final (um2)              not routed               8,236.1
Placed density, west band / fetch   53.2 / 57.1 / 52.2 /     53.7 / 53.0 / 56.8 /
/ west channel / east channel /     54.0 / 58.2 / 46.4%      55.4 / 58.1 / 47.1%
decode / east band
==================================  =======================  =======================

M6 over the sub-columns carries 36 to 39% of its tracks on the global
routes, and 39.0% over the tag column. The hold buffers are 2,919: 520 at
macro inputs, 88 at scan inputs, 893 behind input ports and 1,418 between
registers, against the compact derivative's 2,895 (336, 77, 937, 1,545).
The macro inputs take 184 more, for 16 more macros.

Hold at SS keeps 4.3 ps on the flow's extraction after a repair with 15 ps
in hand, against 22.7 ps in the compact derivative. The repair was run as in
1.5; the capped passes of run 25 were not tried.

The grid generator left 31 short M9 pieces of VDD (1.6 by 1.13 um, with
0.04 um links) between x = 3.56 and 5.24 um, over the height of the tag
column, west of the first full strap. They are joined to the grid, the
sign-off grid check passes, and they appear in the abstract's VDD pin. Their
cause was not found.

4. Sign-off of the database
===========================

``signoff run signoff/restharrow_ifu-rf800.toml -j 8`` on this database
(commit 5cba114, the views copied from ``make handoff-rf800``) passed 28
checks in 1,323 s. It failed ``record``, since ``runs/signoff.csv`` had no
row for the configuration yet, and stopped ``power`` and ``ir`` before they
computed anything:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 100 s
   PASS  slack        36 of 36 items passed, 346 s
   PASS  clocks       16 of 16 items passed, 1321 s
   ERROR power        0 of 1 items passed, 900 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 900 s
   figures: ... setup_slack_ns=0.072252 hold_slack_ns=0.002668 ...

The derivative's locked limits keep the power estimate of
``fakeram_256x64`` from the compact derivative's, and the derivative has no
such macro. The power check takes every estimate as a macro of the layout
and stops. Power and IR drop of the derivative are therefore listed in
``signoff/pending``, and ``make GRADE=rf800 power-ir`` stands in: vectorless
cell power at TT (input activity 0.1 a clk period), the locked estimates of
the macros, and the static drop of both nets fed along their M9 pins. Read
on the compact derivative of release 1.5 first, it gave 114.9 mW and a
worst drop of 1.85%, where the sign-off command's workload gave 101.6 mW and
1.53%, so it reads high. On this database it gives the following:

.. code-block:: text

   power: cells 126.6 mW (internal 114.8, switching 8.2, leakage 3.640), 28 macros 38.0 mW, total 164.6 mW
   ir: VDD fed at 204 points, worst drop 17.51 mV (2.50% of 0.70 V)
   ir: VSS fed at 204 points, worst drop 17.98 mV (2.57% of 0.70 V)
   CHECK power_ir PASS worst static drop 2.57% (limit 3%), total power 164.6 mW vectorless

The stand-in fails at a limit of 2% and on a macro without an estimate.
The cells' vectorless power is 50 mW above the compact derivative's, most
of it the register files' own internal power at the default activity, and
the drop has 0.4 point in hand against the limit on this estimate. Hold
keeps 2.7 ps at its worst corner in the sign-off command's timing.
