..
   ============================================================================
   design_review.rst
   Reviewed faults of the plan and their fixes
   ============================================================================

==============================
Restharrow-IFU design review
==============================

The plan was reviewed before design work against the requirements and the plan
alone. The review worked concrete cases through it, recomputed its budgets and
kept only the faults that it could show. Its findings are R1 to R12. A second review, of the later changes to the
plan, found S1 to S6. The protocol models (Restharrow-IFU specification,
section 10) then found P1 to P5 in the specification as written, each as a
counterexample. Each fault is listed in the following table with its failing
case, its severity, the fix now in the specification and the bench runs,
checks and run records that cover it.

+------+------------------------------------+----------+------------------------------------+----------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                       |
+======+====================================+==========+====================================+==================================+
| R1   | Stages were held during a snoop    | serious  | Macro read data is used only in    | ``test=misses``,                 |
|      | with macro outputs taken as held.  |          | the cycle after the read. A hold   | ``test=backpressure``,           |
|      | A sweep leaves set 62's tags on    |          | keeps stages 5 to 8 and drops      | ``test=random`` (seeds 1 and 2), |
|      | the outputs of a window held in    |          | stages 1 to 4, which replay from   | ``model/murphi/pipeline.m``      |
|      | stage 2 at set 5, which then reads |          | the oldest dropped window.         |                                  |
|      | bank row {5, 1} of another page    |          |                                    |                                  |
|      | and leaves with the current        |          |                                    |                                  |
|      | version.                           |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R2   | A registered hold at two free      | serious  | The hold is raised when at most    | ``checks/throughput_depth.py``   |
|      | entries fires in steady streaming  |          | one entry will be free after the   | (depths 3, 4 and 6),             |
|      | at ``TRACE_DEPTH`` 3 and gives 50  |          | cycle's push and pop.              | ``test=workload``,               |
|      | windows per 100 cycles.            |          |                                    | ``test=backpressure``            |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R3   | Only ``reg_rst_n`` crossed         | serious  | Each reset is synchronized into    | ``test=resets`` (each reset in   |
|      | domains. The ``clk`` half performs |          | both domains. While the ``clk``    | each cycle of a register         |
|      | a write and raises its ack,        |          | side is in reset the ``reg_clk``   | transfer)                        |
|      | ``rst_n`` clears the ack before    |          | half ends an open request with     |                                  |
|      | any ``reg_clk`` edge samples it,   |          | ``csr_ack`` and ``csr_error``.     |                                  |
|      | and after reset the write is       |          | After reset the ``clk`` half acts  |                                  |
|      | performed again.                   |          | only on a request that it has      |                                  |
|      |                                    |          | first seen low.                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R4   | A ready flop is still 1 in the     | serious  | Every ready and valid output is    | ``test=resets`` (``rst_n`` at    |
|      | cycle in which ``rst_n`` falls, so |          | gated by its domain's synchronized | random phases in a window        |
|      | the sender counts a redirect or    |          | reset, so the reset takes effect   | stream, with transfers between   |
|      | snoop as taken while the unit      |          | at the ports when it does inside.  | the fall and the effect)         |
|      | loses it.                          |          | A transfer completed before that   |                                  |
|      |                                    |          | is a real transfer, which the unit |                                  |
|      |                                    |          | accepts and then discards with its |                                  |
|      |                                    |          | state (see S5).                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R5   | The 9-byte NOP 66 0F 1F 84 00 00   | serious  | Each window is fetched with the 14 | ``test=straddle``,               |
|      | 00 00 00 at window bytes 30 to 38. |          | bytes after it. The second line    | ``test=workload``                |
|      | Decoder 30 sees only 66 0F, and    |          | must hit from start offset 19, and |                                  |
|      | the carry of 7 cannot be formed.   |          | a window needs the next page from  |                                  |
|      |                                    |          | page offset 4051.                  |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R6   | A window at page offset 4069 with  | serious  | The window is cut after the last   | ``test=crossing``,               |
|      | 0F 1F 44 00 00 at bytes 25 to 29   |          | instruction that ends in the page, | ``test=straddle``                |
|      | fails its stitch. The carry was    |          | and fetch restarts at the next     |                                  |
|      | measured from byte 32 through      |          | instruction as a new trace with    |                                  |
|      | disabled lanes, and the straddling |          | offset 0, with a next-page record  |                                  |
|      | instruction needs the bytes that   |          | and a wait where S2 and S4 require |                                  |
|      | the check rejected.                |          | them.                              |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R7   | A window misses line X of page P,  | serious  | The fill source must deliver a     | ``test=misses`` (snoop between a |
|      | L2 reads X before a store to P,    |          | fill ahead of any later store's    | miss record and its fill),       |
|      | and the snoop is taken first. The  |          | snoop. A snoop to the outstanding  | ``model/murphi/messages.m``      |
|      | fill then installs the old bytes,  |          | miss's page marks it stale, and    | (stale miss guard and fill order |
|      | and the replay delivers them with  |          | its fill is written invalid.       | turned off)                      |
|      | the new version.                   |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R8   | Copy 1's tag of page P's line 21   | serious  | A tag parity error clears the      | ``test=parity``,                 |
|      | has a flipped bit. The snoop reads |          | way's valid bit in fetch, and a    | ``test=registers``               |
|      | that set through copy 1, sees a    |          | snoop counts it as a match.        | (``PARITY_ERRORS``),             |
|      | miss and keeps the way, and a      |          |                                    | ``model/murphi/messages.m``      |
|      | later window reads the line        |          |                                    | (parity match turned off)        |
|      | through copy 0 with P's new        |          |                                    |                                  |
|      | version.                           |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R9   | The ECO reserve was counted in     | serious  | The 770 MHz database stays at or   | ``checks/eco_forecast.tcl``      |
|      | SLVT share, but touches bind. 3%   |          | below 29% SLVT. From the first     | (touch forecast at 1.25 ns,      |
|      | of about 55,000 instances is about |          | full pass the failing endpoints at | limit 3% of the instances),      |
|      | 1,700 touches. At about 16% per    |          | 1.25 ns and their touches are      | ``checks/vt_share.py``, run 10   |
|      | LVT to SLVT swap, recovering 48.7  |          | forecast, and an excess is fixed   | (the ECO: 21 touches against the |
|      | ps takes about ten swaps a path,   |          | in the RTL or floorplan before     | limit of 1,792)                  |
|      | so only about 150 failing paths    |          | freeze.                            |                                  |
|      | can be closed.                     |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R10  | The cell estimate was about 10,000 | serious  | The budget is about 59,000 cells,  | Cell count by unit of the first  |
|      | short. A flat AND-OR rotator is    |          | the decode region is widened and   | synthesis at depth 6             |
|      | about 7,900 cells and pointer      |          | the bank channel narrowed.         | (Restharrow-IFU specification,   |
|      | doubling over 32 positions 11,000  |          | ``TRACE_DEPTH`` is set from the    | section 9.1)                     |
|      | to 13,000, and ``TRACE_DEPTH``     |          | measured count. Depth 4 gave       |                                  |
|      | moves only about 1,000 cells an    |          | 46,764 cells, and depth 6, at      |                                  |
|      | entry.                             |          | 49,064, was chosen.                |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R11  | A 25 fF macro clock pin on a flop  | minor    | Each macro clock pin gets a leaf   | Run 02, hold buffers and macro   |
|      | leaf adds about 30 ps of skew, and |          | buffer of its own, set about 50 ps | clocks (no macro input misses    |
|      | the typical-only 50 ps macro hold  |          | ahead of the mean register         | hold). Outcome in run 09: 5,937  |
|      | needs buffers on about 736         |          | arrival, and hold buffers are      | hold buffers against about 2,000 |
|      | directly driven macro inputs.      |          | budgeted.                          | planned, of which 142 at macro   |
|      |                                    |          |                                    | inputs, 4,366 at scan inputs,    |
|      |                                    |          |                                    | 1,043 behind input ports and 386 |
|      |                                    |          |                                    | between registers (H4)           |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| R12  | The window port was counted as 372 | minor    | Corrected. The east edge carries   | Pin placement of the first full  |
|      | pins. It has 373.                  |          | 418 pins.                          | pass                             |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| S1   | A redirect's queue entry was freed | serious  | An entry is freed only when its    | ``test=backpressure``,           |
|      | at issue. When its first fetch is  |          | first window enters stage 5, and a | ``test=records``,                |
|      | dropped by a hold or a re-steer,   |          | drop returns the issue pointer to  | ``test=random`` (seeds 1 and 2), |
|      | the redirect is lost.              |          | the oldest dropped first window    | ``model/murphi/pipeline.m``      |
|      |                                    |          | (see P2).                          |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| S2   | Code at a page end, with the next  | serious  | A cut restarts at once at the next | ``test=crossing`` (code before   |
|      | page unmapped: every failed stitch |          | instruction when that instruction  | an unmapped next page),          |
|      | sent a next-page record and        |          | starts in the page. A record and a | ``test=straddle``                |
|      | waited, even when the next         |          | wait come only when it starts in,  |                                  |
|      | instruction started in the page,   |          | or crosses into, the next page.    |                                  |
|      | and fetch hung.                    |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| S3   | A store to page Q bumps the hash   | serious  | A stale-version record carries the | ``test=crossing``,               |
|      | entry that page P shares. P's      |          | table's current version in         | ``test=versions``,               |
|      | micro-TLB entry then fails every   |          | ``window_version_second``, and a   | ``model/murphi/messages.m``      |
|      | stitch, and the filler, which sees |          | micro-TLB fill replaces the entry  | (record version turned off)      |
|      | invalidates only for Q, cannot     |          | with the same virtual page.        |                                  |
|      | learn P's version.                 |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| S4   | An instruction carried from the    | serious  | Fetch restarts at the carried      | ``test=straddle``,               |
|      | previous window into a window      |          | instruction's start as a new       | ``test=crossing``                |
|      | whose stitch fails has its         |          | trace, after a next-page record.   |                                  |
|      | next-page bytes rejected, and no   |          | The translator drops an            |                                  |
|      | restart point covers it.           |          | instruction whose bytes were not   |                                  |
|      |                                    |          | all delivered in its trace.        |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| S5   | The asynchronous assertion of a    | serious  | Resets are synchronized on         | ``test=resets``,                 |
|      | reset reaches running logic and    |          | assertion and release before any   | ``checks/reset_x.py``            |
|      | the bridge near a clock edge,      |          | flop, the bridge or the port       |                                  |
|      | where it is sampled while it       |          | handshakes use them. The raw pins  |                                  |
|      | changes.                           |          | reach only the synchronizers, and  |                                  |
|      |                                    |          | the pins are bounded by a maximum  |                                  |
|      |                                    |          | delay of one ``clk`` period with   |                                  |
|      |                                    |          | no input budget.                   |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| S6   | After 4,096 stores to pages of one | serious  | A snoop marks stale every          | ``test=crossing`` (4,096         |
|      | hash, the low 12 bits of the       |          | micro-TLB entry with the same      | stores), ``test=versions``,      |
|      | version match a micro-TLB entry's  |          | hash, and only a micro-TLB fill    | ``model/murphi/pipeline.m``      |
|      | version again, and a page with     |          | clears the mark.                   |                                  |
|      | changed code is stitched.          |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| P1   | A redirect whose first window      | serious  | A record that replaces the first   | ``test=records`` (record opens   |
|      | leaves as a record (a micro-TLB    |          | window of a trace carries          | the trace),                      |
|      | miss, a line miss, or a next-page  |          | ``window_trace_start`` at 1. The   | ``model/murphi/pipeline.m``      |
|      | record after a cut with nothing    |          | window that replays it carries 0   | (record opens trace turned off)  |
|      | kept) opens no trace, because      |          | and starts its boundary marking at |                                  |
|      | records carried                    |          | entry offset 0.                    |                                  |
|      | ``window_trace_start`` at 0. A     |          |                                    |                                  |
|      | later redirect ends the wait, and  |          |                                    |                                  |
|      | the translator never sees the      |          |                                    |                                  |
|      | first redirect's trace.            |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| P2   | A miss is outstanding. A           | serious  | On a drop the issue pointer        | ``test=records`` (issue pointer  |
|      | redirect's first window hits and   |          | returns to the entry of the oldest | after a partial drop),           |
|      | its second window misses while the |          | dropped first window.              | ``model/murphi/pipeline.m``      |
|      | first is in stage 3. The drop      |          |                                    | (issue to oldest turned off)     |
|      | returns the issue pointer to the   |          |                                    |                                  |
|      | head, which is still that          |          |                                    |                                  |
|      | redirect, and its entry is issued  |          |                                    |                                  |
|      | and committed twice.               |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| P3   | A window forms a miss record and   | serious  | The outstanding miss register is   | ``test=records`` (miss record    |
|      | sets the outstanding miss          |          | cleared by any drop that removes   | dropped by a hold, in each       |
|      | register, and a snoop's hold drops |          | its record before stage 5.         | cycle),                          |
|      | the record in stage 3. The replay  |          |                                    | ``model/murphi/pipeline.m``      |
|      | misses, sees a miss outstanding    |          |                                    | (miss release on drop turned     |
|      | and sends no record, and fetch     |          |                                    | off)                             |
|      | waits for a fill that nobody       |          |                                    |                                  |
|      | sends.                             |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| P4   | Stage 7 re-steers with a one-cycle | serious  | A re-steer from stage 7 is kept as | ``test=records`` (re-steer       |
|      | pulse in a cycle in which a snoop  |          | the first-priority replay and      | during a hold, by a snoop and by |
|      | raises the hold. Stage 1 issues    |          | issues when the hold falls.        | the trace buffer),               |
|      | nothing, and fetch stays in the    |          |                                    | ``model/murphi/pipeline.m``      |
|      | restart wait with no cut window    |          |                                    | (restart held turned off)        |
|      | left.                              |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| P5   | A micro-TLB fill of the next page, | serious  | A micro-TLB fill written in the    | ``test=versions`` (fill in each  |
|      | at the old version, is written in  |          | cycle of a snoop's stale marking   | cycle around the version write), |
|      | the cycle of a snoop's stale       |          | is written stale when its page has | ``model/murphi/pipeline.m``      |
|      | marking. The fill clears stale     |          | the snooped hash.                  | (stale wins over fill turned     |
|      | after the snoop set it, and at the |          |                                    | off)                             |
|      | 12-bit wrap the compare matches,   |          |                                    |                                  |
|      | so a window is stitched on a       |          |                                    |                                  |
|      | translation older than the store.  |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+

A reading of the first full pass found H1 to H5 in what had landed. They are
listed in the following table in the same form.

+------+------------------------------------+----------+------------------------------------+----------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                       |
+======+====================================+==========+====================================+==================================+
| H1   | The layout picture showed only the | minor    | The picture draws the macros       | ``make image``, the picture of   |
|      | routing, so the macros, the        |          | filled, the cells coloured by unit | the run 09 database              |
|      | regions and the port sides could   |          | and the pin markers on each edge,  |                                  |
|      | not be read from it.               |          | with routing and grid off.         |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| H2   | No run record listed the worst     | minor    | The ECO's first round lists the    | Run 09 (ten worst paths at both  |
|      | setup paths of the routed 770 MHz  |          | ten worst paths at the slow corner | periods), run 10                 |
|      | database, so the ECO had no        |          | with their units, and the closing  |                                  |
|      | starting list.                     |          | record gives them at 1.2987 and    |                                  |
|      |                                    |          | 1.25 ns.                           |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| H3   | The ``clk`` setup uncertainty was  | minor    | None. It stays at 39 ps, 3% of     | ``sdc`` check of both sign-off   |
|      | a fixed 39 ps where the            |          | 1.2987 ns, in both databases,      | configurations (runs 09 and 10)  |
|      | specification asks for 3% of the   |          | because one set of limits signs    |                                  |
|      | period. At 1.25 ns that is 37.5    |          | off both and the larger figure is  |                                  |
|      | ps.                                |          | the safe one. The constraints and  |                                  |
|      |                                    |          | the specification give the reason. |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| H4   | About 5,900 hold buffers stand     | minor    | Release 1.0: none. Release 1.1:    | ``make scan-hold``, ``make       |
|      | against the 2,000 planned in R11.  |          | measured first (run 12): no scan   | report-final``                   |
|      |                                    |          | input needs a delay at zero skew,  | (``hold_buffers``), the stitch   |
|      |                                    |          | and 796 of the 808 scan links that | rules of ``make scan-shift``,    |
|      |                                    |          | miss hold at FF join flops of      | runs 12, 13 and 16               |
|      |                                    |          | different clock gates, because the |                                  |
|      |                                    |          | chains were stitched by position   |                                  |
|      |                                    |          | before the tree existed. The       |                                  |
|      |                                    |          | chains are now restitched in clock |                                  |
|      |                                    |          | tree order once the tree stands    |                                  |
|      |                                    |          | (run 13): scan-input hold buffers  |                                  |
|      |                                    |          | 4,366 to 25, all hold buffers      |                                  |
|      |                                    |          | 5,937 to 2,621. The 10 ps margin   |                                  |
|      |                                    |          | stays. The buffers behind input    |                                  |
|      |                                    |          | ports come from the minimum input  |                                  |
|      |                                    |          | delay of 0 and stay.               |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| H5   | Continuous integration installed   | minor    | It installs ``make``, ``python3``  | Continuous integration on a      |
|      | nothing and stopped when a tool    |          | and ``verilator`` with the         | clean clone with an empty home   |
|      | was missing.                       |          | distribution's package manager     | folder                           |
|      |                                    |          | where they are missing, and checks |                                  |
|      |                                    |          | the installed machine tools by     |                                  |
|      |                                    |          | name. The scripts import only the  |                                  |
|      |                                    |          | Python standard library.           |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+

A reading of release 1.0 found L1 to L5, listed in the following table in the
same form. Release 1.1 carries the fixes.

+------+------------------------------------+----------+------------------------------------+----------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                       |
+======+====================================+==========+====================================+==================================+
| L1   | The README and the runs table said | minor    | The README's release table names   | README, section 5                |
|      | that release 1.0 is tagged v1.0,   |          | each release by its commit (1.0:   |                                  |
|      | but the landed repository holds    |          | 90467c5; 1.1: 65b5a05) and claims  |                                  |
|      | only its main branch and no tag.   |          | no tag. It says how to rebuild     |                                  |
|      |                                    |          | each: check out the commit and run |                                  |
|      |                                    |          | make signoff. Run 11's row of the  |                                  |
|      |                                    |          | runs table says that the tag did   |                                  |
|      |                                    |          | not land.                          |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| L2   | The hand-off views were not        | minor    | The LEF, the Liberty views at SS,  | ``rebuilt`` check of both        |
|      | committed, so a top level got      |          | TT and FF and the SDC of each mode | configurations (run 16)          |
|      | nothing without an hour of flow.   |          | of both databases are committed in |                                  |
|      |                                    |          | ``views/770`` and ``views/800``    |                                  |
|      |                                    |          | (``make views``). Each file's      |                                  |
|      |                                    |          | first line names the make target,  |                                  |
|      |                                    |          | the command and the script that    |                                  |
|      |                                    |          | wrote it. Both sign-off            |                                  |
|      |                                    |          | configurations list them under     |                                  |
|      |                                    |          | ``[[rebuilt]]``. GDS, netlist and  |                                  |
|      |                                    |          | SPEF stay rebuilt by ``make        |                                  |
|      |                                    |          | handoff``.                         |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| L3   | The power table of the integration | minor    | The table now says that the        | Restharrow-IFU integration       |
|      | notes added the specification's    |          | sign-off figure adds both, and     | notes, section 6 (run 16)        |
|      | macro estimates (38.0 mW) and the  |          | gives the figure that a core's     |                                  |
|      | kit's Liberty macro power (52.6    |          | budget should take: the standard   |                                  |
|      | mW) into one total, so the macros  |          | cells and the specification's      |                                  |
|      | counted twice.                     |          | estimates.                         |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| L4   | The utilization check read 49.44%  | minor    | The check reports both databases   | ``make utilization``, ``make     |
|      | for the 770 MHz database from its  |          | at the final stage, from their     | own-checks-eco`` (run 16)        |
|      | placement DEF and 51.29% for the   |          | routed DEFs, with the placement    |                                  |
|      | 800 MHz one from its final DEF,    |          | figure beside.                     |                                  |
|      | though the ECO added no cell.      |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| L5   | The README gave about an hour for  | minor    | The README gives the time with the | README, section 4                |
|      | make signoff, which run 11 took    |          | job count at which it was          |                                  |
|      | with SIGNOFF_ARGS="-j 8"; a clean  |          | measured: 88 minutes at the        |                                  |
|      | run of 59e08e8 at the default job  |          | default job count (59e08e8), and   |                                  |
|      | count took 88 minutes.             |          | that of run 16 with -j 8.          |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+

