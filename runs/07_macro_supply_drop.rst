..
   ============================================================================
   07_macro_supply_drop.rst
   Static supply drop at the tag macros
   ============================================================================

=========================================
Run 07: supply drop at the tag macros
=========================================

1. Run
======

This run takes the RTL freeze candidate (commit e0c9cb1) from synthesis to
GDS. The floorplan sizes the core from 46% utilization of the synthesized
area at a height of 1.4 times the width, which gives a core of 148.014 x
207.360 um (45.95%) and a die of 152.334 x 211.680 um (32,246.1 um2).

The partial sign-off of the previous database failed static IR drop on both
rails against the specification's 3%:

::

    FAIL  ir           0 of 2 items passed, 670 s
            fail drop/VDD: 4.7591 % (at most 3), 33.3 mV at u_front.u_code_buffer.g_tag_copy[1].g_tag_way[2].u_tag.u_macro (39.013, 157.632)
            fail drop/VSS: 4.68 % (at most 3), 32.8 mV at u_front.u_code_buffer.g_tag_copy[1].g_tag_way[3].u_tag.u_macro (39.013, 149.088)
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9

The new netlist with the old grid gives a final DEF identical to that
database, so these figures are the starting point of this netlist too.

2. Cause
========

Every one of the eight tag macros dropped 32 to 33 mV on one rail, the page
versions 12 to 17 mV, the code buffer banks 6 to 7 mV and the standard cells
at most 10 mV. The M9 straps are not the cause: each is a pin shape over the
whole height of the block, so the analysis holds them at the supply, and a
VDD and a VSS strap cross every tag macro.

The drop lies between M9 and the macro's M4 pins. M8 feeds only the macros,
and at a pitch of 20 rows (5.4 um) a 6 um tag macro had one VDD strap and one
VSS strap, 0.10 um wide (about 4 ohm/um). The seven M5 straps of each net
over the macro met that strap through single-cut stacks of V5, V6 and V7
(about 28 ohm each), and the strap carried the macro's 1.4 mA up to 7 um from
the M9 crossing. The banks (42 um tall) and page versions (33.6 um tall)
meet six to eight M8 straps of each net, which kept them at 6 to 17 mV.

3. Fix
======

The M8 straps in ``flow/pdn.tcl`` now run at a pitch of 4 rows (1.08 um),
with VSS two rows above VDD, and are 0.12 um wide. Each stays in the middle
of a row, 0.055 um from the M8 landings of the rail stacks (the layer's
spacing is 0.04 um). A tag macro now meets five or six straps of each net,
so 35 to 42 stacks share its current, and V7 takes two cuts under the wider
strap. M8 carries no signals, so the denser straps cost routing only the
small M6 and M7 landings of the added stacks over the macros (0.7% of the
global-route capacity).

The M9 straps and their pin shapes stay as they were. Halving their pitch
would double the M2 to M9 stacks that cut the vertical tracks (run 01),
while the standard cells, which those straps feed, already met the limit.

The sign-off command then read:

::

    PASS  ir           2 of 2 items passed, 455 s
    drop/VDD: 1.2023 % (at most 3), 8.42 mV at u_front.u_code_buffer.g_tag_copy[1].g_tag_way[3].u_tag.u_macro (39.013, 149.472)
    drop/VSS: 1.3539 % (at most 3), 9.48 mV at macro_clock_buffer_20 (21.384, 33.48)

4. Results
==========

The following table compares the two grids on this netlist. Timing comes
from the flow's extraction (``make report-final``), the drop from the
sign-off command, worst instance of each kind.

===================================  =================  =================
Figure                               M8 at 20 rows      M8 at 4 rows
===================================  =================  =================
Drop VDD, worst (mV / %)             33.3 / 4.76        8.42 / 1.20
Drop VSS, worst (mV / %)             32.8 / 4.68        9.48 / 1.35
Drop at tag macros, VDD / VSS (mV)   33.3 / 32.8        8.4 / 8.4
Drop at page versions (mV)           14.3 / 17.4        3.1 / 3.7
Drop at banks (mV)                   6.9 / 7.1          1.9 / 1.9
Drop at standard cells (mV)          3.1 / 10.2         5.2 / 9.5
Power (mW)                           99.3               99.3
Setup WNS / TNS, SS, func (ps)       31.8 / 0.0         76.9 / 0.0
Hold WNS, SS / FF (ps)               18.1 / 4.9         20.9 / 7.3
Setup WNS, SS, shift (ps)            153.7              174.0
Global route overflow                0                  0
Router markers                       0                  0
Cells (no fill, decap or tap)        59,796             60,634
Hold buffers inserted                5,895              6,565
SLVT share                           0.74%              2.08%
Cell area (um2)                      8,119.9            8,194.9
Utilization (cells, taps, macros)    51.20%             51.44%
Die (um)                             152.334 x 211.680  152.334 x 211.680
===================================  =================  =================

The repair on global routes took a different course on the new capacities,
which moved setup slack, hold buffers and cells. Both databases meet timing
at both corners.

5. Not checked
==============

Only the power and IR drop checks of the sign-off command ran on the new
database. DRC, LVS, slack and the remaining checks were not rerun, so the M8
spacing to the rail stacks rests on the geometry above and not on the deck.
The drop of the old grid is the sign-off figure of the identical earlier
database. Macro powers are the specification's estimates, and the drop is
static with ideal supplies at the M9 pin shapes.
