..
   ============================================================================
   interface.rst
   Ports, registers and transfer rules of the fetch unit
   ============================================================================

========================
Restharrow-IFU interface
========================

Restharrow-IFU takes redirects, line fills, store snoops and micro-TLB fills on
its west edge, and it delivers windows and page invalidates on its east edge.
Every one of these ports is a valid/ready interface on ``clk``. The registers
are reached through a four-phase request/acknowledge port on ``reg_clk`` on the
north edge. This document gives what is seen at the ports and registers, in
enough detail to verify the unit from it. The function and the internal
organisation are given in the Restharrow-IFU specification.


1. Ports
========

The ports are listed in the following table, in the order of the top module
``restharrow_ifu``. The parameter ``TRACE_DEPTH`` (3 to 6, default 6) sets the
depth of the trace buffer.

=============================  ====  =====  ===========  ===========================================
Name                           Dir   Width  Clock        Meaning
=============================  ====  =====  ===========  ===========================================
``clk``                        in    1      (clock)      main clock
``rst_n``                      in    1      ``clk``      main reset, active low
``reg_clk``                    in    1      (clock)      register-port clock, asynchronous
``reg_rst_n``                  in    1      ``reg_clk``  register-port reset, active low
``scan_en``                    in    1      (static)     scan shift enable, 0 in operation
``test_mode``                  in    1      (static)     test mode, bypasses the reset
                                                         synchronizers, 0 in operation
``scan_in``                    in    8      both         chains 0 to 6 on ``clk``, chain 7 on
                                                         ``reg_clk``
``scan_out``                   out   8      both         chain outputs, as ``scan_in``
``redirect_valid``             in    1      ``clk``      redirect offered
``redirect_ready``             out   1      ``clk``      redirect can be taken
``redirect_address``           in    48     ``clk``      guest virtual byte address where a trace
                                                         starts
``tlb_fill_valid``             in    1      ``clk``      micro-TLB fill offered
``tlb_fill_ready``             out   1      ``clk``      micro-TLB fill can be taken
``tlb_fill_virtual_page``      in    36     ``clk``      VA[47:12]
``tlb_fill_physical_page``     in    27     ``clk``      PA[38:12]
``tlb_fill_version``           in    12     ``clk``      bits 11:0 of the page version under which
                                                         the page was translated
``fill_valid``                 in    1      ``clk``      line fill offered
``fill_ready``                 out   1      ``clk``      line fill can be taken
``fill_address``               in    33     ``clk``      physical line address PA[38:6]
``fill_data``                  in    512    ``clk``      line byte k at [8k+7:8k]
``snoop_valid``                in    1      ``clk``      store snoop offered
``snoop_ready``                out   1      ``clk``      store snoop can be taken
``snoop_address``              in    39     ``clk``      physical byte address of a store
``window_valid``               out   1      ``clk``      window or record presented
``window_ready``               in    1      ``clk``      window can be taken
``window_data``                out   256    ``clk``      window byte p at [8p+7:8p]
``window_boundary``            out   32     ``clk``      bit p set where an instruction starts at
                                                         byte p
``window_address``             out   48     ``clk``      by kind (section 4.2)
``window_version_first``       out   16     ``clk``      by kind (section 4.2)
``window_version_second``      out   16     ``clk``      by kind (section 4.2)
``window_kind``                out   2      ``clk``      0 fetched, 1 cut, 2 miss record,
                                                         3 next-page record
``window_trace_start``         out   1      ``clk``      first window of a trace
``invalidate_valid``           out   1      ``clk``      page invalidate presented
``invalidate_ready``           in    1      ``clk``      page invalidate can be taken
``invalidate_page``            out   27     ``clk``      physical page of the store
``invalidate_version``         out   16     ``clk``      the page's new version
``csr_req``                    in    1      ``reg_clk``  request level
``csr_write``                  in    1      ``reg_clk``  1 for a write, 0 for a read
``csr_address``                in    16     ``reg_clk``  byte address of a 32-bit register,
                                                         bits 1:0 must be 0
``csr_write_data``             in    32     ``reg_clk``  write data
``csr_ack``                    out   1      ``reg_clk``  acknowledge level
``csr_error``                  out   1      ``reg_clk``  access refused, valid while ``csr_ack``
                                                         is 1
``csr_read_data``              out   32     ``reg_clk``  read data, valid while ``csr_ack`` is 1
=============================  ====  =====  ===========  ===========================================


2. Handshakes
=============

2.1 Valid/ready ports
---------------------

