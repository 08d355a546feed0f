..
   ============================================================================
   02_hold_repair.rst
   Hold buffers after the tree and macro clock leaves
   ============================================================================

=========================================
Run 02: hold buffers and macro clocks
=========================================

1. Run
======

With the grid fixed, the tree and the repair at both corners inserted 9,203
hold buffers, and repair on global routes 2,021 more. The design then had
about 50,000 cells, so a fifth of the cells were hold buffers.

2. Cause
========

Timing the tree before repair, with a zero margin, sorted the ends that miss
hold at the fast corner into three kinds.

======================================  ===================
Ends that miss hold (fast corner)       Count
======================================  ===================
Scan inputs, flop to flop               633
Data inputs of input registers          805
Macro inputs                            360
======================================  ===================

The scan and input-port ends are set by the constraints (scan in the flow
SDC, inputs with a minimum delay of 0), and need a cell or two each. The margin
of 20 ps then padded every end under 20 ps, most of them scan inputs, and the
HBnxp67 delay cells were barred with the other weak cells, so each end took
several BUFx2.

The macro clock pins had been joined to the input net of the nearest leaf
buffer. Their buffer drove 25 fF and a wire from that net, and the macros were
clocked 35 to 90 ps after the mean register arrival, against a 50 ps hold
requirement on every input.

3. Fix
======

The margin is 5 ps, and the HBnxp67 cells are free for repair. Each macro
clock pin is now fed from the tree net whose arrival, with the stage to the
pin, comes closest to 50 ps ahead of the mean register arrival, through the
strongest leaf buffer of the tree; three measured trials settle each pin. The
macro inputs had over 300 ps of setup slack and the read paths were the
tighter ones (90 ps), so the lead costs nothing.

The following table gives the counts on the same netlist.

=============================================  ==========  ==========  ==========
Figure                                         Margin 20   Margin 5,   And macro
                                                           HB freed    lead
=============================================  ==========  ==========  ==========
Hold buffers after the tree                    9,203       3,209       3,277
Hold buffers on global routes                  2,021       1,767       1,632
Macro inputs that miss hold (fast, no repair)  360         360         0
Macro clocks off their aim (slow)              n/a         n/a         17.9 ps
=============================================  ==========  ==========  ==========

4. Not checked
==============

Most of what remains is padding: on global routes 66 to 215 ends missed the
margin and 1,600 to 1,800 cells went in, because the repair keeps slack in
hand at ends that meet the margin narrowly. The flow has no setting for that,
and the padding was kept as cover for extraction.
