..
   ============================================================================
   05_macro_clock_feeds.rst
   Register skew from the macro clock feeds
   ============================================================================

===========================================
Run 05: register skew from macro feeds
===========================================

1. Run
======

On the netlist with six trace buffer entries, the routed design missed hold
at the fast corner by 1.7 ps, and the registers on port paths stood up to
42.8 ps from the mean clock arrival at the slow corner, against the
specification's 30 ps.

::

    Layout: hold_fast                    WNS     -1.7 ps  TNS     -1.7 ps   1 failing endpoints
    Layout: clock_clk_slow               mean  345.7 ps  min  332.2  max  390.8  skew  58.6 ps
    Layout: port_registers_clk_slow       42.8 ps at most from the mean, 1561 registers

2. Cause
========

The latest registers were the counters of the register block, behind
``clkbuf_3_9_0_clk``, a BUFx4 in the third level of the tree, which took
73 ps instead of about 45. Two macro clock buffers had been fed from that
net. Each macro buffer added its BUFx24 pin and a wire of up to 60 um to a
net of the tree, and every register below that net came later. Across all
24 macro pins the worst register below a feed came 44 ps later than before
the macros joined. Evening out the tree afterwards (``repair_clock_tree``)
took the register spread from 52 to 37 ps, but moved the macros 28 ps later.

3. Fix
======

Each macro buffer is reached through a repeater of the smallest kind that
drives flop clusters, which stands by the feed net's nearest cell, so the
tree sees one small pin. Each macro tries six feeds, and a try costs its miss
of the aim plus twice the most that it delays any sink below the feed.

The following table gives the routed figures before and after the fix, both
with a hold margin of 5 ps.

============================================  ===========  ===========
Figure                                        Before       After
============================================  ===========  ===========
Sinks delayed by a macro feed (slow)          44.3 ps      6.8 ps
Register skew, slow corner                    58.6 ps      21.4 ps
Port registers from the mean, slow corner     42.8 ps      11.2 ps
Port registers from the mean, fast corner     22.0 ps      7.5 ps
Setup WNS, slow corner                        20.1 ps      26.5 ps
Hold WNS, fast corner                         -1.7 ps      1.8 ps
============================================  ===========  ===========

4. Not checked
==============

The tag way at the north-west corner has no early net within reach and is
clocked about at the mean, not 50 ps ahead; its inputs meet hold without
buffers.