A transfer happens at a rising edge of ``clk`` at which ``valid`` and ``ready``
are both 1. Transfers on different ports at the same edge are all taken. The
unit samples an input payload only at its transfer, so a sender may change
or withdraw an offer before it is taken. Once the unit raises
``window_valid`` or ``invalidate_valid``, the valid and the payload stay
unchanged until the transfer, unless ``rst_n`` takes effect (section 8).

No ``ready`` or ``valid`` output depends on an input in the same cycle. The
conditions under which the unit is ready or valid are listed in the following
table. "After reset" includes the page-version table clear that follows
``rst_n`` (Restharrow-IFU specification, section 7.4).

======================  ========================================================
Output                  High when
======================  ========================================================
``redirect_ready``      after reset, while fewer than eight redirects are held
``tlb_fill_ready``      after reset
``fill_ready``          after reset, while no fill or snoop is in progress
``snoop_ready``         after reset, while no fill or snoop is in progress and
                        no invalidate is waiting
``window_valid``        while the trace buffer holds a window or record
``invalidate_valid``    while a snoop's invalidate is waiting
======================  ========================================================

A redirect is held from its transfer until its first window or record has
passed stage 4. A fill keeps ``fill_ready`` and ``snoop_ready`` low for the
two cycles after its transfer. How long a snoop keeps them low is not part of
the interface. A snoop holds fetch for 32 cycles, most of them for the sweep of
the 64 sets, and keeps ``snoop_ready`` low for about 34 cycles when its
invalidate is taken at once.

2.2 Register port
-----------------

The register port uses a four-phase handshake on ``reg_clk``.

1. The requester sets ``csr_write``, ``csr_address`` and, for a write,
   ``csr_write_data``, and raises ``csr_req``. These must stay stable until
   ``csr_ack`` rises.
2. The unit performs the access once and raises ``csr_ack`` with
   ``csr_read_data`` and ``csr_error``, which stay valid while ``csr_ack`` is 1.
3. The requester drops ``csr_req``.
4. The unit drops ``csr_ack``. The next request may start once ``csr_ack`` is 0.

An access crosses into ``clk`` and back through two-flop synchronizers and
takes about six ``reg_clk`` cycles from request to acknowledge. The count is not
part of the interface. Section 6 gives the access rules and section 8 the
behaviour under reset.


3. Addresses and pages
======================

Guest virtual addresses (VA) have 48 bits and guest physical addresses (PA) 39
bits. Pages are 4 KB, so VPN = VA[47:12] and PPN = PA[38:12], and lines are 64
bytes. The definitions below are used throughout.

* The window at address A holds guest bytes A to A+31, at any byte alignment,
  and is fetched with the 14 bytes after it, 46 bytes in all. The next
  sequential window is at A+32.
* The window needs the next page when its 46 bytes run past the end of the
  page, which is when A[11:0] is 4051 or more.
* page_bytes = 4096 - A[11:0] is the number of the 46 bytes that lie in the
  window's first page. It is 1 to 45 for a window that needs the next page.
* Page versions are 16-bit counts kept per hash of the physical page number
  (Restharrow-IFU specification, section 4.2). Pages that share a hash share a
  version.

Addresses wrap modulo 2\ :sup:`48`, so the window after 0xFFFF_FFFF_FFE0 is at
0 and the page after VPN 2\ :sup:`36`\ -1 is VPN 0.


4. Windows and traces
=====================

4.1 Windows and instruction starts
----------------------------------

A trace starts at a redirect or at a restart decided by the unit. Its first
window is fetched at the start address with entry offset e = 0. The first item
of the trace on the port has ``window_trace_start`` at 1, and it is either that
window or a record that replaced it (section 4.3). Every accepted redirect
therefore opens exactly one trace on the port, with a window or a record, in
the order of acceptance. Each later window of the trace is at the previous
window's address plus 32, and its entry offset is the carry of the previous
fetched window of the trace.

For each window byte p from 0 to 31, len[p] is the length of the instruction
that would start at p, decoded from bytes p to p+14 of the 46 fetched bytes by
the rules of the Restharrow-IFU guest instruction lengths. The instruction
starts are s(0) = e and s(k+1) = s(k) + len[s(k)] for as long as s(k) is below
32, and ``window_boundary`` has a bit set at each of them. The first start at
32 or above, less 32, is the carry (0 to 14) into the next window. When the
carry is not zero, the instruction at the last start in the window is the
carried instruction, and its address is A plus that start.

Only fetched windows (kind 0) update the carry and the carried instruction.
Records leave both unchanged.

4.2 Window kinds
----------------

The window port delivers four kinds of item. The contents of each field are
listed by kind in the following table.

