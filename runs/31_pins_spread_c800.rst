..
   ============================================================================
   31_pins_spread_c800.rst
   Derivative with the short edges' pins spread, routed and signed off
   ============================================================================

===================================================
Run 31: the derivative with spread pins, routed
===================================================

1. Cause and fix
================

In run 30 the pin placer packed the 86 pins of the register port into 14.6
um of the 139.9 um north edge, and the clock, reset and test pins into the
middle of the south edge, as in the 1.4 databases. The derivative's pins are
to be spread along its shorter edges. The flow now fixes the pins of both
short edges before the pin placer runs (``flow/pins_spread.tcl``, commit
025f107): evenly over the core's width, 1.58 um apart on the north edge and
6.78 um apart on the south edge, each on an M5 track, in the order of the
mean x of the cells that each pin serves after the first global placement.
The west and east edges stay with the pin placer in their interface thirds.
It is a setting of the derivative alone.

The run is ``make GRADE=c800 final`` at commit 025f107 and 8 threads. The
same placement was seen first at global route in a copy of the build, and
again in CI at 4 threads, with the same placed slack (119.0 ps). This is the
derivative's database: its digest, views and picture were committed in
4d4a851.

2. Before and after
===================

The flow's figures are given in the following table.

==================================  =======================  =======================
Figure                              Run 30                   Run 31
==================================  =======================  =======================
Placed slack at SS, 1250 ps         109.4 ps                 119.0 ps
Edges over the derated capacity     0                        0
Tightest area                       102% (channel)           103% (channel)
Detailed-route violations           0                        0
Setup WNS func / shift SS, final    54.2 / 143.7 ps          38.6 / 94.3 ps
Hold WNS SS / FF, final             22.2 / 8.5 ps            25.6 / 10.3 ps
Hold buffers, final                 2,967                    2,895
SLVT share, final                   2.93%                    1.12%
Cell area, final (um2)              8,099.8                  8,133.3
==================================  =======================  =======================

The shift-mode slack fell by 49 ps. Its worst path is the reset bypass from
``rst_n`` into the redirect queue's ``issue_address[46]``, which now ends in
three hold delay cells (114 ps) that the repair put there for the redirect
inputs' hold. It keeps 91 ps at SS against the 1.25 ns bound in the
sign-off command's timing. The hold buffers are 2,895 (336 at macro inputs, 77 at scan inputs,
937 behind input ports, 1,545 between registers), against 3,015 in the 900
MHz database, with hold repaired as in 1.4 and 15 ps in hand. The capped
repair passes of run 25 were not used: the stock repair already placed fewer
buffers than the 900 MHz database, and hold is met at every corner.

3. Sign-off of the database
===========================

``signoff run signoff/restharrow_ifu-c800.toml -j 8`` on this database at
commit 8608a31 passed 30 checks in 1,278 s and failed only ``record``, as in
run 30:

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL restharrow_ifu-c800 (not signed off): 30 passed; failed: record

Its figures were setup slack 46.5 / 211.8 / 289.2 ps at SS / TT / FF in
func and 91.2 / 408.9 / 577.8 ps in shift, hold 22.7 / 17.1 / 9.9 ps,
register skew 24.5 ps, port registers 10.7 ps from the mean, IR drop 1.21%
on VDD and 1.53% on VSS, 101.6 mW on the workload at 1.25 ns, 58,727 cells
and 497,552 um of wire. The closing run (run 32) signs it off with its
record.
