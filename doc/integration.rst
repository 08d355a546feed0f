..
   ============================================================================
   integration.rst
   Notes for integrating the fetch unit into the core
   ============================================================================

====================================
Restharrow-IFU integration notes
====================================

Restharrow-IFU is delivered as a hard block, one instance per core. It sits
between the branch unit and L2 on its west side and the translator on its east
side, with its register port on the north edge and its clock, reset and scan
pins on the south edge. These notes give what the core must provide and what it
must do at the ports. The ports and transfer rules are defined in the
Restharrow-IFU interface.

Five databases are delivered, all laid out from the RTL of release 1.7, the
register-file derivative with a bank wrapper of its own. The A-stepping
database runs at 770 MHz. The B-stepping database at 800 MHz is a timing ECO
of the 770 MHz one and keeps its netlist connections, pins and clock tree
(section 9). The C-stepping database at 900 MHz is laid out on its own in the
same outline and with the same pins (section 10). The compact 800 MHz
derivative and the register-file 800 MHz derivative are laid out in outlines
of their own (section 5). Figures in these notes that were measured on a
layout name their database and the command that produced them. They come
from run 39, the sign-off run of release 1.7, unless marked otherwise.


1. Clocks
=========

The block needs the two clocks listed in the following table.

===========  =====  ==============================================  ===========
Clock        Edge   Period                                          Relation
===========  =====  ==============================================  ===========
``clk``      south  1.2987 ns (A-stepping), 1.25 ns (B-stepping     core clock
                    and both derivatives), 1.1111 ns (C-stepping)
``reg_clk``  north  10 ns                                           asynchronous
===========  =====  ==============================================  ===========

``reg_clk`` needs no phase relation to ``clk``. In shift mode both clocks run
at 10 ns from their own pins. The block builds its own clock tree from each
pin, so the core's tree ends at the block's clock pins.

The block's constraints apply the uncertainties listed in the following table.
The setup uncertainty of ``clk`` is 3% of the 770 MHz period, and it is kept at
39 ps for the databases with shorter periods, where 3% would be 37.5 ps at
1.25 ns and 33.3 ps at 1.1111 ns.

=====================  =============  ============
Clock and mode         Setup (ps)     Hold (ps)
=====================  =============  ============
``clk``, func          39             8
``reg_clk``, func      300            8
both, shift            300            8
=====================  =============  ============

Setup and hold are also derated for on-chip variation, by 5% on cells and nets
and by 10% on the macros, whose timing views are typical only.

The insertion delays below are the mean clock arrival at the block's
registers, as read by the sign-off command on the 770 MHz database. The
registers on port paths are within 11.9 ps of the mean, and the skew over all
registers is 26.4 ps.

=============  ===========  ===========  ===========
Clock          SS (ps)      TT (ps)      FF (ps)
=============  ===========  ===========  ===========
``clk``        374          270          210
``reg_clk``    80           56           43
=============  ===========  ===========  ===========

The mean ``clk`` arrival at SS is also 374 ps in the 800 MHz database, whose
clock tree is that of the 770 MHz one. It is 359 ps in the 900 MHz database,
363 ps in the compact derivative and 334 ps in the register-file derivative.

The timing views of each database (section 8) hold its delays inside their
arcs, so a top level that reads the views needs no latency of its own for the
block's clock pins.


2. Resets
=========

``rst_n`` clears the ``clk`` domain and ``reg_rst_n`` the register port. Both
are active low and asynchronous. Either may be asserted at any time, with no
timing relation to either clock, and the block synchronizes the assertion and
release of each into both domains through two flops. The block's constraints
bound each pin's path to the synchronizers by a maximum delay of one ``clk``
period, with the reset controller's flop taken as driving the pin 100 ps after
its clock edge.

The port handshakes are gated by the synchronized resets, not by the pins. A
reset therefore takes effect at the ports when it takes effect inside, at the
second rising edge of the domain's clock after the pin falls. Transfers
completed at the edges before that are real transfers, which the block accepts
and then discards with the rest of its state. The core must count them as
taken. From that edge every ``ready`` and ``valid`` of the domain, and
``csr_ack`` on ``reg_clk``, is low until two edges after the release.