+---------------------------+-------------------+------------------+-----------------+------------------------+
| Field                     | Fetched (0)       | Cut (1)          | Miss record (2) | Next-page record (3)   |
+===========================+===================+==================+=================+========================+
| ``window_data``           | bytes A to A+31   | bytes A to A+31, | 0               | 0                      |
|                           |                   | zero from byte   |                 |                        |
|                           |                   | page_bytes on    |                 |                        |
+---------------------------+-------------------+------------------+-----------------+------------------------+
| ``window_boundary``       | instruction       | kept instruction | 0               | 0                      |
|                           | starts            | starts           |                 |                        |
+---------------------------+-------------------+------------------+-----------------+------------------------+
| ``window_address``        | A                 | A                | missing line in | page needed in bits    |
|                           |                   |                  | bits 38:6,      | 47:12, other bits 0:   |
|                           |                   |                  | other bits 0    | VPN(A) after a         |
|                           |                   |                  | (line 1 if it   | first-page miss,       |
|                           |                   |                  | misses, else    | VPN(A)+1 after a cut   |
|                           |                   |                  | line 2)         |                        |
+---------------------------+-------------------+------------------+-----------------+------------------------+
| ``window_version_first``  | version of PPN(A) | version of       | 0               | 0                      |
|                           |                   | PPN(A)           |                 |                        |
+---------------------------+-------------------+------------------+-----------------+------------------------+
| ``window_version_second`` | version of the    | 0                | 0               | after a cut, the next  |
|                           | next page's PPN   |                  |                 | page's version as read |
|                           | if the window     |                  |                 | for the cut window if  |
|                           | needs the next    |                  |                 | VPN(A)+1 hit in the    |
|                           | page, else 0      |                  |                 | micro-TLB, else 0; 0   |
|                           |                   |                  |                 | after a first-page     |
|                           |                   |                  |                 | miss                   |
+---------------------------+-------------------+------------------+-----------------+------------------------+
| ``window_trace_start``    | 1 on the first    | 1 on the first   | 1 when it       | 1 when it replaces the |
|                           | item of a trace   | item of a trace  | replaces the    | first window of a      |
|                           |                   |                  | first window of | trace, else 0          |
|                           |                   |                  | a trace, else 0 |                        |
+---------------------------+-------------------+------------------+-----------------+------------------------+

The version fields hold the page-version table as read for the window, before
any fill or snoop that the window did not see (section 5).

4.3 Records and waits
---------------------

Stage 2 of the pipeline turns a window into a record, in the following order
of priority.

1. If VPN(A) misses in the micro-TLB, the window becomes a next-page record
   for VPN(A). Fetch then waits for a micro-TLB fill or a redirect.
2. If line 1 misses in the code buffer, or line 2 is needed (A[5:0] of 19 or
   more), is known (in the same page, or in the next page with a micro-TLB hit)
   and misses, the window becomes a miss record for line 1 if it misses and
   line 2 otherwise. Fetch then waits for a fill or a redirect.

Windows fetched before the record are delivered before it, and no later window
of the trace follows until the wait ends. A micro-TLB wait ends at the next
micro-TLB fill, whatever its page, and a fill wait ends at the next fill,
whatever its line. The window is then fetched again with its own entry offset,
and can turn into a record again. A record that replaced the first window of a
trace carries ``window_trace_start`` at 1 and opens the trace. The window that
replays it carries 0, and its boundary marking still starts at entry offset 0.
A redirect ends either wait instead, and the waiting window is then abandoned.

The unit keeps one outstanding miss. It is set with its miss record in stage 2,
and it is cleared again if a hold drops the record before stage 5, so that the
replayed window sends the record anew. While a miss record's fill has not been
taken, a new miss sends no record. Its window waits for the next fill and is
fetched again, and it sends its record then if it still misses. When that
window is a redirect's first window, only a fill ends the wait, so that the
redirect's trace is not skipped.

Any micro-TLB fill ends a micro-TLB wait, so a fill of another page can replay
a window that sends a second next-page record for the same page. Records for
one page may therefore repeat, and the translator must answer every next-page
record with a micro-TLB fill of its page or with a redirect.

4.4 Page crossings and cuts
---------------------------

A window that needs the next page and passes the checks of section 4.3 is
stitched when VPN(A)+1 hits in the micro-TLB in an entry that is not stale and
whose 12-bit version equals bits 11:0 of the current version of the entry's
PPN. A stitched window is delivered as kind 0 like any other.

