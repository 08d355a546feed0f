..
   ============================================================================
   design_review.rst
   Reviewed faults of the plan and their fixes
   ============================================================================

==============================
Restharrow-IFU design review
==============================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only the faults that they could
show. Their findings are R1 to R12. A second review, of the later changes to the
plan, found S1 to S6. Each fault is listed in the following table with its
failing case, its severity, the fix now in the specification and the test or
run that covers it.

+------+------------------------------------+----------+----------------------------------+--------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none          | Covered by                     |
+======+====================================+==========+==================================+================================+
| R1   | Stages were held during a snoop    | serious  | Macro read data is used only in  | ``test=backpressure``,         |
|      | with macro outputs taken as held.  |          | the cycle after the read. A hold | ``test=random`` (seeds 1 and   |
|      | A sweep leaves set 62's tags on    |          | keeps stages 5 to 8 and drops    | 2),                            |
|      | the outputs of a window held in    |          | stages 1 to 4, which replay from | ``model/murphi/pipeline.m``    |
|      | stage 2 at set 5, which then reads |          | the oldest dropped window.       |                                |
|      | bank row {5, 1} of another page    |          |                                  |                                |
|      | and leaves with the current        |          |                                  |                                |
|      | version.                           |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R2   | A registered hold at two free      | serious  | The hold is raised when at most  | ``checks/throughput_depth.py`` |
|      | entries fires in steady streaming  |          | one entry will be free after the | (depths 3, 4 and 6),           |
|      | at ``TRACE_DEPTH`` 3 and gives 50  |          | cycle's push and pop.            | ``test=workload``              |
|      | windows per 100 cycles.            |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R3   | Only ``reg_rst_n`` crossed         | serious  | Each reset is synchronized into  | ``test=resets``                |
|      | domains. The ``clk`` half performs |          | both domains. While the ``clk``  |                                |
|      | a write and raises its ack,        |          | side is in reset the ``reg_clk`` |                                |
|      | ``rst_n`` clears the ack before    |          | half ends an open request with   |                                |
|      | any ``reg_clk`` edge samples it,   |          | ``csr_ack`` and ``csr_error``.   |                                |
|      | and after reset the write is       |          | After reset the ``clk`` half     |                                |
|      | performed again.                   |          | acts only on a request that it   |                                |
|      |                                    |          | has first seen low.              |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R4   | A ready flop is still 1 in the     | serious  | Every ready and valid output is  | ``test=resets``                |
|      | cycle in which ``rst_n`` falls, so |          | gated by the reset pin of its    |                                |
|      | the sender counts a redirect or    |          | domain (see S5).                 |                                |
|      | snoop as taken while the unit      |          |                                  |                                |
|      | loses it.                          |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R5   | The 9-byte NOP 66 0F 1F 84 00 00   | serious  | Each window is fetched with the  | ``test=straddle``,             |
|      | 00 00 00 at window bytes 30 to 38. |          | 14 bytes after it. The second    | ``test=workload``              |
|      | Decoder 30 sees only 66 0F, and    |          | line must hit from start offset  |                                |
|      | the carry of 7 cannot be formed.   |          | 19, and a window needs the next  |                                |
|      |                                    |          | page from page offset 4051.      |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R6   | A window at page offset 4069 with  | serious  | The window is cut after the last | ``test=crossing``,             |
|      | 0F 1F 44 00 00 at bytes 25 to 29   |          | instruction that ends in the     | ``test=straddle``              |
|      | fails its stitch. The carry was    |          | page, and fetch restarts at the  |                                |
|      | measured from byte 32 through      |          | next instruction as a new trace  |                                |
|      | disabled lanes, and the straddling |          | with offset 0, with a next-page  |                                |
|      | instruction needs the bytes that   |          | record and a wait where S2 and   |                                |
|      | the check rejected.                |          | S4 require them.                 |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R7   | A window misses line X of page P,  | serious  | The fill source must deliver a   | ``test=misses``,               |
|      | L2 reads X before a store to P,    |          | fill ahead of any later store's  | ``model/murphi/messages.m``    |
|      | and the snoop is taken first. The  |          | snoop. A snoop to the            | (its counterexample is a       |
|      | fill then installs the old bytes,  |          | outstanding miss's page marks it | directed case)                 |
|      | and the replay delivers them with  |          | stale, and its fill is written   |                                |
|      | the new version.                   |          | invalid.                         |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R8   | Copy 1's tag of page P's line 21   | serious  | A tag parity error clears the    | ``test=parity``,               |
|      | has a flipped bit. The snoop reads |          | way's valid bit in fetch, and a  | ``test=registers``             |
|      | that set through copy 1, sees a    |          | snoop counts it as a match.      |                                |
|      | miss and keeps the way, and a      |          |                                  |                                |
|      | later window reads the line        |          |                                  |                                |
|      | through copy 0 with P's new        |          |                                  |                                |
|      | version.                           |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R9   | The ECO reserve was counted in     | serious  | The 770 MHz database stays at or | ECO touch forecast of the      |
|      | SLVT share, but touches bind. 3%   |          | below 29% SLVT. From the first   | first full pass                |
|      | of about 55,000 instances is about |          | full pass the failing endpoints  |                                |
|      | 1,700 touches. At about 16% per    |          | at 1.25 ns and their touches are |                                |
|      | LVT to SLVT swap, recovering 48.7  |          | forecast, and an excess is fixed |                                |
|      | ps takes about ten swaps a path,   |          | in the RTL or floorplan before   |                                |
|      | so only about 150 failing paths    |          | freeze.                          |                                |
|      | can be closed.                     |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R10  | The cell estimate was about 10,000 | serious  | The budget is about 59,000       | cell count by unit at the      |
|      | short. A flat AND-OR rotator is    |          | cells, the decode region is      | first synthesis                |
|      | about 7,900 cells and pointer      |          | widened and the bank channel     |                                |
|      | doubling over 32 positions 11,000  |          | narrowed. ``TRACE_DEPTH`` is set |                                |
|      | to 13,000, and ``TRACE_DEPTH``     |          | from the measured count.         |                                |
|      | moves only about 1,000 cells an    |          |                                  |                                |
|      | entry.                             |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R11  | A 25 fF macro clock pin on a flop  | minor    | Each macro clock pin gets a leaf | clock tree and hold repair     |
|      | leaf adds about 30 ps of skew, and |          | buffer of its own, and about     | reports of the first full pass |
|      | the typical-only 50 ps macro hold  |          | 2,000 hold buffers are budgeted. |                                |
|      | needs buffers on about 736         |          |                                  |                                |
|      | directly driven macro inputs.      |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| R12  | The window port was counted as 372 | minor    | Corrected. The east edge carries | pin placement of the first     |
|      | pins. It has 373.                  |          | 418 pins.                        | full pass                      |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| S1   | A redirect's queue entry was freed | serious  | An entry is freed only when its  | ``test=backpressure``,         |
|      | at issue. When its first fetch is  |          | first window enters stage 5, and | ``test=random`` (seeds 1 and   |
|      | dropped by a hold or a re-steer,   |          | any drop returns the issue       | 2),                            |
|      | the redirect is lost.              |          | pointer to the head.             | ``model/murphi/pipeline.m``    |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| S2   | Code at a page end, with the next  | serious  | A cut restarts at once at the    | ``test=crossing``              |
|      | page unmapped: every failed stitch |          | next instruction when that       |                                |
|      | sent a next-page record and        |          | instruction starts in the page.  |                                |
|      | waited, even when the next         |          | A record and a wait come only    |                                |
|      | instruction started in the page,   |          | when it starts in, or crosses    |                                |
|      | and fetch hung.                    |          | into, the next page.             |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| S3   | A store to page Q bumps the hash   | serious  | A stale-version record carries   | ``test=crossing``,             |
|      | entry that page P shares. P's      |          | the table's current version in   | ``model/murphi/messages.m``    |
|      | micro-TLB entry then fails every   |          | ``window_version_second``, and a |                                |
|      | stitch, and the filler, which sees |          | micro-TLB fill replaces the      |                                |
|      | invalidates only for Q, cannot     |          | entry with the same virtual      |                                |
|      | learn P's version.                 |          | page.                            |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| S4   | An instruction carried from the    | serious  | Fetch restarts at the carried    | ``test=straddle``,             |
|      | previous window into a window      |          | instruction's start as a new     | ``test=crossing``              |
|      | whose stitch fails has its         |          | trace, after a next-page record. |                                |
|      | next-page bytes rejected, and no   |          | The translator drops an          |                                |
|      | restart point covers it.           |          | instruction whose bytes were not |                                |
|      |                                    |          | all delivered in its trace.      |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| S5   | The asynchronous assertion of a    | serious  | Resets are synchronized on       | ``test=resets``                |
|      | reset reaches running logic and    |          | assertion and release before any |                                |
|      | the bridge near a clock edge,      |          | flop or the bridge uses them.    |                                |
|      | where it is sampled while it       |          | Only the gating of the port      |                                |
|      | changes.                           |          | handshakes uses the raw pin.     |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| S6   | After 4,096 stores to pages of one | serious  | A snoop marks stale every        | ``test=crossing``              |
|      | hash, the low 12 bits of the       |          | micro-TLB entry with the same    |                                |
|      | version match a micro-TLB entry's  |          | hash, and only a micro-TLB fill  |                                |
|      | version again, and a page with     |          | clears the mark.                 |                                |
|      | changed code is stitched.          |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+

The bench runs are those of the Restharrow-IFU specification, section 10.
Their results, and those of the runs named above, are recorded with the runs.