Each reset must be held low for at least the time listed in the following
table, with both clocks running. The ``reg_clk`` side is the longer chain. It
takes up to three ``reg_clk`` cycles to see a reset of the ``clk`` domain (one
to sample the asynchronous edge, two through the synchronizer) and one more to
end an open register request, which is 40 ns. The minimum doubles that. The
``clk`` side needs at most four ``clk`` edges, under 6 ns.

=================  ===========  ========================  ========================
Reset              Minimum      ``clk`` cycles            ``reg_clk`` cycles
=================  ===========  ========================  ========================
``rst_n``          80 ns        62 at 770 MHz, 64 at      8
                                800 MHz, 72 at 900 MHz
``reg_rst_n``      80 ns        62 at 770 MHz, 64 at      8
                                800 MHz, 72 at 900 MHz
=================  ===========  ========================  ========================

A shorter reset can be missed by the ``reg_clk`` synchronizer, and the register
port can then hang. The reset sequence is as follows.

1. Assert both resets with both clocks running.
2. Hold each reset low for at least 80 ns.
3. Release the resets in either order. ``csr_req`` must be low when
   ``reg_rst_n`` is released.
4. Wait for ``redirect_ready``. The block clears its page-version table in the
   128 cycles after ``rst_n`` is released. Its west ready outputs rise together
   at the 130th ``clk`` edge after the first edge that follows the release, or
   one edge later when the release is too close to that edge to be sampled.

A reset of one domain alone may be applied in the same way at any time. The
outcome at each port, for transfers open when a reset takes effect, is given in
the Restharrow-IFU interface, section 8. After ``rst_n`` every page version
restarts at 0 and the code buffer and micro-TLB are empty. The translator must
then discard every translation and recorded version, because later versions
repeat earlier numbers.

With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins act
directly (section 7).


3. Port timing
==============

A port budget is the share of the period that the outside may use. It applies
to every port of the interface in both directions. An input budget is the
latest arrival of the data after the clock edge, and an output budget is the
time that the outside needs after the data leaves. Both count from the mean
clock arrival at the block's registers (section 1). The minimum delays are 0 on
both sides. The budgets at the three ``clk`` periods are listed in the
following table.

===========================  ===========  =====  ============  ============  ============
Ports                        Clock        Share  At 1.2987 ns  At 1.25 ns    At 1.1111 ns
===========================  ===========  =====  ============  ============  ============
``redirect_*``               ``clk``      45%    584.4 ps      562.5 ps      500.0 ps
``tlb_fill_*``               ``clk``      50%    649.4 ps      625.0 ps      555.6 ps
``fill_*``                   ``clk``      55%    714.3 ps      687.5 ps      611.1 ps
``snoop_*``                  ``clk``      50%    649.4 ps      625.0 ps      555.6 ps
``window_*``                 ``clk``      40%    519.5 ps      500.0 ps      444.4 ps
``invalidate_*``             ``clk``      40%    519.5 ps      500.0 ps      444.4 ps
``scan_in[6:0]``,            ``clk``      50%    649.4 ps      625.0 ps      555.6 ps
``scan_out[6:0]``
``scan_in[7]``,              ``reg_clk``  50%    5,000 ps      5,000 ps      5,000 ps
``scan_out[7]``
``csr_*``                    ``reg_clk``  40%    4,000 ps      4,000 ps      4,000 ps
===========================  ===========  =====  ============  ============  ============