A window that is not stitched is a cut window. Its bytes from page_bytes on are
zero in ``window_data``, and the lengths of section 4.1 are decoded with those
bytes at zero. The kept instructions are the starts p for which
p + len[p] <= page_bytes and every byte that decides len[p] lies below
page_bytes. The bytes that decide a length are defined in the Restharrow-IFU
guest instruction lengths, section 7. A valid encoding that ends in the page
always meets the second condition, so it matters only for the length-1
results of invalid and over-long encodings. A start that is not kept is never
followed by a kept one. The unit then acts on the first of the following
cases that applies. In cases (a) and (b), and in case (c) when the last kept
instruction ends at the page end, the cut is followed by a next-page record for
VPN(A)+1. Fetch then waits for a micro-TLB fill or a redirect and, after the
fill, restarts at the restart point.

(a) The entry offset e is greater than page_bytes, so the carried instruction
    from the previous window does not end in this page. The cut window is not
    delivered, and only the record is sent. The restart point is the carried
    instruction's address.

(b) There is no kept instruction, because the instruction at e is not kept.
    The cut window is not delivered, and only the record is sent. The restart
    point is A + e. When the cut window was the first window of a trace, the
    record carries ``window_trace_start`` at 1 in its place.

(c) There is at least one kept instruction. The window is delivered as kind 1,
    with a boundary bit at each kept start. With L the end of the last kept
    instruction, the restart point is A + L. When L equals page_bytes, the
    record follows the cut window with ``window_trace_start`` at 0, and fetch
    waits. Otherwise fetch re-steers to A + L at once, with no record and no
    wait.

A restart always begins a new trace, also after a record, so the restarted
window carries ``window_trace_start`` at 1. The restarted window at A + L in
case (c) starts with an instruction that crosses the page, so if nothing has
changed its own cut ends in case (b). A redirect does not end the wait for the restart
decision, but it does end the wait for the micro-TLB fill, and the restart is
then abandoned.

As an example, a trace reaches a window at page offset 4069 (page_bytes 27)
whose instruction starts include 25, with 0F 1F 44 00 00 at bytes 25 to 29,
and the next page's version has changed. The window is cut with its starts
below 25 kept, and fetch re-steers to page offset 4094 as a new trace. That
window has page_bytes 2, and its first instruction crosses the page, so a
next-page record is sent in its place with ``window_trace_start`` at 1, and
fetch waits. After the micro-TLB fill, a new trace starts at offset 4094, and
its stitched window delivers the instruction whole.

As a second example, a window at page offset 4070 (page_bytes 26) holds
one-byte instructions at bytes 0 to 24 and C4 at byte 25, the first byte of
the 9-byte VEX instruction C4 E2 79 18 05 11 22 33 44, and the stitch fails.
With the zero byte in place of E2, C4 decodes as a VEX prefix with an invalid
map, of length 1. Its map byte decides that length and lies in the next page,
so the start at byte 25 is not kept. The window is delivered with starts 0 to
24, and fetch re-steers to page offset 4095 as a new trace. That window has
page_bytes 1 and no kept instruction, so a next-page record replaces it, and
after the micro-TLB fill the stitched window at offset 4095 delivers the
instruction whole.

The version check can be turned off by ``STITCH_CONTROL.version_check_disable``
(section 6). With the bit at 1, a window that needs the next page is stitched
when VPN(A)+1 hits in an entry that is not stale, whatever the entry's
version. A stale entry, or a miss, still gives a cut as above. A stitched
window carries in ``window_version_second`` the next page's version that the
page-version table gave for it, with the bit at 0 or 1 alike. With the bit at 0,
every window is stitched or cut exactly as in release 1.1.

The bit is read where the stitch decision is made, in pipeline stage 4. The
register takes a write at the ``clk`` edge that performs the access, and
every window whose stitch decision is made after that edge is decided with
the new value. A window whose decision is made in the cycle that ends at that
edge is decided with the old value. ``csr_ack`` rises at least two ``reg_clk``
edges after that edge, so every window that is fetched after the acknowledge is decided with
the new value. Windows already past stage 4 at the write keep their
decision. They can still reach the window port after the acknowledge, from
stages 5 to 8 and from the trace buffer. A window in stages 1 to 4 that a hold
drops is decided again when its replay reaches stage 4, with the value of the
bit at that time, and so is a window that waits for a fill or a micro-TLB fill
and is fetched again. A window that a hold keeps in stages 5 to 8 keeps its
decision.

