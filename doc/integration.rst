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


1. Clocks
=========

The block needs the two clocks listed in the following table.

===========  =====  ==============================================  ===========
Clock        Edge   Period                                          Relation
===========  =====  ==============================================  ===========
``clk``      south  1.2987 ns (A-stepping), 1.25 ns (B-stepping)    core clock
``reg_clk``  north  10 ns                                           asynchronous
===========  =====  ==============================================  ===========

The block builds its own clock tree from each pin, and the insertion delay is
given in the timing views. ``reg_clk`` needs no phase relation to ``clk``. In
shift mode both clocks run at 10 ns from their own pins.


2. Resets
=========

``rst_n`` clears the ``clk`` domain and ``reg_rst_n`` the register port. Both
are active low and asynchronous. Either may be asserted at any time, with no
timing relation to either clock, and the block synchronizes the assertion and
release of each into both domains through two flops. The block's constraints
bound each pin's path to the synchronizers by a maximum delay of one ``clk``
period.

The port handshakes are gated by the synchronized resets, not by the pins. A
reset therefore takes effect at the ports when it takes effect inside, at the
second rising edge of the domain's clock after the pin falls. Transfers
completed at the edges before that are real transfers, which the block accepts
and then discards with the rest of its state. The core must count them as
taken. From that edge every ``ready`` and ``valid`` of the domain, and
``csr_ack`` on ``reg_clk``, is low until two edges after the release.

The reset sequence is as follows.

1. Assert both resets with both clocks running.
2. Hold each reset low for at least 80 ns (8 ``reg_clk`` cycles, 62 ``clk``
   cycles at 770 MHz or 64 at 800 MHz). A shorter reset can hang the register
   port.
3. Release the resets in either order. ``csr_req`` must be low when
   ``reg_rst_n`` is released.
4. Wait for ``redirect_ready``. The block clears its page-version table in the
   128 cycles after ``rst_n`` and raises its west ready outputs about 131
   ``clk`` cycles after the release.

A reset of one domain alone may be applied in the same way at any time. The
outcome at each port, for transfers open when a reset takes effect, is given in the
Restharrow-IFU interface, section 8. After ``rst_n`` every page version restarts
at 0 and the code buffer and micro-TLB are empty. The translator must then
discard every translation and recorded version, because later versions repeat
earlier numbers.

With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins act
directly.


3. Port timing
==============

The port budgets are given in the Restharrow-IFU specification, section 6.2,
as the share of the period that the outside may use. They count from the mean
clock arrival at the block's port registers. The block's timing assumes a
``BUFx2_ASAP7_75t_L`` driving each input and a load of 5 fF on each output. The
reset pins have no budget (section 2). In the functional mode no path runs
from an input pin to an output pin, and no ``ready`` or ``valid`` output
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
   that value is the page's current table version. Pages whose physical page
   numbers share a hash share a version, so a store to one of them changes the
   others' version without an invalidate for them. The record is how the
   translator learns the current version, and a micro-TLB fill with its bits
   11:0 lets the next stitch pass.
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


5. Scan
=======

The block has full scan on eight chains. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``reg_clk``, through ``scan_in[7:0]`` and ``scan_out[7:0]`` on
the south edge. The reset synchronizers are the only flops outside the chains.
The chain order is that of the hand-off netlist. The modes are listed in the
following table.

=====  ===========  =============  ================  =======================
Mode   ``scan_en``  ``test_mode``  Clocks            Reset pins
=====  ===========  =============  ================  =======================
func   0            0              func periods      as section 2
shift  1            1              10 ns each        held high
=====  ===========  =============  ================  =======================

The clock gates take their test enable from ``scan_en``, so every flop shifts.


6. Power
========

The macros are estimated at 3 mW for each ``fakeram_256x64``, 1 mW for each
``fakeram7_64x28`` and 1.5 mW for each ``fakeregfile_128x64``, 38 mW for the
twenty. These are estimates, since the macros have no power data. The power of
the logic is measured on the routed netlist with the activity of the sustained
workload and is recorded with the runs.

The supplies enter on the block's M9 straps. The block holds its own static IR
drop to 3% of the supply on each rail, measured from those straps. The drop in
the core's grid down to the straps adds to it and must be budgeted at the core
level.


7. Pins
=======

Redirect, micro-TLB fill, fill and snoop pins are on the west edge (715 pins),
window and invalidate pins on the east edge (418), the register port with
``reg_clk`` and ``reg_rst_n`` on the north edge (86), and ``clk``, ``rst_n`` and
the scan pins on the south edge (20). Their places along each edge are given
in the Restharrow-IFU specification, section 5.4. Signals use M1 to M7 and the
power straps use M8 and M9, so the core's signals must route around the block.


8. Hand-off views
=================

Two signed-off databases are delivered, the A-stepping database at 770 MHz and
the B-stepping database at 800 MHz, with the records of the ECO rounds between
them. The views listed in the following table are built for each.

=============  ===============================================================
View           Contents
=============  ===============================================================
GDS            the merged layout
LEF            the abstract, with pins and obstructions
Liberty        timing views at the slow (SS) and fast (FF) corners
netlist        the final Verilog netlist with scan connected
SPEF           the extracted parasitics
SDC            the constraints for the func and shift modes
=============  ===============================================================

The timing views are written from constraints without a driving cell on the
inputs, so that the core's own drivers are not counted twice.
