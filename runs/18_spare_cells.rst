..
   ============================================================================
   18_spare_cells.rst
   Spare cells in the base layers of release 1.2
   ============================================================================

==========================================
Run 18: the 1.2 base with its spare cells
==========================================

1. Run
======

The spare plan of the specification (section 5.6) went into the flow as a
hook after the global placement (``flow/spares.tcl``, with the plan's points
and mix in ``flow/spare_plan.tcl``). ``make gds eco handoff`` then ran at
commit e651112 from synthesis to the hand-off views. The RTL, the
synthesized netlist (49,342 cells, byte-identical to release 1.1's), the
outline, the pins, the macro placement, the modes and the port budgets are
those of release 1.1.

The first tries failed on three points, each fixed before this run:

- The tie cell and the tie net of a cluster had one name, which the
  sign-off command's netlist reader refused. The tie cell is now
  ``spare_CLUSTER_TIELOx1``.
- The spares' supply pins were on no net, because the grid's connections
  were made before them (``make check-place``). The hook now connects them.
- A spare flop linked behind the output of its nearest flop missed the chain
  where that output runs through a placement buffer. The spare now goes in
  front of its nearest flop's scan input.

2. Spares
=========

``make report-final`` counts 698 spares apart from the logic and the hold
buffers:

::

    Layout: cells                        57091 (logic 53462, hold buffers 2931, spares 698)
    Layout: spares_by_region             west port band 84, fetch control 169, bank channel 207, decode 238

By type, 47 ``SDFHx1`` flops, 36 ``TIELOx1``, 41 each of ``OA21x2`` and
``OA22x2``, and 19 or 22 of each other gate in its lower or higher drive
(the grid's checkerboard and the five dense clusters). ``make spares`` lists
each spare with its master, place, cluster and use. The spares' places are
the same in the databases after insertion, detailed placement, the tree and
the final stage (the same checksum of name, place, orientation and master in
each). The restitch after the tree took the 47 spare flops into chains 0 to
6, which hold 1,253 or 1,254 flops each, and chain 7 keeps its 91 ``reg_clk``
flops.

3. Against release 1.1
======================

The following table compares the 770 MHz database with release 1.1 at the
final stage. Timing, cells, area, wire and utilization are the sign-off
command's (1.1: run 16; 1.2: run 20), and the hold buffers are counted by
``make report-final`` on each release rebuilt.

=====================================  ==================  ==================
Figure                                 1.1                 1.2
=====================================  ==================  ==================
Setup WNS func, SS / TT / FF (ps)      70.3 / 225.0 /      105.6 / 257.7 /
                                       306.8               325.4
Setup WNS shift, SS / TT / FF (ps)     157.7 / 459.7 /     184.1 / 478.7 /
                                       628.4               641.3
Hold WNS, SS / TT / FF, both modes     34.2 / 18.4 / 9.1   15.3 / 11.0 / 6.1
(ps)
Hold buffers                           2,621               2,931
- at macro inputs                      195                 254
- at scan inputs                       25                  27
- behind input ports                   1,455               752
- between registers                    946                 1,898
Placed instances (cells)               56,433              57,091
- spares                               none                698
Cell area (um2)                        7,942.0             8,027.8
Wire length (um)                       503,235             501,445
Utilization, final stage               50.60%              50.88%
SLVT share (flow report)               1.39%               2.44%
=====================================  ==================  ==================

No setup figure lost anything. The worst setup path at SS moved from the
boundary marker to the cut control's ``record_pending`` (1.1) to the back
end's ``s5_bytes[140]`` into predecode decoder 9, with 47.9 ps at 1.25 ns
(run 19). Hold at SS lost 18.9 ps and at FF 3.0 ps, and stays met at every
corner. The worst FF end is a scan input of the micro-TLB's entry 4. The
hold buffers grew by 310. The padding of data inputs grew by 249 in all, with
703 fewer behind input ports and 952 more between registers. The placement
after the spares went in differs from 1.1's everywhere, and the repair on
global routes padded other ends (run 17), so the item stays open. The
SLVT share rose from 783 to 1,394 cells, far below the 29% limit.

4. Not checked
==============

No spare was tried in a change here. Release 1.3 wires 22 of them (run 21).
