..
   ============================================================================
   19_eco_800.rst
   800 MHz ECO rounds on the routed database of release 1.2
   ============================================================================

===============================================
Run 19: the 800 MHz ECO on the 1.2 base
===============================================

1. Run
======

``make eco`` ran the two rounds of ``eco/eco.mk`` on the routed 770 MHz
database of run 18, at commit e651112, under the rules of runs 10 and 15:
sizing, threshold swaps, buffering and moves only, the clock tree held, 5 ps
of setup and 10 ps of hold kept in hand over each round's own extraction,
and ``[frozen]`` against the new 770 MHz DEF. The touch limit stays 1,693.
Each round's row is in ``runs/eco_rounds.csv`` (rows marked release 1.2).

2. Rounds
=========

==========================  ===========  ===========  ===========
Figure                      Start        Round 1      Round 2
==========================  ===========  ===========  ===========
Moves                       none         sizing and   hold repair
                                         threshold
                                         swaps
Setup WNS func SS (ps)      47.9         47.9         47.9
Setup TNS func SS (ps)      0.0          0.0          0.0
Failing endpoints           0            0            0
Setup WNS shift SS (ps)     140.4        140.4        140.4
Hold WNS SS / FF (ps)       16.3 / 6.9   16.3 / 6.9   16.3 / 6.9
Cells touched, in all       0            0            0
SLVT share                  2.44%        2.44%        2.44%
==========================  ===========  ===========  ===========

Figures are the flow's, on each round's extraction at 1.25 ns. The base met
1.25 ns by 47.9 ps at the start, so round 1 changed nothing. Round 2 found 8
ends under its 10 ps hold margin at FF, the worst a scan input of the
micro-TLB at 6.0 ps, and no room in the rows for a hold cell beside them
(RSZ-9913). It changed nothing, and hold stays met. Its incremental route
rewired 256 nets that it had opened, so the 800 MHz database differs from
the 770 MHz one in 3 wire pieces of the digest's count and in no cell.
Sign-off took the ECO database as equivalent to the 770 MHz netlist and
found no cell added, removed, resized or moved against the 770 MHz DEF
(run 20).

3. Worst setup paths
====================

The ten worst setup paths at SS of the 770 MHz database at 1.25 ns, as round
1 read them, are the ten worst of the 800 MHz database, since no round
changed a cell:

====  ==========================================  ===============================================  =========  =======
Path  Start                                       End                                              1.2987 ns  1.25 ns
====  ==========================================  ===============================================  =========  =======
1     back end ``s5_bytes[140]``                  predecode, decoder 9 ``decoded_fixed_end[2]``    96.6       47.9
2     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[21]``          102.3      53.6
3     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[0]``           104.8      56.1
4     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[6]``           105.0      56.3
5     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[26]``          105.1      56.4
6     boundary marker ``octet_code_held[62]``     cut control, ``record_pending``                  105.7      57.0
7     redirect queue ``tail[1]``                  micro-TLB, ``second_version[9]``                 108.6      59.9
8     back end ``s5_bytes[140]``                  predecode, decoder 8 ``decoded_fixed_end[2]``    109.7      61.0
9     redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[1]``           110.1      61.4
10    redirect queue ``tail[1]``                  micro-TLB, ``second_physical_page[2]``           110.3      61.6
====  ==========================================  ===============================================  =========  =======
