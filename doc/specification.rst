..
   ============================================================================
   specification.rst
   Plan and specification of the fetch unit
   ============================================================================

============================
Restharrow-IFU specification
============================

Restharrow-IFU is the trace-building instruction fetch unit of a
binary-translating server core. It turns redirects into 32-byte fetch windows
of a variable-length guest ISA, marks the instruction boundaries in each window
and hands the windows to the translator as traces, one window per clock. One
instance serves each core of a 32-core server part. The unit is implemented
flat, as one level, in ASAP7. The A-stepping database closes at 770 MHz, and
the same routed database is raised to 800 MHz for the B-stepping by a timing
ECO that changes no logic.

The main figures are given in the following table.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Main clock (``clk``)        1.2987 ns (770 MHz), 1.25 ns (800 MHz) after the ECO,
                            1.1111 ns in the 900 MHz grade (section 6.5),
                            1.25 ns in the compact and register-file
                            derivatives (sections 6.6 and 6.7)
Register clock              10 ns, asynchronous to ``clk``
Redirect to first window    9 cycles planned, 10 at most
Throughput                  one window a cycle without a fill or snoop,
                            stitched windows included
Window                      32 bytes with boundary mask, address and two page
                            versions
Code buffer                 16 KB, 4 ways, 64 sets of 64-byte lines,
                            physical tags
Micro-TLB                   16 entries in flops
Page-version table          two copies of 1,024 entries of 16 bits
Macros                      20 (8 ``fakeram_256x64``, 8 ``fakeram7_64x28``,
                            4 ``fakeregfile_128x64``), 28 in the
                            register-file derivative (section 4.1)
Cells                       49,064 at the first synthesis at depth 6
                            (section 9.1)
Outline                     about 148 um by 207 um in the first plan
                            (section 5.1)
Signal pins                 715 west, 418 east, 86 north, 20 south
==========================  ===================================================


1. Function
===========

1.1 Windows and traces
----------------------

A redirect gives the guest virtual address at which a trace starts. From it the
unit fetches windows at sequential addresses, each 32 bytes after the last, at
any byte alignment. Each window is read with the 14 bytes that follow it,
because an instruction that starts in the window's last bytes needs them for
its length. Guest instructions are 1 to 15 bytes long, and their length rules
are given in the Restharrow-IFU guest instruction lengths. Thirty-two length
decoders find a length at every byte of the window, and boundary marking picks
the instruction starts from the entry offset that the previous window carried
over. The window leaves on the east port with its boundary mask, its address
and the versions of the one or two physical pages it was read from.

A trace begins at a redirect or at a re-steer of the unit itself, and it ends
when the next one begins. The first window of a trace has entry offset 0. The
first item that the trace delivers is flagged by ``window_trace_start``, and it
is either that window or a record that replaced it (section 1.3). Every
accepted redirect therefore opens exactly one trace on the window port, in the
order of acceptance. The translator builds its translations from
traces, and it keeps an instruction only when all of the instruction's bytes
were delivered in that trace's windows (Restharrow-IFU interface, section 4.5).

1.2 Pages, versions and stitching
---------------------------------

Code is cached by physical address, so every window is translated by the
micro-TLB. A window whose 46 bytes run into the next 4 KB page is stitched only
when the next page's translation hits and the page version recorded with that
translation matches the current one. Otherwise the window is cut after the last
instruction that ends in its own page, and fetch re-steers. From release 1.3
the version match can be turned off by a register bit, and the translator
then checks the version that each stitched window carries (section 2.3).

Page versions are counted per hashed physical page. A store snoop bumps the
version of the store's page, drops that page's lines from the code buffer and
sends a page invalidate that carries the new version. The translator uses the
versions to discard windows and translations that a store has made stale.

1.3 Records
-----------

The unit requests nothing on its own. When a window misses in the code buffer,
or its first page misses in the micro-TLB, the window is replaced by a record
that names what is missing, and fetch waits. The core's fill engine answers a
miss record on the fill port, and the translator answers a next-page record on
the micro-TLB fill port. A record that replaces the first window of a trace
carries ``window_trace_start`` at 1 and so opens the trace. The window that
later replays it carries 0, and its boundary marking still starts at entry
offset 0. Window kinds and records are defined in the Restharrow-IFU
interface, section 4.


2. Units
========

The design is split into a front end (stages 0 to 4, fill, snoop, micro-TLB,
code buffer and page-version table), a back end (stages 5 to 8) and the
register block with its bridge. The top module ``restharrow_ifu`` connects
``ifu_front``, ``ifu_back``, ``ifu_csr_block`` and ``ifu_csr_bridge``.

2.1 Fetch address generation
----------------------------

Stage 1 selects the next fetch from the following sources, in priority order.

1. A re-steer from stage 7, which restarts fetch after a failed stitch as a new
   trace with entry offset 0. The re-steer is stored as the replay and keeps
   first priority until it issues, so a hold in the cycle of the re-steer
   only delays it.
2. A replay: the oldest window dropped by a hold, the window that waited for a
   fill, or the window that waited for a micro-TLB fill.
3. A queued redirect that has not been issued, which starts a new trace.
4. The sequential window, 32 bytes after the previous one, in the same trace.

Nothing is issued while the hold is up or while fetch waits. Fetch waits for a
fill after a miss record, for a micro-TLB fill after a next-page record, and
for the restart decision of stage 7 after a failed stitch. A queued redirect
ends the first two waits but not the third, and the window that waited is then
abandoned. One exception keeps a trace from being skipped: when the waiting
window is a redirect's first window that sent no record because another miss
was outstanding, only a fill ends the wait.

The redirect queue holds eight redirects in flops, with a head pointer (the
oldest entry not yet committed), an issue pointer and a tail pointer. An entry
is committed and freed when its first window moves from stage 4 to stage 5, as
a window or as a record. A drop of stages 1 to 4 returns the issue pointer to
the entry of the oldest dropped first window, and leaves it unchanged when no
first window was dropped. A redirect whose first fetch was dropped is
therefore issued again, and a redirect whose first window survived the drop is
never issued twice.

Each window carries a descriptor down the pipeline: its address, its trace
start flag and a 3-bit micro-TLB fill epoch taken at its lookup. When fetch is
about to wait for a micro-TLB fill and a fill has been taken since that lookup,
it replays at once instead of waiting. This avoids losing a fill that lands
between the lookup and the wait.

2.2 Code buffer and rotator
---------------------------

The code buffer holds 16 KB in 4 ways of 64 sets of 64-byte lines. The set
index (address bits 11:6) lies inside the page offset, so the physical tags are
read in the cycle of the micro-TLB lookup. A window at byte offset o = A[5:0]
reads line 1 at set A[11:6] and, when o is 19 or more, line 2 at the next set,
which lies in the next page when A[11:6] is 63. The tags are kept twice so that
both lines are looked up at once. Copy 0 is read at the first set and copy 1 at
the second. Valid bits (256) and the 2-bit round-robin pointer of each set are
flops, so reset and snoops clear lines without SRAM writes. When several ways
of a set hit, the lowest way is used. A tag parity error found in fetch counts
as a miss of that way and clears its valid bit.

Data is held in eight byte-interleaved banks, and bank b holds bytes 8b to
8b+7 of every line. The 46 bytes of a window never need one bank twice. Bank b
reads line 1 when b is at least o[5:3], and line 2 otherwise. Stage 2 forms one
narrow command for all banks (valid, write, set and way of both lines, start
offset, 24 bits in all). Each bank slice registers the command and decodes its
own row, enable and rotate select. This follows the distributed control of
"Optymalizacja architektury mikrokontrolerów przeznaczonych do realizacji w
układach FPGA", section 2, in which each block decodes only its own commands
from a shared command bus. It keeps decoded controls off the long wires across
the bank columns.

The rotator places line byte o + j at window byte j for j = 0 to 45. Where
o + j passes 63 it takes byte o + j - 64 of line 2. Each of its 46 byte lanes
has an enable from the stitch decision.

2.3 Page check
--------------

The micro-TLB holds 16 entries of {valid, stale, VPN[35:0], PPN[26:0],
version[11:0]} in flops. Every cycle it looks up the window's page VPN(A) and
the next page VPN(A)+1. The version is bits 11:0 of the page version under
which the translator translated the page. A micro-TLB fill that is written
in the cycle in which a snoop marks entries stale is written stale when its
page has the snooped hash, so a translation that races a store is never
taken as current. Replacement and stale marking are defined in the
Restharrow-IFU interface, section 5.3.

The page-version table keeps a 16-bit version for each of 1,024 hash entries,
in two copies (section 4.2). Copy 0 is read for the window's first page and
copy 1 for its second page, so both versions are read in one cycle. The two
copies are always written together and hold the same data.

The stitch decision is made in stage 4 for a window that needs the next page,
which is one with A[11:0] of 4051 or more. With hit2, stale2 and tlb_version2
the registered micro-TLB result for VPN(A)+1, and version_copy1 the registered
read of copy 1, the window is stitched when

.. code-block:: text

   stitch_ok = hit2 & !stale2 & ((version_copy1[11:0] == tlb_version2) | version_check_disable)