While the bit is 1 the translator takes over the version check of the next
page. A stitched window whose next page's entry is out of date is delivered
as kind 0, and no next-page record asks for a new translation of that page.
The translator must compare ``window_version_second`` of every window that
needs the next page with its own version of the next page. On a mismatch, it
must drop the instructions that have bytes in the next page, as section 4.5
does for bytes that were not delivered, and refresh the micro-TLB entry with a
micro-TLB fill of the page or replace the trace with a redirect. The rules of
section 4.3 for records and waits are unchanged, and a next-page record for a
miss or a stale entry must still be answered.

4.5 Instructions and traces
---------------------------

An instruction belongs to a trace only when all of its bytes were delivered in
that trace's windows. The translator drops an instruction whose bytes were not
all delivered in its trace. This is the case for an instruction carried out of
the last window of a trace, such as the carried instruction before a cut of
case (a).

4.6 Latency and throughput
--------------------------

A redirect taken at edge n has its first window presented so that it can be
taken at edge n + 9. This holds with an empty redirect queue, no fill or snoop,
``window_ready`` at 1 and hits in the micro-TLB and code buffer. The
specification's limit is 10 cycles. Under the same conditions the unit delivers
one window a cycle, including windows that need the next page and are stitched.
While fills or snoops arrive back to back at the rate that their ports allow,
fetch may make no progress. It resumes at full rate when they stop.


5. Code buffer, versions and micro-TLB
======================================

5.1 Fills
---------

A fill is written into the set of its line address. The victim is the lowest
invalid way, or else the way under the set's 2-bit round-robin pointer, which
advances on each fill to the set. The line is written valid, except when it
matches the outstanding miss and that miss is stale, in which case it is
written invalid. A fill that matches the outstanding miss clears it. Any fill
ends a fill wait. A fill that the unit did not ask for is cached like any other.
A fill taken at the edge that ends cycle T is written in cycle T+2, and windows
read before that cycle do not see it.

While ``CONTROL.parity_inject`` is 1, every fill writes its tag into the copy
selected by ``CONTROL.inject_copy`` with the parity bit inverted. A tag with a
parity error is treated as a miss of its way in fetch, clears the way's valid
bit and is counted in ``PARITY_ERRORS``. Only the tags of valid ways are
checked for parity, in fetch and in the snoop sweep. When several ways of a set
hit, the lowest way is used.

5.2 Snoops and invalidates
--------------------------

A snoop of page P (``snoop_address[38:12]``) increments the version of P's hash
entry, modulo 2\ :sup:`16`, and sends one invalidate with ``invalidate_page`` =
P and ``invalidate_version`` = the new version. Invalidates leave in the order
of their snoops. Pages that share P's hash take the same new version, and no
invalidate is sent for them.

The snoop also clears every line whose tag is P or has a parity error, marks
stale every micro-TLB entry whose PPN has P's hash, and marks the outstanding
miss stale if it lies in page P. Lines of other pages are kept.

Each window's tags, bank data and versions are read with no fill or snoop
write between them, because a fill or snoop drops the windows in stages 1 to 4,
which are then fetched again. A window is therefore read wholly before or
wholly after each fill and snoop. A window read before a snoop of its page
carries the old version, and the translator discards it by that version.

5.3 Micro-TLB
-------------

The micro-TLB has 16 entries. A micro-TLB fill whose virtual page matches a
valid entry replaces that entry. Otherwise it goes into the lowest invalid
entry, or else into the entry under a 4-bit round-robin pointer. The pointer
advances by one each time it chooses the entry. A micro-TLB fill is written in
the cycle after its transfer, and it clears the entry's stale mark, except when
a snoop marks entries stale in the same cycle and the filled page has the
snooped hash. The entry is then written stale. A stale entry still translates
the window's own page but fails every stitch into its page.

A lookup in the cycle of a micro-TLB fill sees the old contents. Each window
records a 3-bit count of micro-TLB fills at its lookup. If fetch is about to
wait for a micro-TLB fill and a fill has been taken since that lookup, the
window is fetched again at once instead of waiting.

5.4 State after reset
---------------------

After ``rst_n`` every code buffer line and micro-TLB entry is invalid, there is
no outstanding miss, every page version is 0, and every round-robin pointer, of
each code-buffer set and of the micro-TLB, is 0.


6. Registers
============

The registers are 32 bits wide, in the ``clk`` domain, behind the register
port. They are listed in the following table.

=======  ==================  ======  =================  ==================================================
Address  Name                Access  Reset              Fields
=======  ==================  ======  =================  ==================================================
0x0000   ``IDENT``           RO      0x5249_0100        [31:0] 0x5249_0100 + ``TRACE_DEPTH``
                                     + depth            (0x5249_0106 at depth 6)