A review of the plan for the first late change (spare cells in release 1.2 and
the version-check bypass of release 1.3) found C1 to C4, and a reading of
release 1.1 found M1 and M2. They are listed in the following table in the
same form.

+------+------------------------------------+----------+------------------------------------+----------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                       |
+======+====================================+==========+====================================+==================================+
| C1   | The first draft made the bit a     | serious  | The bit bypasses only the version  | ``stitch_control_tb``            |
|      | stitch disable. A window at page   |          | compare: stitch_ok = hit2 &        | (``bench/``), the bypass and     |
|      | offset 4069 whose instruction      |          | !stale2, and a stitched window     | stale cases; specification,      |
|      | crosses the page is cut, re-steers |          | carries the table's version of the | section 2.3; interface, section  |
|      | to 4094 and ends in case (b), so   |          | next page, which the translator    | 4.4                              |
|      | only a next-page record leaves and |          | checks itself.                     |                                  |
|      | the instruction is never           |          |                                    |                                  |
|      | delivered.                         |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| C2   | Spare scan flops with tied clocks  | serious  | Spare flops are clocked from the   | Run 18 (47 spare flops on chains |
|      | stop the restitch, which counts    |          | ``clk`` tree, have D tied, are not | 0 to 6); ``check-floorplan`` and |
|      | every scan flop, and fail the      |          | dont_touch, join a chain at        | ``scan_shift`` (runs 20, 22, 23) |
|      | floorplan and scan shift checks.   |          | insertion and are restitched with  |                                  |
|      |                                    |          | the other ``clk`` flops.           |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| C3   | The patch was compared with        | serious  | Digests of both released 1.2       | ``make base-digest-test`` (a     |
|      | whatever the base rebuilds to. A   |          | databases are committed in         | moved cell fails); ``make base`` |
|      | changed script or tool moves cells |          | ``base/``. The 1.3 build rebuilds  | in runs 22 and 23                |
|      | of the rebuilt base, and           |          | the base from release 1.2's commit |                                  |
|      | ``base_layers`` still passes       |          | and stops unless both match.       |                                  |
|      | though the masks would not fit the |          |                                    |                                  |
|      | released base.                     |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| C4   | A gate added after the stitch      | minor    | A spare AO21 of cluster ``s1``     | Run 21, ``make stitch-loop``:    |
|      | decision lengthens the one-cycle   |          | takes over the decision's final    | worst path through the decision  |
|      | loop, and metal alone cannot size  |          | AND, with the bypass as its OR     | 170.9 ps before, 204.7 ps after  |
|      | it up.                             |          | term. Dense clusters at the        | at SS and 1.25 ns                |
|      |                                    |          | decision carry complex gates in    |                                  |
|      |                                    |          | both drives.                       |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| M1   | The reset exceptions ended on      | minor    | ``make reset-reach`` lists the     | ``make reset-reach``; every      |
|      | every register input, which        |          | ends that the reset pins reach by  | endpoint's slack unchanged in    |
|      | write_sdc expanded into 55,846 pin |          | mode, and the exceptions name      | func, shift and the layout's     |
|      | names in each hand-off SDC (about  |          | them: four synchronizer first      | constraints                      |
|      | 5 MB a mode).                      |          | stages in func, 940 register       |                                  |
|      |                                    |          | inputs through the bypass in       |                                  |
|      |                                    |          | shift. The views fall to 0.67 MB   |                                  |
|      |                                    |          | and 0.81 MB.                       |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| M2   | The hold padding of data inputs    | minor    | Not fixed here. Its cause lies in  | README, section 1; run 18 gives  |
|      | grew from 1.0 to 1.1 (1,455 behind |          | the repair on global routes (run   | the 1.2 figures beside 1.1's     |
|      | input ports, 946 between           |          | 17), and it stays listed as open.  |                                  |
|      | registers).                        |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+