``version_check_disable`` is bit 0 of ``STITCH_CONTROL`` (Restharrow-IFU
interface, sections 4.4 and 6), which is 0 after reset. With it at 1 the
stitch rests on hit2 and stale2 alone, and the translator checks the version
that the window carries. On ``stitch_ok`` all 46 lanes are enabled. Otherwise the lanes from
page_bytes = 4096 - A[11:0] upwards are forced to zero, stages 1 to 3 are
dropped, and fetch waits for the restart decision of stage 7. A stale entry
therefore fails the stitch in the same way as a version mismatch. The decision
closes the design's main one-cycle loop (section 6.3).

2.4 Length predecode, boundary marking and trace buffer
-------------------------------------------------------

Thirty-two length decoders, one for each window byte p, each assume that an
instruction starts at p and read bytes p to p+14. They take stages 5 and 6.
Bytes beyond the 46 fetched are never read, because positions from 32 upwards
are not decoded.

Boundary marking follows the lengths from the entry offset e (0 to 14). None
of its work depends on e except a final select, so it is built ahead of the
carry. For every 8-byte group of the window, and for every byte at which a
walk can enter the group, stage 6 composes the starts inside the group and
the exit past it, doubling through groups of 2, 4 and 8 bytes. Stage 7 joins
the groups into the two 16-byte halves of the window and precomposes the
window's carry for each of the 15 entry offsets. Only a 15-to-1 select by e
then remains in the carry loop, which is the design's second one-cycle loop.
Doubling inside 8-byte groups, with exit tables precomposed, replaced the
planned doubling over full 32-bit masks and is far smaller (section 9.1).
Stage 7 also handles cut windows and decides the restart (Restharrow-IFU
interface, section 4.4). A cut window keeps a start only when the bytes that
decide its length lie in the page (Restharrow-IFU guest instruction lengths,
section 7). Stage 5 compares the end of those bytes with page_bytes at every
opcode position, and each decoder passes the result for its own opcode
position to stage 6 beside the length.

The trace buffer is a FIFO of ``TRACE_DEPTH`` entries of {data, boundary,
address, version_first, version_second, kind, trace_start}, six in this
design (section 9.1). Its head entry is the window port register. The buffer
raises ``buffer_hold``, registered, when at most one entry will be free after
the cycle's push and pop. This keeps every
depth from 3 to 6 at one window a cycle. Flow control uses this hold rather
than credits, because the pipeline is deeper than the buffer.

2.5 Fill and store snoop
------------------------

A fill taken at the edge that ends cycle T is registered, its victim is
chosen in cycle T+1, and the line is written in cycle T+2 into all eight banks
at row {set, way} and into tag way ``way`` of both copies. The victim is the
lowest invalid way of the set, or else the way under the set's round-robin
pointer, which advances on each fill to the set. The unit keeps one
outstanding miss, with its line address and a stale flag. It is set in stage 2
with its miss record, and it is cleared again by any drop that removes that
record before it reaches stage 5, so that the replayed window can send the
record anew. A fill of the line clears it and is written with its valid bit
clear if the miss is stale.

A store snoop for page P, whose hash is h, runs in numbered steps from the
cycle after its transfer. In step 0 it reads entry h of copy 0, in step 1 it
adds one, and in step 2 it writes the new version into both copies. The
invalidate {P, new version} is presented from the cycle after the write. In
step 0 the snoop also marks stale every micro-TLB entry whose physical page has
hash h, and it marks the outstanding miss stale when the miss lies in page P.
From step 0 to step 31 it sweeps the 64 sets two a cycle, with copy 0 reading
the even sets and copy 1 the odd sets, and it clears every way whose tag
matches P or has a parity error. A parity error counts as a match because the
other copy may still hold the stale line. Step 32 compares the last pair.

Fills and snoops take the macros away from fetch, and they raise
``macro_hold``, registered, while they use them. A fill holds fetch for its
write cycle, and a snoop for 32 cycles, in which it reads the version and the
32 pairs of sets. A snoop taken at the same edge as a fill waits until the fill
has written the macros.

2.6 Register block and bridge
-----------------------------

The registers (Restharrow-IFU interface, section 6) are in the ``clk`` domain,
in ``ifu_csr_block``. ``STITCH_CONTROL.version_check_disable`` is a flop of
the register block, reset by the synchronized ``rst_n`` like ``CONTROL``, and
it feeds the stitch decision directly. ``ifu_csr_bridge`` holds the ``reg_clk`` side, which is
made of the port registers and a four-phase request and acknowledge handshake
with two-flop synchronizers in both directions. The address, write flag and
write data are captured on ``reg_clk`` when the request is taken and held until
the handshake closes. They cross into ``clk`` as qualified data under a maximum
delay of one ``clk`` period, and the response crosses back the same way.
Section 7 gives the reset handling of the bridge.


3. Pipeline
===========

3.1 Stages
----------

The stages are listed in the following table. Cycle 0 is the cycle in which a
redirect is on the west pins and accepted, and the transfer happens at the edge
that ends it.

=====  ===============  =======================================================
Cycle  Stage            Work
=====  ===============  =======================================================
0      redirect port    the redirect queue captures the redirect
1      fetch address    next-fetch select, micro-TLB lookup of VPN(A) and
                        VPN(A)+1, tag reads of both copies
2      tag compare      8 tag compares with parity, hit and way of both lines,
                        records formed, page-version reads, bank command formed
3      bank command     command registered at each bank slice, row and enable
                        decoded, bank read
4      rotate           bank data, 64 bytes rotated to 46, stitch decision,
                        lane enables
5      predecode 1      32 length decoders, first half
6      predecode 2      32 length decoders, second half, start and exit
                        tables of the 8-byte groups
7      boundary         16-byte halves, instruction starts, carry, cut
                        handling, restart decision
8      trace buffer     window written into the trace buffer
9      window port      window presented on the east pins
=====  ===============  =======================================================

The first window of a redirect is presented in cycle 9 and can be taken at the
edge that ends it, so the redirect latency is 9 cycles against the
specification's limit of 10. This holds with an empty redirect queue, no hold,
``window_ready`` high and hits in the micro-TLB and the code buffer. The spare
cycle is kept in hand. If the rotate stage needs a register at the bank
outputs, the two predecode stages are merged to keep the latency.

3.2 Hold and replay
-------------------

The hold is ``buffer_hold | macro_hold``, and both terms are registered. While
it is high, stages 5 to 8 keep their contents through their clock-gate enables,
nothing moves from stage 4 to stage 5, stages 1 to 4 are dropped and stage 1
issues nothing. The window port keeps presenting its head entry.

Stages 1 to 4 are dropped rather than held, because their data sits on macro
outputs that are valid only in the cycle after the read (section 4.3). On a
drop the oldest dropped window, real or record, becomes the replay. A
redirect's first window is issued again from the queue, and any other window
is replayed from its descriptor. A wait is kept through a hold only if nothing
was dropped.

Three further rules keep the drop exact. The issue pointer returns to the
entry of the oldest dropped first window (section 2.1). An outstanding miss
whose record is dropped before stage 5 is cleared with it (section 2.5). A
re-steer from stage 7 that meets a hold is kept as the first-priority replay
and issues when the hold falls (section 2.1).


4. Memories
===========

4.1 Macros
----------

Twenty macros are used, each behind a wrapper that instantiates it as
``u_macro``. The macros are listed in the following table. Their sizes come from
the abstracts, and their timing views are typical-only.

==================  ===================  ======================  =====  ============
Function            Wrapper              Macro                   Count  Size (um)
==================  ===================  ======================  =====  ============
code buffer data    ``ifu_ram_bank``     ``fakeram_256x64``      8      16.72 x 42.0
code buffer tags    ``ifu_ram_tag``      ``fakeram7_64x28``      8      14.63 x 6.0
page versions       ``ifu_ram_version``  ``fakeregfile_128x64``  4      8.36 x 33.6
==================  ===================  ======================  =====  ============

The register-file derivative (section 6.7) uses 28 macros. Its own
``ifu_ram_bank`` holds each bank in two ``fakeregfile_128x64``, and the tag and
page-version macros are those of the other databases. The two sets are
compared in the following table.

==================  ======================  ===============  ===================
Function            Macro                   Other databases  Register-file
                                                             derivative
==================  ======================  ===============  ===================
code buffer data    ``fakeram_256x64``      8                none
code buffer data    ``fakeregfile_128x64``  none             16
code buffer tags    ``fakeram7_64x28``      8                8
page versions       ``fakeregfile_128x64``  4                4
all                                         20               28
==================  ======================  ===============  ===================

The floorplan finds the macros by master and index. Their instance paths are
given in the following table, the second row for the register-file derivative.

=====================================================================  ==================
Instance                                                               Index
=====================================================================  ==================
``u_front.u_code_buffer.g_bank[b].u_bank.u_macro``                     b 0 to 7
``u_front.u_code_buffer.g_bank[b].u_bank.g_half[h].u_macro``           b 0 to 7, h 0 to 1
``u_front.u_code_buffer.g_tag_copy[c].g_tag_way[w].u_tag.u_macro``     c 0 to 1, w 0 to 3
``u_front.u_page_versions.g_copy[c].g_half[h].u_ram.u_macro``          c 0 to 1, h 0 to 1
=====================================================================  ==================