0x0004   ``CONTROL``         RW      0                  [0] parity_inject, [1] inject_copy
                                                        (section 5.1), [31:2] read as 0
0x0008   ``STATUS``          RO      0                  [0] table_ready, [1] miss_outstanding,
                                                        [2] waiting_for_fill, [3] waiting_for_tlb,
                                                        [31:4] 0
0x0010   ``WINDOWS``         RW      0                  windows of kind 0 and 1 transferred
0x0014   ``MISSES``          RW      0                  miss records transferred
0x0018   ``RESTARTS``        RW      0                  windows whose stitch failed, each counted once,
                                                        also when its record replaces it or a redirect
                                                        abandons its restart
0x001C   ``SNOOPS``          RW      0                  snoops taken
0x0020   ``PARITY_ERRORS``   RW      0                  cycles in which a tag parity error was found,
                                                        in fetch or in a snoop sweep
0x0030   ``STITCH_CONTROL``  RW      0                  [0] version_check_disable (section 4.4),
                                                        [31:1] read as 0
=======  ==================  ======  =================  ==================================================

``STATUS.table_ready`` rises when the page-version table clear after ``rst_n``
is done. ``STATUS.miss_outstanding`` is 1 from a miss record in stage 2 until a
fill of its line is written, or until a hold drops the record before stage 5.
``STATUS.waiting_for_fill`` and ``STATUS.waiting_for_tlb`` are 1 while fetch
waits for a fill or for a micro-TLB fill (section 4.3). The counters are 32 bits and wrap. A write to a counter loads the
written value. A read returns the value before any event of the cycle in which
the access is performed, and that event is seen by the next read.

An access with ``csr_address[1:0]`` not 0, an access to an address not in the
table (0x000C among them), and a write to ``IDENT`` or ``STATUS`` end with
``csr_ack``, ``csr_error`` at 1 and read data 0. A refused write changes
nothing. Writes to ``CONTROL`` bits 31:2 and ``STITCH_CONTROL`` bits 31:1 are
ignored, and a write returns read data 0. ``STITCH_CONTROL`` is reset by
``rst_n`` like ``CONTROL``. It exists from release 1.3, and earlier releases
refuse an access to 0x0030 as unmapped.


7. Requests that meet
=====================

The outcome where two requests meet on one line, page, entry, register or
cycle is listed in the following table. Where the order is free, every outcome
that the table allows is correct.