A review of the plan for the 900 MHz grade of release 1.4 (specification,
section 6.5), on the figures of release 1.3, found G1 to G5. It found the
stitch loop, TT and FF setup, the uncertainty, the SLVT share, power and IR
drop within their limits. The findings are listed in the following table in
the same form.

+------+------------------------------------+----------+------------------------------------+----------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                       |
+======+====================================+==========+====================================+==================================+
| G1   | A reset bound of one 900 MHz       | serious  | In shift, where both clocks run at | Runs 24 to 28: shift setup at SS |
|      | period fails scan shift. In        |          | 10 ns, the reset and crossing      | of the 900 MHz database, worst   |
|      | release 1.3 the shift path from    |          | bounds stay at 1.2987 ns           | path the reset bypass from rst_n |
|      | rst_n through the synchronizer     |          | (SHIFT_BOUND of the 900 MHz        | against 1298.7 ps (run 27,       |
|      | bypass has 1,131.5 ps of delay and |          | grade), and the flow bounds the    | section 3)                       |
|      | uncertainty, 20.4 ps over 1.1111   |          | bypass ends alike. In func they    |                                  |
|      | ns.                                |          | are 1.1111 ns.                     |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| G2   | Fixed shares of a shorter period   | minor    | The shares stay the                | Run 27, section 4: port-path     |
|      | take 75 to 103 ps from the wires   |          | specification's. The integration   | slack by interface at SS of the  |
|      | outside the block. The fill input  |          | notes give each interface's budget | 900 MHz database; integration    |
|      | keeps 55%, which is 714.3 ps       |          | in ps at 770, 800 and 900 MHz with | notes, section 3                 |
|      | outside at 770 MHz and 611.1 ps at |          | the block's own slack at SS (make  |                                  |
|      | 900 MHz, though the core's wire to |          | port-slack).                       |                                  |
|      | the west pins keeps its length.    |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| G3   | Useful skew at port registers      | serious  | No skew on purpose is built. The   | Runs 24 to 28: register skew of  |
|      | works against the port budgets and |          | tree is balanced under the 30 ps   | clk and port-register skew at SS |
|      | hold. Closing the redirect queue's |          | bound and port registers stay near | beside release 1.3's (run 28,    |
|      | paths into the micro-TLB by skew   |          | the mean arrival. The redirect     | section 2)                       |
|      | would clock a port register about  |          | queue's group is closed by         |                                  |
|      | 80 ps early, and each short path   |          | placement and by sizing with setup |                                  |
|      | out of it would need 80 ps more at |          | slack in hand during repair.       |                                  |
|      | FF.                                |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| G4   | Retargeting synthesis takes away   | serious  | The 900 MHz grade synthesizes into | Run 28: equiv and rtl pass in    |
|      | the netlist that the 1.3 proofs    |          | build/flow900/synth. The 770 MHz   | all three configurations         |
|      | rest on. Synthesized at 1.1111 ns  |          | synthesis is still built (byte-    |                                  |
|      | the RTL maps differently, and the  |          | identical to run 23's) and stays   |                                  |
|      | patched 1.2 bases would fail       |          | the reference of both 1.3          |                                  |
|      | equivalence against it.            |          | configurations. Each configuration |                                  |
|      |                                    |          | names its netlist.                 |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| G5   | A 900 MHz base without a digest    | minor    | base/restharrow_ifu_900.digest is  | Run 28: the digest check on the  |
|      | cannot take the metal-only change  |          | committed with release 1.4 in the  | rebuilt 900 MHz database (make   |
|      | that its spares are for.           |          | form of 1.2's, and its check is    | own-checks-900)                  |
|      |                                    |          | one of the grade's own checks      |                                  |
|      |                                    |          | (make digest-check).               |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+


A review of the plan for the compact 800 MHz derivative of release 1.5
(specification, section 6.6), on the figures of release 1.4 and the kit's
abstracts, found D1 to D7. D4 changed nothing. The findings are listed in the
following table in the same form.

+------+------------------------------------+----------+------------------------------------+----------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                       |
+======+====================================+==========+====================================+==================================+
| D1   | The starting utilization was       | serious  | The check takes each floorplan's   | Run 29: the check on the first   |
|      | misstated, and the project's       |          | starting target from               | placement; run 32: the check on  |
|      | utilization check held every       |          | flow/floorplans.mk: 46% for the    | all four databases               |
|      | outline to 46%. The same netlist   |          | 1.4 outline, 54.4% for the         |                                  |
|      | fills about 54.4% of the           |          | derivative, the figure measured at |                                  |
|      | derivative's core, not the 53% of  |          | its first floorplan (54.36%), each |                                  |
|      | the first draft, so the check      |          | within one point. It also reports  |                                  |
|      | would fail the derivative whatever |          | the cell density of each region. A |                                  |
|      | its floorplan.                     |          | target of 54.4% on the 770 MHz     |                                  |
|      |                                    |          | database fails it.                 |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| D2   | A proportional cut of the region   | serious  | Each region is sized from its      | Runs 29 and 30: region densities |
|      | widths packs fetch control and     |          | units' cell area at one density    | of the placements and the        |
|      | decode and leaves the port bands   |          | (6, 33, 40 and 3 um for the logic  | congestion map by region         |
|      | empty. Fetch control would come    |          | regions), then corrected from the  |                                  |
|      | out near 29 um wide, at 64% or     |          | cells that each region placed in   |                                  |
|      | more, and decode at 68%.           |          | run 29 (5.3, 33.3, 40.3 and 2.7    |                                  |
|      |                                    |          | um). Fetch control placed at 53.0% |                                  |
|      |                                    |          | and decode at 52.1% in run 29, and |                                  |
|      |                                    |          | at 51.8% and 52.2% in run 30.      |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| D3   | The fallback for a miss needed a   | serious  | After a third miss the best        | Run 32: the derivative's closing |
|      | routed database that the routing   |          | floorplan is routed past the gate  | run, with no overflow and no DRC |
|      | gate never lets through, so make   |          | and signed off as it stands, with  | marker                           |
|      | signoff of the derivative would    |          | its overflow, DRC count and routed |                                  |
|      | stop short of GDS.                 |          | timing recorded and listed as      |                                  |
|      |                                    |          | pending, and the needed outline is |                                  |
|      |                                    |          | found at larger outlines through   |                                  |
|      |                                    |          | global routing only                |                                  |
|      |                                    |          | (specification, section 6.6). It   |                                  |
|      |                                    |          | was not needed: run 30 passed the  |                                  |
|      |                                    |          | gate at the second floorplan.      |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| D4   | Committing the views was read as   | minor    | No change. Only the abstract views | Run 32: rebuilt passes for all   |
|      | committing GDS, netlist and SPEF,  |          | (LEF, Liberty at SS, TT and FF,    | four configurations              |
|      | which the repository never holds.  |          | SDC by mode) are committed in      |                                  |
|      |                                    |          | views/c800 and compared by         |                                  |
|      |                                    |          | [[rebuilt]]. GDS, netlist and SPEF |                                  |
|      |                                    |          | are rebuilt by make handoff.       |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| D5   | A setup uncertainty floor of 37.5  | minor    | The derivative's locked limits     | Run 32: the uncertainty items of |
|      | ps (3% of 1.25 ns) would hold the  |          | keep 39 ps at 1.25 ns, and its     | the sdc check on                 |
|      | derivative to less than the 800    |          | constraints apply the same 39 ps   | restharrow_ifu-c800              |
|      | MHz database of 1.3, which was     |          | as the other grades.               |                                  |
|      | signed off with 39 ps.             |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| D6   | The crossings over the banks have  | serious  | The crossing room is budgeted on   | Run 29: M6 over the west column  |
|      | M6 alone, not M5 to M7. The macros |          | M6 (specification, section 6.6),   | at 26.3% and over the east       |
|      | block M1 to M4, M5 and M7 run      |          | and the macro grid keeps its       | column at 18.8% of its tracks    |
|      | north and south and M8 carries     |          | straps on M5. M6 over the bank     |                                  |
|      | power, so 512 fill and 368 window  |          | columns is read at the first       |                                  |
|      | bits cross each column on about    |          | placement (make congestion).       |                                  |
|      | 2,600 M6 tracks.                   |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| D7   | The power workload would run at    | minor    | signoff/restharrow_ifu-c800.toml   | Runs 30 and 32: the power        |
|      | 770 MHz, so power and static IR    |          | runs the workload with clk at 1.25 | check's period item, clk at 1.25 |
|      | drop would come from 1.2987 ns     |          | ns (+period_ns=1.25), as the 900   | ns in the workload and in func   |
|      | activity, about 4% low.            |          | MHz configuration runs its own.    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+

A review of the plan for the register-file derivative of release 1.6
(specification, section 6.7), on the figures of releases 1.3 and 1.5 and the
kit's abstracts and timing views, found E1 to E6. It found the outline, the
core, the macro area, the starting utilization, the sub-column height, the
orientations, the pin escape on M4 and the ports' cycle behaviour as stated.
E1 to E5 changed the plan and E6 added a check. The findings are listed in
the following table in the same form.

+------+------------------------------------+----------+------------------------------------+----------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                       |
+======+====================================+==========+====================================+==================================+
| E1   | The draft's even channels overload | serious  | Each channel is sized from what it | Runs 33 and 36: channel          |
|      | the east channel. At 8 um each     |          | holds, planned at 4.9 and 9.9 um   | densities and the congestion map |
|      | between the halos the east         |          | between the halos, and the         | by region                        |
|      | channel's 1,486 um2 would hold the |          | utilization script reports each    |                                  |
|      | rotator, the window path and four  |          | channel's density. Run 33 placed   |                                  |
|      | bank slices (about 70%) and the    |          | them at 52.2% and 54.0%. With each |                                  |
|      | west channel about 17%.            |          | bank's half-bit flop and write-    |                                  |
|      |                                    |          | data registers fixed in its        |                                  |
|      |                                    |          | channel (runs 34 and 36) they were |                                  |
|      |                                    |          | widened to 5.9 and 12.1 um.        |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| E2   | The half select cannot move into   | serious  | The 2:1 select stays inside the    | Run 33: stage 4 at 271.4 ps      |
|      | the rotator under the frozen RTL,  |          | wrapper, and each bank's half-bit  | against 385.0 ps placed; run 37: |
|      | so stage 4 gains a gate and, for   |          | flop is fixed between its halves,  | netlist hashes                   |
|      | banks 0 to 3, 27 to 35 um over B   |          | which keeps the selects there.     |                                  |
|      | and C.                             |          | Stage 4 is read at the first       |                                  |
|      |                                    |          | placement beside the compact       |                                  |
|      |                                    |          | derivative's. The other netlists   |                                  |
|      |                                    |          | stay byte-identical.               |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| E3   | The draft misstated the room       | minor    | Section 6.7 gives the room (14,138 | Runs 33 and 36: the utilization  |
|      | beside the macros, its widths      |          | um2, cells at 48.0% of it at       | check with region and channel    |
|      | added up to 131.56 um in a 131.436 |          | synthesis) and widths that add up  | densities                        |
|      | um core, and decode narrows rather |          | to the core. Decode placed at      |                                  |
|      | than widens.                       |          | 58.1% in run 33 and 58.1% in run   |                                  |
|      |                                    |          | 36.                                |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| E4   | The stitch loop grows more than    | minor    | The loop is read on the placed and | Run 33: 454.6 ps placed; run 36: |
|      | the draft said, about 35 um over   |          | routed database by make stitch-    | 243.2 ps routed, against 316.3   |
|      | two macro crossings, so 20 to 30   |          | loop, with placement and sizing as | ps in the compact derivative     |
|      | ps of its 204.7 ps would go.       |          | the only means. The copy-1 version |                                  |
|      |                                    |          | registers placed in the west       |                                  |
|      |                                    |          | channel, 12 um from the compare.   |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| E5   | The tag column fills the north     | serious  | The tag column stands in the       | Run 33: stage 1 to the tag       |
|      | third of a 22 um fetch control and |          | middle third of fetch control,     | address pins at 407.5 ps placed, |
|      | pushes the redirect queue, address |          | against sub-column A, which the    | M6 over the tag column at 29.4%  |
|      | generation and micro-TLB south of  |          | floorplan check holds.             |                                  |
|      | it.                                |          |                                    |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+
| E6   | The 5 um west channel's rail       | serious  | The grid script takes the M9       | Runs 33 and 36: the offset and   |
|      | segments are shorter than a stack  |          | offset nearest 2.7 um at which     | its five segments; run 37: the   |
|      | pitch of the 1.5 grid, so a        |          | every rail segment lies under a    | sign-off grid check              |
|      | segment could take no stack of one |          | strap of each net by 0.6 um, and   |                                  |
|      | net.                               |          | stops where there is none; it      |                                  |
|      |                                    |          | stopped on two of the widths tried |                                  |
|      |                                    |          | in run 36. The tag column is       |                                  |
|      |                                    |          | placed from A as placed, so no     |                                  |
|      |                                    |          | strip of row is left between their |                                  |
|      |                                    |          | halos.                             |                                  |
+------+------------------------------------+----------+------------------------------------+----------------------------------+

The 800 MHz ECO and the hand-off views change no part of the architecture:
the ECO sizes, swaps and buffers cells of the frozen netlist under the
limits of R9, so no further review was needed.

The bench runs are those of the Restharrow-IFU specification, section 10, and
the named run records are kept with the runs. A model entry means that the
model holds the case with the fix in place. Where the entry names a rule turned
off, the model also reports the fault as a counterexample without the fix
(Restharrow-IFU protocol models, section 4).