The macros take 7,444 um\ :sup:`2` in all, and 6,320 um\ :sup:`2` in the
register-file derivative. From the typical views, each macro
gives read data 218 ps after its clock and needs 50 ps of setup and 50 ps of
hold on its inputs. Its clock pin loads 25 fF. These timing figures are
estimates.

4.2 Organisation and hash
-------------------------

A bank row is {set[5:0], way[1:0]}, and bank b holds bytes 8b to 8b+7 of the
line. A tag macro holds copy c of way w, one row per set, with the entry
{parity, PPN[26:0]}. The parity bit is the XOR of the page number, so the 28
bits have even parity, and a tag with odd parity is a parity error.

The page-version table is indexed by a 10-bit hash of the physical page
number.

.. code-block:: text

   h = PPN[9:0] ^ PPN[19:10] ^ {3'b0, PPN[26:20]}

Entry h of copy c is in macro half h[9], row h[8:2], lane h[1:0], at bits
[16 * lane + 15 : 16 * lane]. Writes use the lane mask. Pages whose numbers
share a hash share a version.

4.3 Read data
-------------

A macro's read data is used only in the cycle after its read, and it is never
held. The kit's model drives X when the macro is not enabled and reloads its
output on writes, so data needed later is registered (the version reads, for
example, at the end of stage 3). The kit's model also ORs write data into the
array. The wrappers do not rely on this, because every write defines its whole
row or lane, and the behavioural models in ``tb/models`` overwrite as a real RAM
does.


5. Floorplan
============

5.1 Outline
-----------

The outline is a rectangle 1.4 times as tall as it is wide, because the west
edge carries the 715 pins of the redirect, micro-TLB fill, fill and snoop ports.
The starting utilization is 46%, which is low because the rotator is
wire-bound. The outline is fixed at RTL freeze from the measured area as
follows.

.. code-block:: text

   core area = (cell area + macro area) / 0.46
   width     = sqrt(core area / 1.4)
   height    = 1.4 * width

The cell area is that of the synthesized netlist before scan insertion and
repair, and the macro area is 7,444 um\ :sup:`2`. The width is rounded up to
whole placement sites and the height to whole rows, and the die adds a margin
of 2.16 um on each side. The first plan took an estimated 6,700 um\ :sup:`2` of
cells, which gives a core of 30,750 um\ :sup:`2`, 148 um wide and 207 um tall.

The frozen netlist has 6,674 um\ :sup:`2` of cells, and the outline fixed from
it at RTL freeze is given in the following table. The flow takes these figures
as settings, and the floorplan reports what the formula gives beside them, so
that a change of synthesis cannot move the outline.

======  ==============================  ========================================
Item    Size (um)                       Extent (um)
======  ==============================  ========================================
core    148.068 x 207.360               2.16 to 150.228, 2.16 to 209.520
        (2,742 sites, 768 rows)
die     152.388 x 211.680               0 to 152.388, 0 to 211.680
        (32,257.5 um\ :sup:`2`)
======  ==============================  ========================================

The current netlist has 6,947.2 um\ :sup:`2` of cells and starts at 46.9% in
this outline, within the point that the utilization check allows.

5.2 Regions
-----------

The regions run from west to east in the order of the data flow, as listed in
the following table.

==================  ===========  ==============================================
Region              Width (um)   Contents
==================  ===========  ==============================================
west port band      15           input registers in pin order: redirect and
                                 micro-TLB fill in the north third, fill in the
                                 middle, snoop in the south
fetch control       33           redirect queue, address generation, micro-TLB,
                                 stitch decision, fill and snoop control, tag
                                 and page-version macros
west bank column    17           banks 0 to 3
bank channel        20           eight bank slices (command register and
                                 decode, write data register, rotator slice,
                                 hold buffers at the macro inputs), stage 5
                                 window register
east bank column    17           banks 4 to 7
decode              39           length predecoders, boundary marking, trace
                                 buffer, register block and bridge at the north
                                 end under the register port
east port band      6            window and invalidate port registers
==================  ===========  ==============================================

The planned widths add up to 147 um. When the outline is fixed, the two bank
columns and the bank channel keep their widths, and the other regions scale
with the rest of the core width.

The 512 fill bits cross the fetch macros and the west bank column, and the 368
bits of window and look-ahead cross the east bank column. Both run on M5 to M7
above the macros' M1 to M4 obstructions. On M6 the 207 um of the core give
about 3,230 tracks, so the fill takes about one track in six where it crosses.

5.3 Macro placement
-------------------

All pins of a macro are on one edge, on M4, which is the west edge in R0. Each
macro is oriented so that this edge faces the logic that drives it, as listed
in the following table.

================  =========================================  ===========  ================
Macros            Place                                      Orientation  Pins face
================  =========================================  ===========  ================
banks 0 to 3      west bank column, south to north           MY           east, to channel
banks 4 to 7      east bank column, south to north           R0           west, to channel
tag macros        one column at the north end of fetch       R0           west, to fetch
                  control, against the west bank column                   control
version macros    two columns of two at the south end of     R0           west, to fetch
                  fetch control, against the west bank                    control
                  column
================  =========================================  ===========  ================

The banks of each column are spread evenly over the height of the core, the
lowest on the south edge and the highest on the north edge. Macros are kept
2.16 um apart, so the tag column is about 63 um tall and the page-version
columns about 69 um, which leaves about 75 um of fetch control between them for
the micro-TLB and fetch logic. The pinless east edges of the tag column and of
the nearer page-version column face the pinless west edge of the west bank
column.

5.4 Pins
--------

The pins are placed by edge as listed in the following table. On the west edge
each group takes one third of the height, and on the other edges the pin placer
orders the pins within the edge.

=====  ===================================================  =====  =====
Edge   Signals                                              Pins   Layer
=====  ===================================================  =====  =====
west   ``redirect_*`` and ``tlb_fill_*`` (north third),     715    M4
       ``fill_*`` (middle), ``snoop_*`` (south)
east   ``window_*`` and ``invalidate_*``                    418    M4
north  ``csr_*``, ``reg_clk``, ``reg_rst_n``                86     M5
south  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,      20     M5
       ``scan_in``, ``scan_out``
=====  ===================================================  =====  =====

The west edge has 4,312 M4 tracks, so its pins take about one track in six.

5.5 Layers, power grid and macro clocks
---------------------------------------

Signals route on M1 to M7. The power grid uses the cells' M1 and M2 rails, M8
and M9 straps over the whole block and via stacks from the straps to the rails
at a fixed pitch. Each macro's M4 supply pins are strapped and joined to the
grid. M8 and M9 carry power only.

The macros' clock pins are disconnected before clock tree synthesis and joined
to the register tree afterwards, each on a leaf buffer of its own. A 25 fF
macro clock pin on a flop leaf would add about 30 ps of skew. Each pin is fed
from the tree net whose arrival comes closest to 50 ps ahead of the mean
register arrival, which covers the macros' hold requirement.

5.6 Spare cells
---------------

From release 1.2 the base layers carry spare cells, so that a late logic
change can be made on metal alone. The plan below was fixed before the first
such change was written.

The cell mix follows the kinds of change that each region is likeliest to
need, as listed in the following table.

=============================  ===========================================  ===================================
Change                         Likeliest in                                 Cells
=============================  ===========================================  ===================================
register bit                   register block                               scan flop (``SDFHx1``, as the
                                                                            register block's flops), AO22 for
                                                                            the write select, AND2 or NOR2 for
                                                                            the reset
address or error decode term   register block, fetch control                NAND2, NOR2, AOI21, OAI21, AOI22,
                                                                            OAI22
read-data term                 register block                               AO21, AO22, OR2
gating or bypass term          fetch control (stitch decision), cut         AND2, OR2, OA21, OA22, AO21, AO22
                               control, predecode
wire repair                    every region, the bank channel above all     BUF, INV, XOR2 for a polarity
=============================  ===========================================  ===================================

Each type comes in a lower and a higher drive, LVT, as listed in the
following table. The kit has OA21 and OA22 in one drive (x2) only.

=========  =============  ============
Type       Lower drive    Higher drive
=========  =============  ============
NAND2      ``NAND2xp5``   ``NAND2x1``
NOR2       ``NOR2xp67``   ``NOR2x1``
AND2       ``AND2x2``     ``AND2x4``
OR2        ``OR2x2``      ``OR2x4``
AOI21      ``AOI21xp5``   ``AOI21x1``
AOI22      ``AOI22xp5``   ``AOI22x1``
OAI21      ``OAI21xp5``   ``OAI21x1``
OAI22      ``OAI22xp5``   ``OAI22x1``
AO21       ``AO21x1``     ``AO21x2``
AO22       ``AO22x1``     ``AO22x2``
OA21       ``OA21x2``     ``OA21x2``
OA22       ``OA22x2``     ``OA22x2``
XOR2       ``XOR2xp5``    ``XOR2x1``
INV        ``INVx1``      ``INVx2``
BUF        ``BUFx2``      ``BUFx4``
=========  =============  ============

The clusters stand on a grid of 5 by 7 points over the core, at the middle of
each 29.6 um by 29.6 um tile. The second column's tiles at the south and
north edges lie wholly over macros (the page-version macros and bank 0, the
tag macros and bank 3), hold no rows and get no cluster, which leaves 33 grid
clusters. Grid points are numbered ``gCR``, with the column C from west and
the row R from south. A grid cluster holds the 15 types in one drive, the lower drive
where the column and row numbers add up to an even number and the higher
drive elsewhere. So every point of the cell rows has both drives of every
type within one pitch. The stitch decision and the register block get dense
clusters, which hold both drives of every type, as listed in the following
table. The final gate of the stitch decision sits about 45 um north of its
version compare, so it gets a cluster of its own.

=========  ==============================  ============  =============  =====
Cluster    Place                           Point (um)    Kind           Flops
=========  ==============================  ============  =============  =====
``g01``    stitch decision, compare        17.0, 46.6    stitch         2
``s1``     stitch decision, final gate     22.0, 88.0    stitch         2
``g26``    register block                  76.2, 194.7   register       4
``r1``     register block, west            71.0, 187.0   register       4
``r2``     register block, east            83.0, 187.0   register       4
others     grid points                     tile middles  grid           1
=========  ==============================  ============  =============  =====

With one ``TIELOx1`` a cluster, the plan comes to 36 clusters and 698 cells,
of which 47 are flops. That is 1.2% of the 56,433 placed instances of release
1.1. Grid clusters alone, with one drive each, would give 0.9%, and the dense
clusters add the rest.

The spares are put in after the global placement, at their cluster's point,
legalized with the rest of the design into free sites, and fixed, so that no
later step moves them. Every gate input and every flop's data input is tied
low by the cluster's tie cell, and gate outputs are left open. The gates, the
tie cells and the tie nets are dont_touch. The spare flops are clocked from
``clk`` like any other flop, have their scan enable on ``scan_en`` and are
not dont_touch, because the tree builder stops on a dont_touch flop. Each one
first joins the chain of its nearest ``clk`` flop, and the restitch after the
tree places it in one of chains 0 to 6 like every other ``clk`` flop. A later
change rewires only a spare flop's data input and output.

Spares are named ``spare_CLUSTER_TYPE_N`` (``spare_s1_AO22x2_19``), a
cluster's tie cell ``spare_CLUSTER_TIELOx1`` and its tie net
``spare_CLUSTER_tie``. ``make report-final`` counts them by type and
region, apart from the hold buffers and the logic, and ``make spares`` lists
each one with its master, place and cluster.


6. Clocking
===========

6.1 Clocks
----------

The clocks are listed in the following table. Setup uncertainty is 3% of the
period. For ``clk`` it is 39 ps, 3% of 1.2987 ns, and it stays at 39 ps after
the ECO, where 3% would be 37.5 ps, because the same limits sign off both
databases and the larger figure is the safe one.

===========  =====  ===============================  =============  ============
Clock        Mode   Period                           Setup uncert.  Hold uncert.
===========  =====  ===============================  =============  ============
``clk``      func   1.2987 ns, 1.25 ns after ECO     39 ps          8 ps
``reg_clk``  func   10 ns, asynchronous to ``clk``   300 ps         8 ps
both         shift  10 ns each, from their ports     300 ps         8 ps
===========  =====  ===============================  =============  ============

Setup is checked at SS (0.63 V, 100 C) with extracted parasitics and 5% OCV.
Hold is checked at SS and FF. The macros have only typical views and are
derated by 10%. The RTL is pipelined for 1.25 ns, so that the ECO has to
recover only what the layout loses.

6.2 Port budgets
----------------

A port budget is the share of the period that the outside uses. It applies to
every port of the interface in both directions and counts from the mean clock
arrival at the port registers. The budgets are listed in the following table
(times in ps at 770 MHz and at 800 MHz).

==================  =====  ===========  ==============  ==============
Interface           Edge   Share        Outside         Inside
==================  =====  ===========  ==============  ==============
``redirect_*``      west   45%          584, 563        714, 688
``tlb_fill_*``      west   50%          649, 625        649, 625
``fill_*``          west   55%          714, 688        584, 563
``snoop_*``         west   50%          649, 625        649, 625
``window_*``        east   40%          519, 500        779, 750
``invalidate_*``    east   40%          519, 500        779, 750
``csr_*``           north  40%          4,000           6,000
==================  =====  ===========  ==============  ==============

The redirect budget is tight because the branch unit is adjacent, and the fill
budget is loose because L2 is across the core. ``rst_n`` and ``reg_rst_n`` are
asynchronous inputs with no budget. They reach only the reset synchronizers,
and their paths are bounded by a maximum delay of one ``clk`` period. In the
functional mode no path runs from an input pin to an output pin.

6.3 Margins
-----------

The following margins are the time left for logic and wire on the main paths.
Each is the time available (the period, or the inside share of a port) less the
setup uncertainty and the fixed delays, divided by 1.05 for OCV. A flop is
taken as 60 ps from clock to output and 15 ps of setup (LVT at SS). The macro
figures are the typical ones derated by 10%, and the rows that use them are
estimates.

================================================  =================  ======  ======
Path                                              Fixed delays (ps)  770     800
================================================  =================  ======  ======
register to register (stitch loop, carry loop)    75                 1,128   1,083
register to macro input (tag read, bank read)     60 + 55            1,090   1,045
macro output to register (tag compare, rotator)   240 + 15           957     912
``fill_*`` input pin to register                  15                 505     486
``window_*`` register to output pin               60                 648     621
``csr_*`` input pin to register                   15                 5,414   5,414
================================================  =================  ======  ======

The stitch loop starts at the registered copy-1 version and micro-TLB result.
It runs through the 12-bit compare and the hit and stale terms, whose final
gate from release 1.3 is a spare AO21 of cluster ``s1`` (section 5.6) that
also takes the ``version_check_disable`` term, then fans out to
the 46 lane enables (368 gates along the height of the bank channel) and to the
valid and wait flops of stages 1 to 3. The lane enables meet the bank data at
the rotator outputs. The decision must reach them no later than the rotated
data, so that it does not lengthen the bank path, which leaves 912 ps at
800 MHz after the macro's access.

Every directly driven macro input needs 50 ps of hold at every corner (an
estimate from the typical view). About 2,000 hold buffers were budgeted for
them. In the first routed trials about 4,900 hold buffers went in, nearly all
on scan and input-port ends, and the macro inputs needed none once each macro
clock was set about 50 ps ahead of the mean register arrival (Run 02, hold
buffers and macro clocks).

6.4 Crossings
-------------

The ``clk`` and ``reg_clk`` domains meet only in the bridge and in the reset
synchronizers. The request level crosses into ``clk``, and the acknowledge and
ready levels cross into ``reg_clk``, each through a two-flop
``ifu_sync_cell``. The held address, write flag and write data, and the
response read data and error, are stable while they are used. They are timed
with a maximum delay of one ``clk`` period and no hold check. Each reset is
synchronized into the other domain (section 7).

6.5 900 MHz grade
-----------------

Release 1.4 adds a 900 MHz grade (``clk`` at 1.1111 ns), laid out anew on all
layers from the RTL. It is synthesized at its own period into
its own netlist and build folder, and it keeps the outline, the pin sides,
order and places and the spare plan (section 5.6) of the 770 MHz database, so
that it drops into the same core floorplan with the same abstract pins. The
RTL is not changed for this grade. Cycle behaviour is that of the other
grades, with the redirect reaching the first window in 9 cycles and one window
a cycle. ``reg_clk`` and the scan shift clocks stay at 10 ns.

The clock figures of the grade are given in the following table.

=========================  ===================================================
Item                       Value
=========================  ===================================================
``clk`` period             1.1111 ns in ``func`` and in the power workload
setup uncertainty          39 ps, as at 770 MHz (3% of 1.1111 ns is 33.3 ps)
hold uncertainty           8 ps
OCV                        5% on cells and nets, 10% on the macros
crossing and reset bound   1.1111 ns in ``func``, 1.2987 ns in ``shift``
SLVT share                 at most 32% of the cells
=========================  ===================================================

The setup uncertainty keeps the locked 39 ps, which is 3.5% of the shorter
period, because the same limits sign off every grade and the larger figure is
the safe one.

In ``func`` the paths between ``clk`` and ``reg_clk`` and the reset pins'
paths to the synchronizers are bounded to one ``clk`` period, 1.1111 ns. In
``shift`` both clocks run at 10 ns and the reset pins reach every register
with a synchronous reset through the synchronizer bypass. Those paths keep the
770 MHz bound of 1.2987 ns, because nothing in shift needs a shorter one. The
bypass path is the longest path in shift, with about 1,131 ps of delay and
uncertainty in release 1.3, so a bound of 1.1111 ns would fail it by about
20 ps for no reason that shift gives. The layout flow of the grade bounds the
bypass ends to the same 1.2987 ns for setup at every stage. At the floorplan
and placement stages of release 1.4 it lost their hold false paths, so that
937 of the 941 ends were checked for hold from the reset pins against
``clk``. With ideal clocks every such path had at least 86 ps of hold slack,
and those stages repair no hold. From the clock tree on, the
constraints are read again and name all of them. From release 1.5 the scan
step reads the constraints again after it replaces the flops.

The port budgets are the same shares of the shorter period as in section 6.2.
The following table gives them in ps at 900 MHz, with the time that each
interface loses outside the block against 770 MHz. The wires from the core to
the block's pins do not get shorter with the period, so the core must find
that time in its own logic. The integration notes give every interface at all
three clocks with the block's own slack at SS.

==================  =====  =======  =======  ======================
Interface           Share  Outside  Inside   Outside against 770
==================  =====  =======  =======  ======================
``redirect_*``      45%    500.0    611.1    84.4 less
``tlb_fill_*``      50%    555.6    555.6    93.8 less
``fill_*``          55%    611.1    500.0    103.2 less
``snoop_*``         50%    555.6    555.6    93.8 less
``window_*``        40%    444.4    666.7    75.0 less
``invalidate_*``    40%    444.4    666.7    75.0 less
``csr_*``           40%    4,000    6,000    none (``reg_clk``)
==================  =====  =======  =======  ======================

The margins of section 6.3 at 900 MHz are given in the following table, by
the same rule and fixed delays.

================================================  =================  ======
Path                                              Fixed delays (ps)  900
================================================  =================  ======
register to register (stitch loop, carry loop)    75                 950
register to macro input (tag read, bank read)     60 + 55            911
macro output to register (tag compare, rotator)   240 + 15           778
``fill_*`` input pin to register                  15                 425
``window_*`` register to output pin               60                 541
``csr_*`` input pin to register                   15                 5,414
================================================  =================  ======

On the figures of release 1.3 at SS, which met 1.25 ns with 56.9 ps to spare,
the stitch loop keeps about 66 ps at 1.1111 ns, and the redirect queue's paths
into the micro-TLB miss by 77 to 85 ps. The groups expected to need work are
the stitch loop, the bank read through the rotator, the predecode chains from
``s5_bytes``, the redirect queue into the micro-TLB and the cut control. They
are closed at their cause, by threshold voltage and sizing on the critical
cones, placement of the logic between the banks and the predecode, macro
placement inside the outline and useful skew at internal and macro registers.
Port registers keep the clock arrival of release 1.3, because the port delays
count from the mean arrival and the skew at port registers is bounded.

The macro power figures of the limits are estimates that do not scale with
the clock, so the power and static IR drop of the 900 MHz database are
estimates too. The database's digest (cells with master, place and
orientation, and routed wires) is committed with release 1.4, in the form of
release 1.2's, so that its spares can take a later metal-only change.


6.6 Compact 800 MHz derivative
------------------------------

Release 1.5 adds a derivative for a part that needs a smaller tile. It lays
out the RTL anew on all layers at 800 MHz (``clk`` at 1.25 ns)
in 85% of the area of the 770 MHz outline. The derivative is synthesized at
1.25 ns into its own netlist and build folder. It keeps the port list, the pin
sides and the interface regions of each edge (section 5.4), all 20 macros with
their masters, the regions in the order of section 5.2, the spare plan of
section 5.6 and the cycle behaviour of the other databases. ``reg_clk`` and
the scan shift clocks stay at 10 ns.

The outline is derived as follows. The die must be between 27,300 and 27,419
um\ :sup:`2` (85% of 32,257.5 um\ :sup:`2`) with a height over width of 1.38
to 1.42, and it stays on the site and row grid with the 2.16 um margin of
section 5.1. The figures are given in the following table.

=====================  =======================================================
Item                   Value
=====================  =======================================================
die                    139.914 x 195.750 um (2,591 sites by 725 rows),
                       27,388.2 um\ :sup:`2`, 84.9% of the 770 MHz die,
                       height over width 1.399
core                   135.594 x 191.430 um (2,511 sites, 709 rows), 2.16 to
                       137.754 and 2.16 to 193.590, 25,956.8 um\ :sup:`2`
netlist at 1.25 ns     14,398.3 um\ :sup:`2` (6,954.6 of cells, 7,443.7 of
                       macros), 51,598 cells
starting utilization   55.5% (46.9% for the 770 MHz netlist in the 1.4 core)
room beside macros     15,290 um\ :sup:`2` outside the macros and their
                       2.16 um halos (20,060 in the 1.4 core)
=====================  =======================================================

The starting utilization is the figure that the project's utilization check
holds the derivative to, within one point, as it holds the outline of section
5.1 to 46%. Areas are those of the cells' and macros' abstracts. The 1.25 ns
netlist is 7.4 um\ :sup:`2` larger than the 770 MHz one, so the derivative
starts 8.6 points above the 770 MHz database through its core alone, and its
cells fill 45.5% of the room beside the macros at synthesis, against 34.6% in
the 1.4 core.

The regions are sized from the cell area of their units at one density,
rather than scaled from the widths of section 5.2. The bank columns and the
channel keep their widths, fetch control keeps room for its tag and
page-version macros, and decode takes the rest. The flow scales the four
logic regions to the core as in section 5.2. The following table gives the
planned widths, the widths in the core (a bank column with its halos, the
channel between the halos), the free room of each region outside the macro
halos, and the synthesized cell area of the units planned there.

==================  =======  ========  ==========  ===============  ===========
Region              Planned  In core   Free (um2)  Units (um2)      Density
==================  =======  ========  ==========  ===============  ===========
west port band      6        5.97      1,150       registers        low
fetch control       33       30.68     2,820       1,500            53%
west bank column    17       21.04     220         none
bank channel        20       15.96     3,060       360 to 1,520     12 to 50%
east bank column    17       21.04     220         none
decode              40       37.92     7,270       3,390 to 4,540   47 to 62%
east port band      3        2.99      570         registers        low
==================  =======  ========  ==========  ===============  ===========

Fetch control holds the redirect queue, address generation, the micro-TLB,
the stitch decision and the fill and snoop units (about 1,500 um\ :sup:`2`).
Decode holds the predecoders, boundary marking, cut control, the trace buffer
and the register block (3,390 um\ :sup:`2`). The back end's own pipeline
(1,150 um\ :sup:`2`) places between the channel and decode, which gives the
ranges of the table. Decode is the densest region and the one whose static IR
drop rises most. These figures are estimates for the first floorplan, and they are corrected from the cells
that each unit places. The first placement put the logic regions' cells at
45.7 to 53.0% of their room, and the planned widths of the west port band,
fetch control, decode and the east port band were then set to 5.3, 33.3,
40.3 and 2.7 um, which places them at one density. The register block and
bridge placed in the channel under the register port, not in decode.

The bank columns keep four 42 um macros each, spread over the 191.43 um of
the core at a pitch of 49.79 um, which leaves 7.79 um between macros where the
1.4 core had 13.10 um. In fetch control the tag column (63.12 um) and the
page-version columns (69.36 um) leave 58.9 um between them, against 75 um in
the 1.4 core.

The macros block M1 to M4, M5 and M7 run north and south and M8 carries
power, so the 512 fill bits and the 368 bits of window and look-ahead cross
their bank columns on M6 alone. Over the 168 um of banks in each column M6
has 2,625 tracks at its 0.064 um pitch, so the fill takes one track in five
over the west column and the window one in seven over the east column. The
macro grid keeps its straps on M5 and reaches M8 through single-cut stacks,
which leave M6 to the crossings.

The pins keep their edges and thirds. The following table gives the spacing
on each edge of the derivative. The pins of the short north and south edges
are spread along the edge.

=====  ====  =====  ===========  =====================
Edge   Pins  Layer  Edge (um)    Tracks a pin
=====  ====  =====  ===========  =====================
west   715   M4     195.750      5.7
east   418   M4     195.750      9.8
north  86    M5     139.914      33.9
south  20    M5     139.914      145.8
=====  ====  =====  ===========  =====================

The port budgets are the shares of section 6.2 at 1.25 ns, as for the 800 MHz
database: 562.5 ps outside for ``redirect_*``, 625 ps for ``tlb_fill_*`` and
``snoop_*``, 687.5 ps for ``fill_*`` and 500 ps for ``window_*`` and
``invalidate_*``, which leaves 687.5, 625, 562.5 and 750 ps inside. ``csr_*``
keeps 4,000 ps of ``reg_clk``. The setup uncertainty is 39 ps, as for the
800 MHz database of release 1.3, and hold 8 ps. Crossings and the reset
bounds are 1.25 ns in both modes, including the ``rst_n`` path through the
synchronizer bypass in shift, which had 118.5 ps to spare at 1.25 ns in the
800 MHz database of release 1.3. The power workload runs ``clk`` at 1.25 ns.
SLVT is held to 32% of the cells, static IR drop to 3% a rail, and signals to
M1 to M7.

Detailed routing starts only when global routing ends with no overflow and
placed timing at SS, with scan flops, clock gates, OCV and uncertainty, is
within 5% of the period. The outline is not relaxed. If three different
floorplans miss that gate or the timing, the best of them is routed past the
gate and signed off as it stands, and the outline that it would need is found
by the same floorplan at larger outlines through global routing only. The
derivative's digest is committed with release 1.5 in the form of release
1.2's.


6.7 Register-file 800 MHz derivative
------------------------------------

Release 1.6 adds a second derivative at 800 MHz (``clk`` at 1.25 ns), which
turns the macro area that register-file banks give back into an outline of 80%
of the 770 MHz area. It is laid out anew on all layers from the RTL with a
second bank wrapper, synthesized at 1.25 ns into its own netlist and
build folder, and signed off as ``restharrow_ifu-rf800``. It keeps the port
list, the pin sides and interface regions of section 5.4, the spare plan of
section 5.6 and the cycle behaviour of the other databases at the ports (100 windows
in 100 cycles, 9 cycles from a redirect to its first window), with ``reg_clk``
and the scan shift clocks at 10 ns.

The kit's ``fakeregfile_128x64`` is 8.36 by 33.6 um (280.9 um\ :sup:`2`), and
two of them hold a bank in 561.8 um\ :sup:`2` against 702.2 um\ :sup:`2` for
one ``fakeram_256x64`` (16.72 by 42.0 um). The bank row {set[5:0], way[1:0]}
is split on its bit 7 (set bit 5), and half h holds rows 128h to 128h+127 in
``g_half[h].u_macro``. The wrapper keeps the module name ``ifu_ram_bank``, its
ports and its cycle behaviour, and only the derivative's file list reads it.
The modules above it, the rotator included, are those of release 1.3, and the
other databases' netlists must stay byte-identical. The register files are
connected as listed in the following table.

==========================  ===================================================
Register file pin           Connection
==========================  ===================================================
``rclk``, ``wclk``          bank clock
``ren_in``                  bank enable, not write, and the half addressed
``wen_in``                  bank enable, write and the half addressed
``raddr_in``, ``waddr_in``  row bits 6:0
``wdata_in``                bank write data
``wmask_in``                the half's write enable on all 64 bits
``rdata_out``               2:1 select to the bank's read data
==========================  ===================================================

An unread register file drives X (section 4.3), so a flop loaded on each read
holds the half bit that steers the select in the next cycle. The select cannot
move into the rotator without changing the rotator's ports, so the bank data
of stage 4 passes one more gate (512 AO32 gates of 59.7 um\ :sup:`2`). Reads
and writes of a bank never share a cycle.

The derivative has 28 macros (section 4.1). A register file has all 210 signal
pins on its west edge in R0, on M4, at 6.25 a micron or one every 3.3 tracks
of the 0.048 um pitch, where the ``fakeram_256x64`` has 139 on 42 um, one
every 6.3 tracks. Every register file must therefore face a channel, and two
cannot stand side by side facing the same way. The macro clock pins rise from
24 to 48, each joined to the register tree as in section 5.5. The macro power
of section 9.2 stays at 38 mW (20 x 1.5 and 8 x 1.0 mW), but the banks'
24 mW sit on 4,494.3 instead of 5,617.9 um\ :sup:`2`, which raises their power
density from 4,272 to 5,340 mW/mm\ :sup:`2`.

The die must be between 25,700 and 25,806 um\ :sup:`2` (80% of
32,257.5 um\ :sup:`2`) with a height over width of 1.38 to 1.42, on the site
and row grid with the 2.16 um margin of section 5.1. The figures are given in
the following table.

=====================  =======================================================
Item                   Value
=====================  =======================================================
die                    135.756 x 190.080 um (2,514 sites by 704 rows),
                       25,804.5 um\ :sup:`2`, height over width 1.400
core                   131.436 x 185.760 um (2,434 sites, 688 rows), 2.16 to
                       133.596 and 2.16 to 187.920, 24,415.6 um\ :sup:`2`,
                       height over width 1.413
netlist at 1.25 ns     13,374.6 um\ :sup:`2` (7,054.4 of cells, 6,320.2 of
                       macros), 52,486 cells
starting utilization   54.8% (55.5% in the compact derivative)
room beside macros     14,138 um\ :sup:`2` outside the macros and their
                       2.16 um halos (15,290 in the compact derivative)
=====================  =======================================================

The utilization check holds the derivative to its starting utilization within
one point. The room beside the macros counts the union of the halos, which
overlap where macros stand 2.16 um apart. The cells, 99.8 um\ :sup:`2` more
than in the compact derivative, fill 49.9% of it at synthesis against 45.5%.

The banks stand in four sub-columns of five register files, A to D from west
to east, as listed in the following table. A and B face each other across the
west channel, C and D across the east channel, and the pinless backs of B
and C are one halo apart. A bank's halves stand at one height, bank 0 southmost, with
its slice and select between them. The places are spread over the core height
at a pitch of 38.03 um, 4.43 um apart, where 2.16 um gaps would take 176.64 of
the 185.76 um. Banks take places 1, 2, 4 and 5 from the south and the
page-version macros place 3, with copy 1, which the stitch decision reads,
nearest fetch control.

==========  ======================================  ===========  =========
Sub-column  Register files                          Orientation  Pins face
==========  ======================================  ===========  =========
A           half 0 of banks 0 to 3, version copy 1  MY           east
B           half 1 of banks 0 to 3, version copy 1  R0           west
C           half 0 of banks 4 to 7, version copy 0  MY           east
D           half 1 of banks 4 to 7, version copy 0  R0           west
==========  ======================================  ===========  =========

Fetch control holds only the tag column, the eight ``fakeram7_64x28`` 2.16 um
apart (63.12 um tall, 18.95 um wide with its halos), against A's west halo
with its pins west. It stands at mid-height (63.48 to 126.60 um) beside the
fill pins, between address generation and the snoop unit, which both read it.
The north third is left to the redirect queue, address generation and the
micro-TLB (1,248 um\ :sup:`2`) beside their pins. A tag column there would
have left them about 190 um\ :sup:`2` of room (750 um\ :sup:`2` in the
compact derivative).

The bank block is 63.36 um wide (four register files of 8.36 um, seven halos
and the two channels), and the flow scales the four logic regions to the
68.076 um that it leaves (68.1 um planned). The following table gives the
planned widths, the widths in the core, the free room outside the macro halos
and the synthesized cell area of the units planned there.

==================  =======  =======  ==========  ===============  ==========
Part                Planned  In core  Free (um2)  Units (um2)      Density
==================  =======  =======  ==========  ===============  ==========
west port band      5.3      5.30     984         registers        low
fetch control       22       21.99    2,807       1,520 to 1,840   54 to 66%
A with halos        12.68    12.68    none        none
west channel        4.9      4.90     910         160 to 490       18 to 53%
B and C with halos  23.2     23.20    none        none
east channel        9.9      9.90     1,839       550 to 1,310     30 to 71%
D with halos        12.68    12.68    none        none
decode              38.1     38.09    7,075       3,430 to 4,190   48 to 59%
east port band      2.7      2.70     501         registers        low
core                131.46   131.44   14,138      6,780            48%
==================  =======  =======  ==========  ===============  ==========

Fetch control holds the redirect queue, address generation, the micro-TLB,
the stitch decision, the page-version control and the fill and snoop units.
The code buffer's tag compare and valid state (320 um\ :sup:`2`) place there
or in the west channel. Each channel holds four bank slices and wrappers
(160 um\ :sup:`2`), and the east channel also the rotator and the stage 5
window register (390 um\ :sup:`2`), next to decode. The back end's other
pipeline registers (760 um\ :sup:`2`) place between it and decode. The core's
room includes 21 um\ :sup:`2` of rowless strips between register-file halos.
These figures are estimates for the first floorplan, and they are corrected
from the cells that each unit places.

The first placement left each bank's write-data registers in fetch control
and the half-bit flops of banks 4 and 5 in the west channel, so write data
for the sub-columns whose pins face east crossed the register file itself
and dropped to its pins inside its edge, and read data crossed B and C
twice. Each bank's half-bit flop and its 64 write-data registers are
therefore fixed in the bank's channel, between its halves at their
mid-height, and the channels are widened to 5.9 and 12.1 um to hold them.
The logic regions then scale to 5.05, 21.30, 35.67 and 2.57 um.

The macros block M1 to M4, M5 and M7 run north and south and M8 carries power,
so the bank block is crossed on M6, and the macro straps stay on M5. At the
0.064 um pitch M6 has 2,625 tracks over the 168 um of register files in a
sub-column and 986 over the 63.12 um tag column. The 512 fill bits take 52% of
them over the tag column and 20% over A. Over B and C the 256 fill bits for
banks 4 to 7 and the 256 read-data bits of banks 0 to 3 take 20%, and over D
the 368 window bits take 14%. With the other signals between the regions the
netlist has about 1,150 nets over A, 1,030 over B and C and 840 over D (44, 39
and 32%), counting the page-version reads at 128 bits a copy, which fall to 16
where a copy's lane select places beside its macros. Every stack from a macro
strap to M8 lands on M6 under the M8 strap, and the M8 straps cross the whole
block, so their pitch sets the M6 tracks lost over every register file. With
straps of each net 4 rows apart they take about a third of them, and the
derivative's M8 straps are 6 rows apart, which leaves every tag macro three
or four straps of each net.

The read data of banks 0 to 3 crosses B and C to the rotator, about 31 um from
channel middle to channel middle, after one more gate. The stitch loop crosses
two macros. The copy-1 version registers sit in the west channel level with
the north end of the tag column, which fills fetch control at copy 1's height,
and the registered version crosses A to fetch control in 13 to 18 um of M6
with a via stack at each end. The 46 lane enables run from fetch control over
A, B and C to the rotator, 41 to 51 um. At mid-range the loop has about 32 um
more wire than in the compact derivative. It kept 204.7 ps at 1.25 ns at SS in
release 1.3, and an estimated 20 to 30 ps of that will go, to be recovered by
placement and sizing alone. Both paths are read at the first placement.

The register files cut the rows' M1 and M2 rails into segments as short as the
west channel, and no row is left between B and C. A segment narrower than the
10.8 um pitch of the M9 straps can miss a strap of one net, so the grid must
put a via stack of each net on every rail segment between macros, and the
sign-off grid check judges it. The grid takes the M9 offset nearest 2.7 um,
on the site grid, at which every rail segment lies under a strap of each net
by at least 0.6 um, and stops if there is none. The tag column is placed from
A as placed, so that its halo meets A's and leaves no strip of row between
them.

The pins keep their edges and thirds, and the north and south pins are spread
along the edge as in the compact derivative. The following table gives the
spacing on each edge.

=====  ====  =====  ===========  =====================
Edge   Pins  Layer  Edge (um)    Tracks a pin
=====  ====  =====  ===========  =====================
west   715   M4     190.080      5.5
east   418   M4     190.080      9.5
north  86    M5     135.756      32.9
south  20    M5     135.756      141.4
=====  ====  =====  ===========  =====================

The port budgets, uncertainties, crossing and reset bounds, power workload,
SLVT share, IR drop limit, signal layers, routing gate and floorplan fallback
are those of section 6.6, and the outline is not relaxed. The derivative's
digest is committed with release 1.6 in the form of release 1.2's.


7. Resets
=========

7.1 Synchronization and gating
------------------------------

Each reset pin is synchronized by an ``ifu_reset_sync`` into both domains. The
synchronizer passes both assertion and release through two flops, so no
running flop or bridge state sees the reset change near its clock edge.
The output is the active-high ``reset`` used inside the modules, and every flop
resets synchronously. No flop has an asynchronous reset, because the kit has no
scan flop with one. With ``test_mode`` at 1 the synchronizer is bypassed and the
pin drives the reset directly.

The raw pins reach only the synchronizers. Every ``ready`` and ``valid``
output of the ``clk`` ports is ANDed with the synchronized ``clk`` reset, and
``csr_ack`` with the synchronized ``reg_rst_n`` on ``reg_clk``. The unit takes
its own transfers from these gated outputs. The reset therefore takes effect at
the ports exactly when it takes effect inside, at the second rising ``clk``
edge after ``rst_n`` falls, or one edge later when the fall is too close to an
edge to be sampled. From that edge every ``ready`` and ``valid`` is low until
two edges after the release, and the west ports then wait for the table clear
of section 7.4. A transfer completed at an earlier edge, while the pin was
already low, is a real transfer. The unit accepts it and then discards it with
the rest of its state.

``reg_rst_n`` acts in the same way on ``csr_ack`` at the second rising
``reg_clk`` edge after its fall. Each domain sees the other domain's reset
through a two-flop synchronizer of its own, so four synchronizers are used in
all. Both reset pins are asynchronous inputs. Their paths to the synchronizers
are bounded by a maximum delay of one ``clk`` period and need no timing relation
to either clock.

7.2 Each reset alone and both together
--------------------------------------

What each reset does is listed in the following table.

+---------------+--------------------------------------+--------------------+------------------------------------+
| Reset         | Clears                               | Keeps              | Register port                      |
+===============+======================================+====================+====================================+
| ``rst_n``     | The whole ``clk`` domain: redirect   | The ``reg_clk``    | An open request ends within four   |
| alone         | queue, pipeline, trace buffer,       | half of the        | ``reg_clk`` cycles, with           |
|               | micro-TLB, code buffer valid bits    | bridge.            | ``csr_ack``, ``csr_error`` at 1    |
|               | (the cached code is lost),           |                    | and read data 0, or with its       |
|               | outstanding miss, snoop state,       |                    | normal response when its access    |
|               | registers and counters. The          |                    | was performed before ``rst_n``     |
|               | page-version table is then cleared   |                    | took effect (free). A request      |
|               | (section 7.4).                       |                    | raised while ``rst_n`` is low ends |
|               |                                      |                    | with ``csr_error`` at 1 and read   |
|               |                                      |                    | data 0. After reset the ``clk``    |
|               |                                      |                    | half acts only on a request that   |
|               |                                      |                    | it has first seen low.             |
+---------------+--------------------------------------+--------------------+------------------------------------+
| ``reg_rst_n`` | The ``reg_clk`` half (port           | Registers,         | ``csr_ack`` falls when the reset   |
| alone         | registers, request and acknowledge   | counters and       | takes effect. An access that the   |
|               | state), and the ``clk`` half of the  | everything else in | ``clk`` half has already performed |
|               | bridge through a synchronizer into   | the ``clk``        | stands.                            |
|               | ``clk``.                             | domain.            |                                    |
+---------------+--------------------------------------+--------------------+------------------------------------+
| both          | Everything.                          | Nothing.           | ``csr_ack`` falls when             |
|               |                                      |                    | ``reg_rst_n`` takes effect, and    |
|               |                                      |                    | the port is idle after both        |
|               |                                      |                    | releases.                          |
+---------------+--------------------------------------+--------------------+------------------------------------+

The outcome at each port is given in the Restharrow-IFU interface, section 8.

7.3 Minimum length
------------------

Each reset must be held low for at least 80 ns with both clocks running. This
is 8 ``reg_clk`` cycles, 62 ``clk`` cycles at 770 MHz and 64 at 800 MHz. The
longest chain that a reset must complete runs through the bridge. ``rst_n``
reaches the ``reg_clk`` half within three ``reg_clk`` cycles, one to catch the
asynchronous edge and two through the synchronizer, and the ``reg_clk`` half
needs one more cycle to end an open request. That is 40 ns, and the minimum
doubles it. The ``clk`` side needs two ``clk`` edges to synchronize either
reset, one more if the fall is not sampled at the first, and one edge to clear,
which is under 6 ns. The page-version table clear runs after the release
(section 7.4) and needs no reset time.

A shorter reset can be missed by the ``reg_clk`` synchronizer. The ``clk`` half
would then wait for a request level that the ``reg_clk`` half never drops, and
the register port would hang.

7.4 Page-version table clear
----------------------------

When ``rst_n`` is released, the unit writes zero into the 128 rows of all four
page-version macros, one row per cycle. No west port is ready until this is
done, which is shown by ``STATUS.table_ready``. The west ready outputs
therefore rise together at the 130th ``clk`` edge after the first edge that
follows the release, or one edge later when the release is too close to that
edge to be sampled.


8. Scan and clock gating
========================

The design has full scan. Every flop is a scan flop except the two stages of
each reset synchronizer. Eight chains are stitched by placement after the first
global placement. Chains 0 to 6 are on ``clk`` and balanced, and chain 7 is on
``reg_clk``. ``scan_out`` is tied low in the RTL and connected by the flow. No
chain ends on the first stage of a synchronizer.

Clock gates are ``ifu_clock_gate`` wrappers around the kit's
``ICGx1_ASAP7_75t_R``, with their test enable on ``scan_en``, so every gated
flop shifts. The gates hold stages 5 to 8 during a hold and stop idle
registers.

The two modes are listed in the following table. ``scan_en`` and ``test_mode``
are held by case analysis in each.

=====  ===========  =============  =============================  ===============
Mode   ``scan_en``  ``test_mode``  ``clk``                        ``reg_clk``
=====  ===========  =============  =============================  ===============
func   0            0              1.2987 ns, 1.25 ns after ECO   10 ns
shift  1            1              10 ns                          10 ns
=====  ===========  =============  =============================  ===============

In shift the reset synchronizers are bypassed, and both reset pins must be held
high.


9. Budgets
==========

9.1 Cells
---------

The planned cells and the measured counts at ``TRACE_DEPTH`` 6 are listed by
unit in the following table. The measured counts exclude scan, hold buffers and
the other cells that layout adds.

==================================================  =======  =====================================
Unit                                                Planned  Measured at depth 6
==================================================  =======  =====================================
length predecoders                                  16,000   14,944
boundary marking and cut handling                   11,000   5,965 (marking 2,161, cut 3,804)
rotator, window path, code buffer control, fill     11,500   3,857 (code buffer 3,788, fill 69)
micro-TLB                                           4,000    5,770
trace buffer (4 entries planned, 6 measured)        4,000    6,407
fetch address and redirect queue                    2,500    1,943
registers and bridge                                2,500    1,283
snoop and page check                                1,500    604
other pipeline registers and top level              4,000    10,776
hold buffers at macro inputs                        2,000    none (added in layout)
total                                               59,000   51,549
==================================================  =======  =====================================

``TRACE_DEPTH`` was set from the first synthesis, which was run at depth 4 and
counted 46,764 cells, with about 1,040 cells a buffer entry. Depth 6 gives
49,064 cells, the nearest of depths 3 to 6 to 50,000, and it was chosen. The
measured column is the count by unit of the current RTL at depth 6,
synthesized at 1.2987 ns, 51,549 cells in all. About 1,800 of the
predecoders' cells and 200 of cut handling's give whether the bytes that
decide each length lie in the page (section 2.4). Throughput and latency do
not depend on the depth (section 2.4). The locked ceiling is 100,000 cells.
With scan, repair, spares and about 2,500 hold buffers, the routed 770 MHz
database has about 61,000 cells.

Boundary marking came out far smaller than planned, at about 2,200 cells for
the marking itself and about 6,000 with stage 7's cut handling, against 11,000.
Doubling inside 8-byte groups with precomposed exit tables (section 2.4)
replaced the planned doubling over full 32-bit masks. The micro-TLB and the
stage registers of the back end came out larger than planned.

9.2 Other budgets
-----------------

The other budgets are listed in the following table.

=========================  ====================================================
Budget                     Value
=========================  ====================================================
redirect to first window   10 cycles at most at both clocks, 9 planned
throughput                 100 windows per 100 cycles without a fill or snoop,
                           stitched windows included, at depths 3 to 6
SLVT share                 at most 32% of the cells, and at most 29% in the
                           770 MHz database, so that the ECO's touches cannot
                           pass the limit
ECO touches                at most 3% of the instances of the routed 770 MHz
                           database over all rounds: 1,792 of its 59,763
                           instances
static IR drop             3% of the supply on each rail, with the macros at
                           3 mW (``fakeram_256x64``), 1 mW (``fakeram7_64x28``)
                           and 1.5 mW (``fakeregfile_128x64``), 38 mW in all
                           (estimates, since the macros have no power data)
placed trial netlist       within about 5% of 1.2987 ns at SS with scan, clock
                           gates, OCV and uncertainty, with the slack at
                           1.25 ns reported beside it
=========================  ====================================================

An instance counts as touched by the ECO when it is resized, swapped to another
threshold voltage, moved or added, and it counts once over all rounds.
Physical-only cells (taps, fill and decap) count neither as touches nor in the
instance total. From the first full pass on, the failing endpoints at 1.25 ns
and the touches that each needs are counted as a forecast, which must stay
under the limit. A forecast over the limit is fixed in the RTL or the floorplan
before RTL freeze.

The ECO works in rounds on a copy of the routed 770 MHz database, which the
frozen RTL and scripts rebuild. Each round extracts the layout, times it at
1.25 ns, changes cells, places and routes the changed cells incrementally and
lays the fill again. Round 1 sizes cells and swaps threshold voltages on the
failing paths. Round 2 repairs hold at both corners. Buffering is allowed but
is used only where sizing cannot close a path. No logic is rebuilt, copied or
removed, and the cells and nets of the clock tree are held. The final database
is proved equivalent to the frozen 770 MHz netlist and signed off against the
same limits, with ``clk`` at 1.25 ns.


10. Verification
================

The top-level testbench ``restharrow_ifu_tb`` is written from this
specification and the interface, by someone other than the RTL's author, and
checks every window, record, invalidate and register response. Its runs are
listed in the following table.

==============================  ===============================================
Run                             Main cases
==============================  ===============================================
``test=workload``               sustained stream, throughput and latency
                                figures, activity for power
``test=crossing``               page crossings, stitch failures and restarts,
                                hash-sharing pages, the 12-bit version wrap,
                                a snoop's stale mark in each micro-TLB entry,
                                a VEX prefix and a prefix run on the last
                                bytes of a page whose length the next page
                                decides, and cut windows at page offsets
                                4051 to 4095 with such a length-1 start at
                                every opcode position from 0 to 45
``test=straddle``               instructions starting at offsets 18 to 31,
                                instructions carried into cut windows, and a
                                table of every opcode, prefix, VEX and ModRM
                                form fetched from all 32 start offsets
``test=misses``                 code buffer misses, the outstanding miss, a
                                snoop between a miss record and its fill
``test=backpressure``           ``window_ready`` and ``invalidate_ready`` low,
                                holds with windows in every stage from 1 to 4
``test=parity``                 parity injection into each tag copy, in fetch
                                and during a snoop
``test=registers``              every register, error responses, a write
                                against a counter update
``test=resets``                 each reset alone and both, at the minimum
                                length, in mid-traffic and in each cycle of a
                                register transfer, an access in the first cycle
                                after each, a reset while a window and an
                                invalidate wait on ``ready``
``test=random``, seeds 1, 2     random traffic on every port
``test=records``                records that open a trace, the issue pointer
                                after a partial drop, a miss record dropped by
                                a hold, a re-steer during a hold, a redirect's
                                first window dropped by snoops, a micro-TLB
                                fill in the cycle of the wait
``test=versions``               micro-TLB fills in each cycle around a snoop's
                                version write at the 12-bit wrap, a filler
                                behind a store to a shared hash entry
==============================  ===============================================

The runs above belong to the locked testbench, which does not reach
``STITCH_CONTROL`` or the bypass. From release 1.3 a second testbench,
``stitch_control_tb`` in ``bench/``, tests the register, the bypass and the
bit's timing against holds and replays (Restharrow-IFU interface, sections 4.4
and 6).

