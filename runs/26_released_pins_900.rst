..
   ============================================================================
   26_released_pins_900.rst
   900 MHz run on the released pins, with slack in hand during repair
   ============================================================================

==========================================================
Run 26: the 900 MHz database on the released pins
==========================================================

1. Cause
========

The first whole sign-off of run 25's database (``signoff run
signoff/restharrow_ifu-s900.toml -j 8`` at commit 61db9cd) passed 29 checks
and failed two:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 203 s
           fail pins: 1016 changes: clk (was M5 39.168 0.0 39.192 0.084,
                is M5 34.848 0.0 34.872 0.084), ...
           fail pin_order: 830 changes: ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for restharrow_ifu-s900

The record has no row until a run with ``--record``, which the closing run
makes. The pins failed because the flow's pin placer had placed them anew for
the 900 MHz layout, inside the same interface regions (``flow/pins.tcl``) but
not at the places of the 1.3 770 MHz database, which the grade must keep.

2. Fixes
========

Pins. The grade fixes every signal pin where the committed abstract of the
1.3 770 MHz database (``views/770/restharrow_ifu.lef``, which the sign-off
command holds equal to the rebuilt one) has it, with the same layer and
shape (``flow/pins_fixed.tcl``, ``PIN_LEF``). It runs before the pin placer,
after the chains are stitched on the first placement, so the pin placer has
none left to place.

Margins. With the released pins alone the flow's own timing fell to 21.6 ps
of setup at SS and -0.5 ps of hold at FF, on ``tlb_fill_version[10]`` into
the micro-TLB's ``pending_version[10]``, whose input buffer drives 11 fF of
wire. The hold repair had met its 10 ps margin on global routes, and
extraction took 10.5 ps. Repair after the tree and on global routes now
keeps 20 ps of setup and 15 ps of hold in hand over its estimates
(``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``), so that it sizes and swaps
the critical cones ahead of routing and pads the fill inputs beyond what
extraction takes. Both fixes are in commit 03287ff.

3. Before and after
===================

The flow's own figures are given in the following table.

==================================  =======================  =======================  =======================
Figure                              Run 25                   Released pins alone      Run 26
==================================  =======================  =======================  =======================
Placed timing at 1111.1 ps          26.4 ps                  not read                 64.8 ps
Global-route edges over the         2                        0                        0
derated capacity
Detailed-route violations           0                        0                        0
Setup WNS func SS (ps)              35.5                     21.6                     52.0
Setup WNS shift SS (ps)             203.9                    146.4                    191.8
Hold WNS SS / FF (ps)               30.5 / 9.3               11.1 / -0.5              17.2 / 3.2
Register skew, ``clk`` at SS (ps)   22.4                     18.3                     19.7
Port registers from the mean (ps)   9.4                      9.3                      10.2
Cells (hold buffers)                56,996 (2,642)           56,428 (2,195)           56,346 (2,168)
SLVT share                          3.65%                    1.74%                    3.58%
Cell area (um2)                     8,045.5                  8,002.0                  7,987.1
Wire length (um)                    504,107                  505,246                  502,129
==================================  =======================  =======================  =======================

The run with the released pins alone was made in a scratch build folder,
with the pin change of commit 03287ff and the margins of release 1.3, and is
kept only as these figures. Run 26 was built twice, at
6 and at 8 threads, to the same digest.

The path groups of run 26 in func at SS (``make GRADE=900 path-groups``,
ends within 150 ps, worst slack in ps) are given in the following table.

============================  ==========  ==========
Group                         Placed      Routed
============================  ==========  ==========
predecode from ``s5_bytes``   19, 110.1   334, 61.7
predecode into marking        61, 83.3    95, 56.4
redirect queue to micro-TLB   69, 83.2    69, 55.8
cut control                   46, 69.7    67, 62.8
input ports                   20, 119.0   130, 53.3
output ports                  0           3, 71.2
tag read                      0           40, 113.9
other                         8, 64.8     88, 64.0
============================  ==========  ==========

The stitch loop and the bank read have no end within 150 ps.

4. Sign-off
===========

``signoff run --only timing,frozen`` on run 26 passed ``frozen`` (4 of 4:
ports, pins, pin order and outline as in the 1.3 770 MHz database) and
``slack``, with setup at 59.5 / 190.3 / 247.3 ps in func and 191.5 ps in
shift at SS, and hold at 15.0 / 8.4 / 2.5 ps at SS / TT / FF. It failed
``electrical`` on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 200 s
           fail slew/func/SS: 1 pins over; worst hold7710/Y 0.3467 ns (at most 0.32)

``hold7710`` is an HB1xp67 delay cell that the hold repair on global routes
put on three ``wmask_in`` pins of a page-version macro (copy 1, half 1). Its
output met 320 ps on the estimates and had 347 ps once extracted. Run 27
takes that up. The remaining timing checks were stopped once run 27 was
ready, and the slack figures are read from the command's own tables.