+------+--------------------------+--------------------------------------------------------------------+
| Case | Requests                 | Outcome                                                            |
+======+==========================+====================================================================+
| M1   | A fetch and a fill on    | The fill is written in one cycle while fetch is held. Windows in   |
|      | one line or set          | stages 1 to 4 are dropped and fetched again, so each window is     |
|      |                          | read wholly before or wholly after the write. Which windows fall   |
|      |                          | before it is free.                                                 |
+------+--------------------------+--------------------------------------------------------------------+
| M2   | A fill that matches the  | The line is written valid and the miss is cleared. The waiting     |
|      | outstanding miss, which  | window is fetched again and hits.                                  |
|      | is not stale             |                                                                    |
+------+--------------------------+--------------------------------------------------------------------+
| M3   | A fill that matches the  | The line is written invalid and the miss is cleared. The waiting   |
|      | outstanding miss, which  | window is fetched again, misses, and sends a new miss record for   |
|      | is stale                 | the line.                                                          |
+------+--------------------------+--------------------------------------------------------------------+
| M4   | A fill that does not     | The line is written valid into the victim way, and the outstanding |
|      | match the outstanding    | miss is kept. A waiting window is fetched again and, if it still   |
|      | miss                     | misses, waits again without a record.                              |
+------+--------------------------+--------------------------------------------------------------------+
| M5   | A fill of a line already | A second way can hold the line. Lookups use the lowest hitting     |
|      | held                     | way, and a snoop of the page clears both.                          |
+------+--------------------------+--------------------------------------------------------------------+
| M6   | A fill and a snoop valid | Both are taken. The fill is written first and the snoop then runs, |
|      | in the same cycle, both  | so the fill counts as the earlier of the two. A line of the        |
|      | ready                    | snooped page written by that fill is cleared by the sweep.         |
+------+--------------------------+--------------------------------------------------------------------+
| M7   | A snoop of page P taken  | If the fill matches the outstanding miss, M3 applies. Any other    |
|      | before a fill of a line  | fill is cached valid, so a fill whose data was read before the     |
|      | in P                     | store must not follow that store's snoop (Restharrow-IFU           |
|      |                          | integration notes, section 4).                                     |
+------+--------------------------+--------------------------------------------------------------------+
| M8   | A fetch and a snoop on   | Windows read before the snoop took the macros carry the old        |
|      | one page                 | version. Every window of the page read after it carries the new    |
|      |                          | version. The order between the invalidate and old-version windows  |
|      |                          | on the east port is free.                                          |
+------+--------------------------+--------------------------------------------------------------------+
| M9   | A snoop and a stitch     | The page's micro-TLB entry is stale, so the stitch fails and the   |
|      | into a page of the same  | next-page record carries the page's version as read for the cut    |
|      | hash                     | window. A micro-TLB fill of the page clears the stale mark.        |
+------+--------------------------+--------------------------------------------------------------------+
| M10  | A micro-TLB fill and a   | The lookup sees the old contents. If its window then turns to wait |
|      | lookup in the same cycle | for a micro-TLB fill, it is fetched again at once instead (section |
|      |                          | 5.3).                                                              |
+------+--------------------------+--------------------------------------------------------------------+
| M11  | A micro-TLB fill and a   | A fill taken no later than the edge that takes the snoop is marked |
|      | snoop of a page with the | stale, also when it is written in the cycle in which the snoop     |
|      | same hash                | marks entries. A fill taken from the next edge up to the first     |
|      |                          | cycle of the snoop's invalidate may or may not be marked (free). A |
|      |                          | later fill is not marked.                                          |
+------+--------------------------+--------------------------------------------------------------------+
| M12  | Two micro-TLB fills of   | The second replaces the first.                                     |
|      | one virtual page         |                                                                    |
+------+--------------------------+--------------------------------------------------------------------+
| M13  | A re-steer, a replay and | The re-steer goes first, then the replay, then the redirect, then  |
|      | a queued redirect in one | the sequential window. Each redirect starts one trace, in the      |
|      | cycle                    | order taken. How many windows of the previous trace or of a        |
|      |                          | restart trace come before it is free.                              |
+------+--------------------------+--------------------------------------------------------------------+
| M14  | A redirect whose first   | The redirect is issued again from its own queue entry. It is never |
|      | fetch is dropped by a    | lost and never starts two traces, and a redirect whose first       |
|      | hold or re-steer         | window was not dropped is not issued again.                        |
+------+--------------------------+--------------------------------------------------------------------+
| M15  | A register write and a   | The write wins, and the event is lost.                             |
|      | counter event in one     |                                                                    |
|      | cycle                    |                                                                    |
+------+--------------------------+--------------------------------------------------------------------+
| M16  | A register read and a    | The read returns the value before the event. The event is counted. |
|      | counter event in one     |                                                                    |
|      | cycle                    |                                                                    |
+------+--------------------------+--------------------------------------------------------------------+
| M17  | A ``CONTROL`` write and  | Fills taken after ``csr_ack`` rises use the new value. A fill      |
|      | a fill                   | taken while the write is open may use either (free).               |
+------+--------------------------+--------------------------------------------------------------------+
| M18  | Several ways of one set  | The lowest way is used.                                            |
|      | hit                      |                                                                    |
+------+--------------------------+--------------------------------------------------------------------+
| M19  | A parity error in one    | That way is a miss, its valid bit is cleared and the error is      |
|      | hitting way              | counted. Another way that hits with good parity is used.           |
+------+--------------------------+--------------------------------------------------------------------+
| M20  | A snoop while an         | ``snoop_ready`` stays low until the invalidate has been taken.     |
|      | invalidate waits         |                                                                    |
+------+--------------------------+--------------------------------------------------------------------+
| M21  | ``window_ready`` low     | The trace buffer fills and the hold stops fetch. No window is      |
|      |                          | lost, and the latency and throughput figures do not apply.         |
+------+--------------------------+--------------------------------------------------------------------+
| M22  | A hold that drops a miss | The outstanding miss is cleared with the record. The window is     |
|      | record before stage 5    | fetched again and sends the record then, so one miss record leaves |
|      |                          | for the line.                                                      |
+------+--------------------------+--------------------------------------------------------------------+
| M23  | A re-steer from stage 7  | The re-steer is kept as the first-priority replay and is issued    |
|      | and a hold in one cycle  | when the hold falls.                                               |
+------+--------------------------+--------------------------------------------------------------------+
| M24  | A micro-TLB fill of      | The wait ends and the window is fetched again. If its page is      |
|      | another page during a    | still missing, a second next-page record for the same page         |
|      | micro-TLB wait           | follows.                                                           |
+------+--------------------------+--------------------------------------------------------------------+


8. Resets at the ports
======================