``checks/throughput_depth.py`` measures the throughput at depths 3, 4 and 6.
The ordering of fills, snoops, misses and micro-TLB fills is model-checked in
Murphi. ``model/murphi/messages.m`` models the messages, and a message that a
state does not expect is an error. ``model/murphi/pipeline.m`` steps the
pipeline cycle by cycle with the valid bits, the redirect queue, the
outstanding miss, the micro-TLB and the version table, and with the holds and
replays of section 3.2. Both check ownership, data, order and deadlock. The
models found five faults in the specification as written, and each
counterexample became a rule of this specification and a directed bench case
(Restharrow-IFU design review, P1 to P5).


11. Revisions
=============

The revisions of the design are listed in the following table. Each release
is named by its commit in the implementation repository's README.

========  ==================================================================  =========================================
Release   Change                                                              Reason
========  ==================================================================  =========================================
1.0       770 MHz database and 800 MHz timing ECO                             first release
1.1       scan chains restitched in clock tree order                          scan-input hold buffers
1.2       spare cells in the base layers (section 5.6), no change of logic    metal-only changes after base freeze
1.3       ``STITCH_CONTROL`` at 0x0030 with ``version_check_disable``,        lets the translator take over the
          made on metal alone on the spare cells of 1.2                       version check if the compare is in doubt