The shares are the same for every grade, but the wires from the core to the
block's pins do not get shorter with the period. At 900 MHz the outside of
each interface loses 75 ps (windows and invalidates) to 103 ps (fill) against
770 MHz. The following table gives the block's own setup slack at SS on each
interface's input and output paths (input / output, ps), so that the core can
see how much of a shortfall outside the block the block could absorb. The
figures are those of ``make port-slack`` (the flow's extraction) on the five
databases of run 39. Both derivatives have the 800 MHz budgets.

==================  =================  =================  =================  =================  =====================
Ports               770 MHz            800 MHz            900 MHz            800 MHz compact    800 MHz register-file
==================  =================  =================  =================  =================  =====================
``redirect_*``      97.0 / 161.2       71.1 / 142.8       44.2 / 100.7       95.7 / 157.7       78.4 / 160.6
``tlb_fill_*``      242.0 / 257.0      206.2 / 234.0      166.6 / 126.3      237.5 / 150.2      136.8 / 204.9
``fill_*``          120.1 / 174.8      99.5 / 154.3       63.2 / 85.7        98.2 / 153.8       91.9 / 113.5
``snoop_*``         160.6 / 188.6      101.0 / 165.5      69.8 / 107.4       124.3 / 172.9      90.0 / 153.5
``window_*``        190.6 / 257.0      162.7 / 221.4      73.6 / 165.4       109.5 / 256.6      88.3 / 250.9
``invalidate_*``    462.6 / 260.2      434.9 / 239.5      253.2 / 195.7      334.4 / 235.8      391.3 / 269.9
``csr_*``           5,536.3 / 5,381.0  5,536.3 / 5,381.0  5,527.9 / 5,420.0  5,498.6 / 5,434.3  5,505.8 / 5,300.3
==================  =================  =================  =================  =================  =====================

The 800 MHz database loses more input slack on its snoop and micro-TLB fill
inputs than the shorter period accounts for (59.6 and 35.8 ps against 24.4
ps), because the ECO's hold round slowed the input buffers of
``snoop_address[20]`` and ``tlb_fill_physical_page[9]`` (section 9).

The block's slack is not a budget that the core may spend. A core whose wires
to the block need more than the 900 MHz shares must shorten them or register
the interface in its own logic. The slack only shows how far a shortfall
would fail.

The scan pins carry a budget in the functional mode only so that no path is
left untimed. In shift mode every port has 40% of the 10 ns shift period. The
reset pins have no budget (section 2).

The block's own timing assumes a ``BUFx2_ASAP7_75t_L`` driving each input and
a load of 5 fF on each output. The timing views leave the driver out, so that
the core's real drivers are not counted twice. In the functional mode no path
runs from an input pin to an output pin, and no ``ready`` or ``valid`` output
depends on an input of the same cycle, so the core's side of each handshake may
also be registered.


4. Fill engine, filler and translator
=====================================

The block requests nothing on its own. It presents records on the window port,
and the core must answer them. The duties are listed below.

1. The fill engine answers every miss record (``window_kind`` 2) with a fill of
   the line in ``window_address[38:6]``. It must do so even after a redirect has
   moved fetch elsewhere, because the block keeps the miss outstanding and sends
   no further miss record until that fill has been taken.
2. The fill engine delivers a fill ahead of any later store's snoop. A fill
   whose data was read before a store must be taken no later than that store's
   snoop (a fill and a snoop taken at the same edge count as fill first). The
   block guards only its one outstanding miss, and any other late fill would
   cache old code under the new version.
3. The core sends a snoop for every store that can hit code in the buffer. Each
   snoop stops fetch for 32 cycles while the block sweeps its 64 sets, so
   stores to pages that hold no translated code should be filtered out.
4. The translator answers every next-page record (``window_kind`` 3) with a
   micro-TLB fill of the page in ``window_address[47:12]``, or with a redirect
   when the page cannot be mapped, because fetch waits for one or the other.
   Records for one page may repeat, because any micro-TLB fill wakes a waiting
   fetch, and each of them must be answered. ``tlb_fill_version`` is bits 11:0
   of the page version under which the translator holds the page.
5. When a next-page record carries a ``window_version_second`` that is not 0,
   that value is the next page's version as read for the cut window. Pages
   whose physical page numbers share a hash share a version, so a store to one
   of them changes the others' version without an invalidate for them. The
   record is how the translator learns that version, and a micro-TLB fill
   with its bits 11:0 lets the next stitch pass.
6. The translator opens a trace at every item whose ``window_trace_start`` is
   set, which is a window or a record that replaced a trace's first window.
   Each accepted redirect opens exactly one trace, in the order of acceptance.
   The window that later replays such a record carries 0 and continues the
   trace, and a restart after a record is a new trace.
7. The translator keeps an instruction in a trace only when all of its bytes
   were delivered in that trace's windows. It discards windows and
   translations whose version is older, modulo 2\ :sup:`16`, than that of the
   page's latest invalidate. Invalidates and windows are not ordered against
   each other.

A fill or micro-TLB fill that the block did not ask for is accepted and used.
``snoop_address[11:0]`` are not read, because a snoop acts on the whole page.


5. Pins
=======

The block is 152.388 um wide and 211.680 um tall. Its signal pins lie on the die
edge, each a shape of 0.024 um by 0.084 um, and their places are listed in the
following table. Positions run along the edge from the die origin at the
south-west corner, and were read from the abstract of the 770 MHz database
(``make handoff``).

===================================  =====  =====  =====  ======================
Pins                                 Edge   Count  Layer  Position (um)
===================================  =====  =====  =====  ======================
``redirect_*``, ``tlb_fill_*``       west   127    M4     y 141.13 to 153.23
``fill_*``                           west   547    M4     y 70.57 to 141.04
``snoop_*``                          west   41     M4     y 0.78 to 70.48
``window_*``, ``invalidate_*``       east   418    M4     y 7.31 to 128.46
``csr_*``                            north  84     M5     x 70.57 to 84.97
``reg_clk``                          north  1      M5     x 76.72
``reg_rst_n``                        north  1      M5     x 84.88
``clk``                              south  1      M5     x 39.18
``rst_n``, ``test_mode``             south  2      M5     x 84.88, 84.97
``scan_en``                          south  1      M5     x 75.66
``scan_in``, ``scan_out``            south  16     M5     x 7.88 to 147.66
===================================  =====  =====  =====  ======================

Signals route on M1 to M7 and the power grid uses M8 and M9. The abstract
blocks every layer from M1 to M9 over the whole die, so the core's signals
must route around the block. The pin order within each edge is that of the
abstract, and it does not change in the 800 MHz database.

The compact 800 MHz derivative is 139.914 um wide and 195.750 um tall, with
the same port list, pin shapes, edges and interface regions.
Its west and east pins are placed by the pin placer in the same thirds, and
the pins of its north and south edges are spread evenly over the core's
width. Its pins are listed in the following table, read from its abstract
(``views/c800``).

===================================  =====  =====  =====  ======================
Pins                                 Edge   Count  Layer  Position (um)
===================================  =====  =====  =====  ======================
``redirect_*``, ``tlb_fill_*``       west   127    M4     y 130.57 to 173.48
``fill_*``                           west   547    M4     y 65.29 to 130.48
``snoop_*``                          west   41     M4     y 0.78 to 65.20
``window_*``, ``invalidate_*``       east   418    M4     y 10.48 to 172.04
``csr_*``, ``reg_clk``,              north  86     M5     x 2.94 to 136.96,
``reg_rst_n``                                             about 1.58 um apart
``clk``, ``rst_n``, ``scan_en``,     south  20     M5     x 5.53 to 134.36,
``test_mode``, ``scan_in``,                               about 6.78 um apart
``scan_out``
===================================  =====  =====  =====  ======================

Its supply pins are 12 VDD and 13 VSS straps on M9, 1.6 um wide at a pitch of
10.8 um (VSS from x 4.06 um, VDD from x 7.66 um), from y 2.12 to 193.63 um.

The register-file derivative is 135.756 um wide and 190.080 um tall, with
the same port list, pin shapes, edges and interface regions,
and the pins of its north and south edges spread evenly over the core's
width. Its pins are listed in the following table, read from its abstract
(``views/rf800``).

===================================  =====  =====  =====  ======================
Pins                                 Edge   Count  Layer  Position (um)
===================================  =====  =====  =====  ======================
``redirect_*``, ``tlb_fill_*``       west   127    M4     y 126.73 to 168.11
``fill_*``                           west   547    M4     y 63.37 to 126.64
``snoop_*``                          west   41     M4     y 0.78 to 63.28
``window_*``, ``invalidate_*``       east   418    M4     y 1.55 to 170.51
``csr_*``, ``reg_clk``,              north  86     M5     x 2.94 to 132.83,
``reg_rst_n``                                             about 1.53 um apart
``clk``, ``rst_n``, ``scan_en``,     south  20     M5     x 5.44 to 130.33,
``test_mode``, ``scan_in``,                               about 6.57 um apart
``scan_out``
===================================  =====  =====  =====  ======================

Its supply pins are 12 VDD and 12 VSS straps on M9, 1.6 um wide at a pitch
of 10.8 um (VSS from x 7.57 um, VDD from x 11.17 um), from y 2.14 to 187.94
um. The VDD pin also has 31 short M9 pieces, 1.6 by 1.13 um, between x 3.56
and 5.24 um and y 61.3 and 128.3 um, which the grid generator left west of
the first strap and which are joined to the grid.


6. Power
========

The block has one supply pair, VDD and VSS. Its pins are the M9 straps listed
in the following table, which run the height of the block. They were read from
the abstract of the 770 MHz database, and the 800 and 900 MHz databases have
the same straps. The straps of the two derivatives are given in section 5.

======  ======  ======  =========  =========  ==============  ================
Net     Layer   Straps  Width      Pitch      First strap     Extent in y
======  ======  ======  =========  =========  ==============  ================
VSS     M9      14      1.6 um     10.8 um    x 4.06 um       2.12 to 209.56 um
VDD     M9      14      1.6 um     10.8 um    x 7.66 um       2.151 to
                                                              209.529 um
======  ======  ======  =========  =========  ==============  ================

Inside the block the M9 straps reach the cells' M1 and M2 rails through via
stacks at each crossing. They reach the macros through M8 straps every four
rows (every six rows in the register-file derivative) and M5 straps over each
macro's M4 supply pins. A top level joins the block at its M9 straps, either
with M9 straps of its own laid over the block's on the same x positions, or
from above through V9. Every strap must be joined, because the block's drop
was analysed with each strap held at the supply. The 770, 800 and 900 MHz
databases have 28 straps, the compact derivative 25 and the register-file
derivative 24, and the analysis of the register-file derivative also held
its 31 short VDD pieces (section 5) at the supply.

Static IR drop is limited to 3% of the supply on each rail. In a hierarchy
the drops of the levels add, so this limit is shared between the block and the
core's grid. The block's drop was measured by the sign-off command with the
supply applied on the M9 straps, as listed in the following table.

=========================================  ===========  ===========
Database                                   VDD          VSS
=========================================  ===========  ===========
770 MHz database at 1.2987 ns              1.18%        2.11%
800 MHz database at 1.25 ns                1.21%        2.20%
900 MHz database at 1.1111 ns              1.31%        1.63%
compact 800 MHz derivative at 1.25 ns      1.21%        1.45%
register-file derivative at 1.25 ns        1.44%        2.07%
=========================================  ===========  ===========

If the chip holds 3% per rail from its bumps to the cells, the core's grid
may drop the rest down to the block's straps. The following table gives that
allowance for each database, 3% less the database's own drop.

=========================================  ===========  ===========
Database                                   VDD          VSS
=========================================  ===========  ===========
770 MHz database                           1.82%        0.89%
800 MHz database                           1.79%        0.80%
900 MHz database                           1.69%        1.37%
compact 800 MHz derivative                 1.79%        1.55%
register-file derivative                   1.56%        0.93%
=========================================  ===========  ===========

The power figures are estimates, because the macros have no power data. The
specification takes 3 mW for each ``fakeram_256x64``, 1 mW for each
``fakeram7_64x28`` and 1.5 mW for each ``fakeregfile_128x64``, and the IR
drop above rests on these figures. They add up to 38 mW for the twenty macros
of the 770, 800 and 900 MHz databases and the compact derivative, and also to
38 mW for the eight ``fakeram7_64x28`` and twenty ``fakeregfile_128x64`` of
the register-file derivative. The sign-off command read the power listed in
the following table at TT, with the activity of the sustained workload at
each database's period.

=====================================  ================  ================
Part                                   770 MHz (mW)      800 MHz (mW)
=====================================  ================  ================
standard cells (clock, registers,      8.8 (2.4, 3.6,    9.2 (2.5, 3.7,
logic)                                 2.8)              2.9)
macros, the specification's estimates  38.0              38.0
macros, from their Liberty views       52.7              54.6
sign-off total                         99.5              101.7
budget figure: standard cells and the  46.8              47.2
specification's estimates
=====================================  ================  ================

The sign-off total adds both macro figures: the specification's estimates,
which the sign-off command takes as the macros' power for the IR drop, and
the power of the kit's generated macro Liberty views, which it also sums. The
macros therefore count twice in it. A core's power budget should take the
budget figure, the standard cells and the specification's estimates. The
macro figures from the Liberty views come from the kit's generated macro
models and are not a measurement. Leakage is 2.6 mW of the total at TT.

On the same terms the 900 MHz database has a budget figure of 48.4 mW and a
sign-off total of 109.4 mW, the compact derivative 47.1 and 101.7 mW, and
the register-file derivative 47.9 and 154.9 mW. The register-file
derivative's total is the largest, because the Liberty views of its twenty
``fakeregfile_128x64`` give 88.7 mW, and its leakage is 3.7 mW.


7. Scan and test controls
=========================

The block has full scan on eight chains. Every flop is a scan flop except the
two stages of each reset synchronizer, and the clock gates take their test
enable from ``scan_en``, so every flop shifts. The chains are listed in the
following table, as stitched in the 770 MHz database and checked by
``make scan-shift``.

=======  ===========  =====  =========================================
Chain    Clock        Flops  At ``scan_out`` after shifting
=======  ===========  =====  =========================================
0        ``clk``      1,258  ``scan_in``, 1,258 cycles later
1        ``clk``      1,258  ``scan_in``, 1,258 cycles later
2        ``clk``      1,259  ``scan_in`` inverted, 1,259 cycles later
3        ``clk``      1,258  ``scan_in``, 1,258 cycles later
4        ``clk``      1,259  ``scan_in`` inverted, 1,259 cycles later
5        ``clk``      1,259  ``scan_in`` inverted, 1,259 cycles later
6        ``clk``      1,258  ``scan_in``, 1,258 cycles later
7        ``reg_clk``  91     ``scan_in`` inverted, 91 cycles later
=======  ===========  =====  =========================================

The kit's scan flop has only an inverted output, so each flop passes its
state on inverted. A chain therefore delivers its input inverted when the
flops and inverters on it are odd in number, and unchanged when they are
even. The chain order is that of the hand-off netlist, and the ECO keeps it,
so the 800 MHz database has the chains of the 770 MHz one. The other
databases are stitched on their own. The chains of all five, as checked by
``make scan-shift``, are summarized in the following table.

==========================  ==============  =======  ==========  ============  ===============
Database                    Chains 0 to 6   Chain 7  Scan flops  Shift cycles  Inverted chains
==========================  ==============  =======  ==========  ============  ===============
770 MHz                     1,258 to 1,259  91       8,900       1,259         2, 4, 5, 7
800 MHz                     1,258 to 1,259  91       8,900       1,259         2, 4, 5, 7
900 MHz                     1,258 to 1,259  91       8,900       1,259         0, 1, 4, 5, 7
compact 800 MHz             1,258 to 1,259  91       8,900       1,259         1, 2, 5, 6, 7
register-file 800 MHz       1,259 to 1,260  91       8,908       1,260         2, 3, 4, 7
==========================  ==============  =======  ==========  ============  ===============

A load takes as many shift cycles as the longest chain holds flops, 12.6 us
at 10 ns in every database. The scan flops include the 47 spare flops, and in
the register-file derivative the eight half-bit flops of its banks.

The test controls and the two constrained modes are listed in the following
table.

=====  ===========  =============  ================  =======================
Mode   ``scan_en``  ``test_mode``  Clocks            Reset pins
=====  ===========  =============  ================  =======================
func   0            0              func periods      as section 2
shift  1            1              10 ns each        held high
=====  ===========  =============  ================  =======================

``scan_en`` and ``test_mode`` are static in each mode and have no timing arcs
in the views. With ``test_mode`` at 1 the reset pins reach the flops past their
synchronizers, so they must stay high while shifting. Capture with ``scan_en``
at 0 and ``test_mode`` at 1 is not one of the signed-off modes, and its timing
is not checked.


8. Hand-off views
=================

The views listed in the following table are built for each database by
``make handoff``, into ``build/handoff/770/``, ``build/handoff/800/``,
``build/handoff/900/``, ``build/handoff/c800/`` and ``build/handoff/rf800/``.
Every view but the GDS copy is written from the routed database in a layout
session of its own. The abstract views that a top level reads, the LEF, the
three Liberty views and the SDC of each mode, are also committed in
``views/770/``, ``views/800/``, ``views/900/``, ``views/c800/`` and
``views/rf800/`` (``make views`` copies them there). The first line of each
names the make target, the command and the script that wrote it, and the
sign-off command compares them with the views just built (check
``rebuilt``). The GDS, the netlist and the SPEF are rebuilt by ``make
handoff``.

================================  ==============================================
File                              Contents
================================  ==============================================
``restharrow_ifu.gds``            the merged layout, a copy of the flow's GDS
``restharrow_ifu.lef``            the abstract: outline, signal and supply
                                  pins, obstructions on every used layer
``restharrow_ifu_ss.lib``,        timing views at SS (0.63 V, 100 C), TT
``_tt.lib``, ``_ff.lib``          (0.70 V, 25 C) and FF (0.77 V, 0 C)
``restharrow_ifu_ss.spef``,       extracted parasitics with coupling
``_tt.spef``, ``_ff.spef``        capacitances
``restharrow_ifu.v``              the netlist with scan connected, without taps
                                  and fill
``restharrow_ifu_func.sdc``,      each mode's constraints as applied to the
``_shift.sdc``                    database, at its own ``clk`` period
================================  ==============================================

Each timing view is written in a session that holds only its corner's
libraries (the LVT, RVT and SLVT cells of the corner, and the macros' single
view) and its corner's parasitics. A session with several corners loaded can
give the fast view the slow corner's clock-to-output, which hides hold faults
at the top level. The views are written from the functional constraints without the
driving cell on the inputs (section 3). They hold the delays of their corner
without the on-chip variation derates of section 1, so the top level applies
its own. The reset pins' maximum delay and their released hold check are path
exceptions that a view cannot carry, so in the views both reset pins have
ordinary setup and hold checks against ``clk`` and ``reg_clk``. These are
stricter than the block's constraints, and a top level may treat the reset
pins as asynchronous, as section 2 does. The area attribute of the 770 MHz
views (15,596.5 um\ :sup:`2`) is not the outline, which the abstract gives.

The macros (``fakeram_256x64``, ``fakeram7_64x28``, ``fakeregfile_128x64``)
have only one Liberty view, a typical one, which every corner reads. Every
figure that passes through a macro is therefore an estimate. The macros have
no layout of their own, and the GDS holds them as empty cells, which the chip's
GDS merge must fill.

ASAP7 has one set of extraction rules, so the three SPEF files are equal. The
constraints of each mode are those of ``constraints/`` as read with the
database's period. Their port delays refer to the register whose clock arrival
lies nearest the mean at both SS and FF.

``make handoff`` checks every view that it writes, and fails when a view is
missing or a session printed an error. The following table lists the checks
and the figures that ``make handoff`` read on the 770 MHz database.

====================  ==========================================================
Check                 Result on the 770 MHz database
====================  ==========================================================
files                 all eleven views present and not empty
GDS                   identical to the flow's GDS
LEF                   152.388 x 211.680 um, 1,239 signal pins named as the
                      database's ports, each on one die edge, VDD and VSS on M9
Liberty               one cell per view, ``clk`` and ``reg_clk`` as clock pins,
                      2,458 timing groups, setup and hold on every read input
                      and a clock-to-output arc on every output
corner order          clock-to-output falls from SS to TT to FF on all 462
                      outputs
SPEF                  62,173 nets, the 62,161 routed nets and the 12 unread
                      inputs of the database, the three files identical
netlist               60,880 instances, as in the database without taps and fill
SDC                   both clocks at their periods, input and output delays on
                      all 462 outputs and on the 761 read inputs other than
                      clocks and test controls, the test controls held, a
                      driving cell on all 777 inputs
====================  ==========================================================

The following table gives the first entry of a few arcs of the 770 MHz views
(the smallest input slew and load), to show how the three corners differ.

======================  ===============  ===========  ===========  ===========
Pin                     Arc              SS (ps)      TT (ps)      FF (ps)
======================  ===============  ===========  ===========  ===========
``window_valid``        clock to output  686.7        482.8        365.9
``invalidate_valid``    clock to output  673.2        476.5        362.9
``redirect_ready``      clock to output  771.5        539.8        411.1
``csr_ack``             clock to output  322.6        217.9        158.9
``window_ready``        setup            137.4        97.8         75.9
``redirect_valid``      setup            189.7        114.5        78.9
``fill_data[0]``        setup            -66.3        -72.7        -70.0
``csr_req``             setup            71.5         42.6         30.6
``window_ready``        hold             249.1        175.3        133.2
``redirect_valid``      hold             244.6        182.6        144.4
``fill_data[0]``        hold             172.3        143.3        126.9
======================  ===============  ===========  ===========  ===========

The minimum ``clk`` period in the SS view is 1,224.8 ps. It comes from the
views' own extraction, and the sign-off command, which extracts on its own,
read 84.8 ps of setup slack at 1,298.7 ps.


9. 800 MHz database
===================

The 800 MHz database is the 770 MHz one after the timing ECO of run 38
(``make eco``). Its netlist connections, pins, pin order, outline and clock
tree are those of the 770 MHz database, as the sign-off command's frozen
check holds them, and its abstract is the same. The ECO's sizing round found
the 770 MHz database meeting 1.25 ns with 25.2 ps to spare and changed
nothing. Its hold round changed 123 cells behind input ports, 73 by a
threshold swap (LVT or SLVT to RVT) and 50 by a new size, and added, moved
or removed none. The differences are listed in the following table.

==================================  ======================  ======================
Item                                770 MHz database        800 MHz database
==================================  ======================  ======================
``clk`` period                      1.2987 ns               1.25 ns
Port budgets                        section 3, at 1.2987    section 3, at 1.25 ns
                                    ns
Cells changed                       none                    123 (73 threshold
                                                            swaps, 50 resized)
Setup WNS, func, SS (sign-off)      84.8 ps                 36.1 ps
Hold WNS, FF (sign-off)             14.0 ps                 14.0 ps
Power of the workload, TT           99.5 mW                 101.7 mW
Static IR drop, VDD / VSS           1.18% / 2.11%           1.21% / 2.20%
==================================  ======================  ======================

Of the changed cells, 96 are the input buffers of ports (74 of ``fill_data``,
13 of ``redirect_address``, 7 of the ``tlb_fill_*`` inputs, ``snoop_valid``
and ``snoop_address[20]``), and 27 lie further along the input paths. The
slower cells delay the data behind 107 inputs, so the setup arcs of these
inputs in the 800 MHz views are larger and their hold arcs smaller than in
the 770 MHz views, by up to 107.9 ps at SS (the setup arc of
``fill_data[470]``). Every other arc of the two databases' views differs by
less than 2 ps, and the constraints differ only in the clock period and the
port delays and bounds that follow from it. A top level must therefore time
the 800 MHz database with its own views, which are committed in
``views/800/`` (section 8). A core that integrates the 800 MHz database needs
no change of wiring, placement or supply from the 770 MHz one.


10. 900 MHz database
====================

The 900 MHz database is laid out on all layers from the same RTL,
synthesized at 1.1111 ns. Its outline, its signal pins (layer, shape and
place) and their order are those of the 770 MHz database, as the sign-off
command's frozen check holds them, so it drops into the same core floorplan
with the same abstract pins and the same M9 supply straps. Its cells, macro
clocks and tree are its own. The differences from the 770 MHz database are
listed in the following table (the sign-off command).

==================================  ======================  ======================
Item                                770 MHz database        900 MHz database
==================================  ======================  ======================
``clk`` period                      1.2987 ns               1.1111 ns
Port budgets                        section 3, at 1.2987    section 3, at 1.1111
                                    ns                      ns
Reset and crossing bound, func      1.2987 ns               1.1111 ns
Reset and crossing bound, shift     1.2987 ns               1.2987 ns
Setup WNS, func, SS                 84.8 ps                 49.1 ps
Hold WNS, FF                        14.0 ps                 12.5 ps
Mean ``clk`` arrival, SS            374.1 ps                359.3 ps
Power of the workload, TT           99.5 mW                 109.4 mW
Static IR drop, VDD / VSS           1.18% / 2.11%           1.31% / 1.63%
==================================  ======================  ======================

The 900 MHz power and IR drop are estimates twice over, because they rest on
the specification's macro estimates (section 6) and the sign-off command
takes those as fixed at any clock. The views are in ``views/900/`` (section
8). A core that integrates the 900 MHz database needs no change of pin wiring
or supply from the 770 MHz one, but its own paths to the block must meet the
shorter budgets of section 3.