Each ``ready`` and ``valid`` output of the ``clk`` ports is gated by the
synchronized ``clk`` reset, and ``csr_ack`` by the synchronized ``reg_rst_n``
on ``reg_clk``. A reset therefore takes effect at the ports exactly when it
takes effect inside the unit, at the second rising edge of the port's clock
after the pin falls, or one edge later when the fall is too close to an edge
to be sampled. From that edge every ``ready`` and ``valid`` of the domain is
low until two edges after the release, and after ``rst_n`` the west ports then
wait for the page-version table clear. A transfer completed at an edge before
the reset takes effect is a real transfer, which the unit accepts and then
discards with the rest of its state. Both reset pins are asynchronous inputs
and need no timing relation to either clock. Each reset must be held low for
at least 80 ns with both clocks running (Restharrow-IFU specification, section
7.3). The effect of each reset on each port is listed in the following table.

+------------------+--------------------------------+--------------------------+----------------------------+
| Port             | ``rst_n`` takes effect         | ``reg_rst_n`` takes      | After the release          |
|                  |                                | effect                   |                            |
+==================+================================+==========================+============================+
| ``redirect_*``   | ``redirect_ready`` falls.      | No effect.               | The west ready outputs     |
|                  | Redirects taken and not yet    |                          | rise together at the 130th |
|                  | started are lost, including    |                          | ``clk`` edge after the     |
|                  | those taken while the pin was  |                          | first edge that follows    |
|                  | low.                           |                          | the release, or one edge   |
|                  |                                |                          | later when the release is  |
|                  |                                |                          | too close to that edge to  |
|                  |                                |                          | be sampled. The            |
|                  |                                |                          | page-version table is then |
|                  |                                |                          | clear.                     |
+------------------+--------------------------------+--------------------------+----------------------------+
| ``tlb_fill_*``   | ``tlb_fill_ready`` falls. The  | No effect.               | As ``redirect_*``.         |
|                  | micro-TLB is emptied, also of  |                          |                            |
|                  | fills taken while the pin was  |                          |                            |
|                  | low.                           |                          |                            |
+------------------+--------------------------------+--------------------------+----------------------------+
| ``fill_*``       | ``fill_ready`` falls. A fill   | No effect.               | As ``redirect_*``.         |
|                  | taken but not yet written is   |                          |                            |
|                  | lost, and the outstanding miss |                          |                            |
|                  | is cleared.                    |                          |                            |
+------------------+--------------------------------+--------------------------+----------------------------+
| ``snoop_*``      | ``snoop_ready`` falls. A snoop | No effect.               | As ``redirect_*``.         |
|                  | taken whose invalidate has not |                          |                            |
|                  | been taken is lost, with its   |                          |                            |
|                  | invalidate.                    |                          |                            |
+------------------+--------------------------------+--------------------------+----------------------------+
| ``window_*``     | ``window_valid`` falls, and    | No effect.               | ``window_valid`` stays low |
|                  | the presented item is          |                          | until the first window or  |
|                  | withdrawn untaken. Items taken |                          | record of a redirect.      |
|                  | while the pin was low were     |                          |                            |
|                  | delivered. The trace buffer is |                          |                            |
|                  | emptied.                       |                          |                            |
+------------------+--------------------------------+--------------------------+----------------------------+
| ``invalidate_*`` | ``invalidate_valid`` falls,    | No effect.               | Low until the next snoop.  |
|                  | and the waiting invalidate is  |                          |                            |
|                  | lost.                          |                          |                            |
+------------------+--------------------------------+--------------------------+----------------------------+
| ``csr_*``        | An open request ends within    | ``csr_ack`` falls. An    | After ``rst_n``, a request |
|                  | four ``reg_clk`` cycles, with  | acknowledge raised while | raised within three        |
|                  | ``csr_ack``, ``csr_error`` at  | the pin was low is a     | ``reg_clk`` cycles may be  |
|                  | 1 and read data 0, or with its | real response, and an    | refused with ``csr_error`` |
|                  | normal response when its       | access already performed | or performed (free), and a |
|                  | access was performed before    | stands. ``csr_req`` must | later one is performed.    |
|                  | ``rst_n`` took effect (free).  | be low at the release,   | After ``reg_rst_n``, a     |
|                  | A request raised while         | or it is taken as a new  | request raised in the      |
|                  | ``rst_n`` is low ends with     | request.                 | first cycle is performed.  |
|                  | ``csr_error`` at 1 and read    |                          |                            |
|                  | data 0. The registers are      |                          |                            |
|                  | cleared.                       |                          |                            |
+------------------+--------------------------------+--------------------------+----------------------------+