1.4       900 MHz grade laid out anew on all layers from the 1.3 RTL          top bin of the part (C-stepping)
          (section 6.5); the 770 and 800 MHz databases of 1.3 unchanged
1.5       compact 800 MHz derivative in 85% of the area, laid out anew on     smaller tile for another part
          all layers from the 1.3 RTL (section 6.6); the databases of 1.4
          unchanged
1.6       register-file derivative at 800 MHz in 80% of the area, with its    smaller tile from the register files'
          own bank wrapper on two register files a bank (section 6.7); the    macro area
          databases of 1.5 unchanged
1.7       a cut window keeps an instruction only when the bytes that decide   a length read from the zeroed bytes of
          its length lie in the page (section 2.4); all five databases laid   the next page was kept as an
          out anew from the RTL with their released pins, the 800 MHz one     instruction
          by the timing ECO of the 770 MHz one
========  ==================================================================  =========================================

Releases 1.3 and 1.7 are the changes of the 20-macro design's RTL after its
freeze. Release 1.3 adds the register and the bypass term of section 2.3 and
changes nothing else. With the bit at 0 every window is stitched or cut in the
same cycle as in release 1.1. The only other difference is an access to
0x0030, which release 1.1 refused as unmapped. Release 1.7 changes only which
starts a cut window keeps (section 2.4, and Restharrow-IFU interface, section
4.4). The spare cells of section 5.6 cannot take a change in all 32
decoders, so every database is laid out again on all layers, with the pins of
its released abstract.

Release 1.6 adds a bank wrapper that only the register-file derivative's
file list reads, and the RTL of the other databases is unchanged.


12. References
==============

The following documents are cited.

* "Optymalizacja architektury mikrokontrolerów przeznaczonych do realizacji w
  układach FPGA", section 2, on distributed control, where each block decodes
  its own commands from a shared command bus.
* "Microcontrolador compatible con PIC 16C84, descripción de hardware",
  section Resultados, as background on registers reached over a simple
  handshake bus.
