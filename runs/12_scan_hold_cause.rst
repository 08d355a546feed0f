..
   ============================================================================
   12_scan_hold_cause.rst
   Hold of the scan chain links of release 1.0, measured before any change
   ============================================================================

=================================================
Run 12: what the scan-input hold buffers pay for
=================================================

1. Run
======

The layout of release 1.0 was rebuilt with the commit that adds this record:
its flow differs from release 1.0 only in that the stage after the clock tree
also writes its database before timing repair (``4_1_cts_tree.odb``). The
routed database came out as that of release 1.0: 59,743 cells, 489,944 um of
wire, hold buffers 5,937 (macro inputs 142, scan inputs 4,366, from input
ports 1,043, between registers 386).

``make scan-hold`` then timed every scan link at the fast corner in shift
mode (``constraints/shift.sdc``, 8 ps hold uncertainty), twice:

- *tree*: the database of the stage before hold repair, on placement
  estimates;
- *final*: the routed database, on parasitics extracted from it.

For each scan input (SI) pin, the script traces the pin back through buffers
and inverters to the flop or port that launches it, joins the pin straight to
the launching net (the link's own buffers taken out), estimates that wire,
and splits the hold check into

- the skew: capture clock arrival, plus the clock reconvergence pessimism
  removal, minus launch clock arrival, from the database as built;
- the data delay: clock to QN of the launching flop and the wire, without the
  buffers;
- the SI pin's library hold time and the 8 ps uncertainty.

The bare slack is data delay - skew - hold time - uncertainty. A link is
sorted by the clock nets of its two flops: one leaf net; one clock gate
(the first cell above the leaf that is neither buffer nor inverter) but
different leaves; different gates. Chain joints (the middle of each chain,
where the stitch by position turned between regions) and links of more than
20 um between the flops are counted beside. The 8 links from the scan input
ports to the first flops are counted apart: their buffers behind the input
ports stay.

2. Results
==========

Bare slack by class (*Miss*: under 0; *< 10 ps*: under the flow's hold margin;
skew mean and maximum in ps; *Padded*: links that have buffers of their own,
and their cells):

::

    Scan hold at FF, shift mode, tree (placement):
    Class                                 Links   Miss  <10 ps    Skew     max Padded  Cells
    Both flops on one clock leaf           2607      0       0     0.2     2.6     14     15
    One clock gate, different leaves       1143      3      30     6.1    31.2     17     17
    Different clock gates                  5062    758    2958    18.4    44.0     14     15
    Scan input port to first flop             8      7       7       -       -      8     10
    Joint of a chain's halves                 8      0       0     2.5     6.9      0      0
    Link over 20 um                          73      0       1    15.2    43.4     10     11
    All links                              8820    768    2995    11.4    44.0     53     57
    Zero skew: 0 of 8812 flop-to-flop links miss hold, 0 fall under 10 ps; least slack 13.5 ps, median 26.3 ps
    Data delay (clock to QN and wire) 28.4 to 76.2 ps, median 40.2; hold time -3.8 to 8.0 ps, median 5.8

    Scan hold at FF, shift mode, final (extraction):
    Class                                 Links   Miss  <10 ps    Skew     max Padded  Cells
    Both flops on one clock leaf           2607      0       0     0.3     1.6     17     17
    One clock gate, different leaves       1143      5      26     6.1    28.2     63     73
    Different clock gates                  5062    796    2937    18.0    43.6   3246   4094
    Scan input port to first flop             8      7       7       -       -      8     20
    Joint of a chain's halves                 8      0       0     2.5     7.1      0      0
    Link over 20 um                          73      0       2    14.8    41.3     16     24
    All links                              8820    808    2970    11.2    43.6   3334   4204
    Zero skew: 0 of 8812 flop-to-flop links miss hold, 0 fall under 10 ps; least slack 13.8 ps, median 26.1 ps
    Data delay (clock to QN and wire) 28.8 to 73.9 ps, median 40.0; hold time -3.1 to 8.2 ps, median 5.8

The cells before hold repair (tree, 57) are buffers of the placement's
repair of slew and fanout on nets that also reach an SI pin. The 4,204 cells
of the final table serve one SI pin each; the layout report counts 4,366,
since it also counts a buffer whose fan-out reaches an SI pin among data
pins (226 such buffers, before 225 data pins).

Of the 801 flop-to-flop links that miss on the routed database, the skew is
27.5 ps on average (at least 19.6 ps), while their bare slack at zero skew
would be 23.0 ps on average. Clock reconvergence pessimism removal gives back
18.5 ps on average: only the common part of the two clock paths, so the
derates of the shift mode (0.95 and 1.05) on the uncommon part stay.

3. Reading
==========

- The floor: no SI pin needs a delay at zero skew. Clock to QN of an SDFH
  flop at FF (about 40 ps with the wire) exceeds the SI hold time (at most
  8.2 ps) and the 8 ps uncertainty on every link, by 13.8 ps at least.
- The cause is the skew between flops on different clock gates: 5,062 of the
  8,812 links join two gates, because the chains are stitched by position
  after global placement, before the tree exists. Those links hold 796 of the
  808 misses and 4,094 of the 4,204 cells.
- Chain joints and long links are not a cause: the 8 joints have 2.5 ps of
  skew on average and none misses; of the 73 links over 20 um none misses.
- The 7 port links miss by their minimum input delay of 0 and keep their
  buffers, as the interface asks.
- Estimates and extraction agree on the bare slack of a link within -6.3 ps
  (1st percentile) and +5.1 ps (99th), final minus tree, so the flow's margin
  of 10 ps covers the difference for 99% of the links; the extremes, -41.6
  and +24.4 ps, are links whose wires the routes moved.

The fix that this justifies is a stitch that follows the tree: the next run
(run 13) restitches the chains once the tree stands, by clock leaf and clock
gate and then by placement. A smallest hold cell for the pins that need a
delay at zero skew is not needed, since there are none; the repair already
takes HB1xp67 for most (4,839 of 5,937 hold buffers in release 1.0).

4. Not measured
===============

The split is read from the flow's timing at FF in shift mode. The sign-off
command's own hold figures were not split this way. Functional-mode hold on
SI pins is not checked here, since scan enable is held at 0 there and the SI
pins are not timed.
