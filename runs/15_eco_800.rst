..
   ============================================================================
   15_eco_800.rst
   800 MHz ECO rounds on the routed database of release 1.1
   ============================================================================

=====================================================
Run 15: the 800 MHz ECO on the restitched database
=====================================================

1. Run
======

``make eco`` ran the two rounds of ``eco/eco.mk`` on the routed 770 MHz
database of run 13, at commit 30f504b, with the rules of run 10: sizing,
threshold swaps, buffering and moves only, the clock tree held, each round
timed on its own extraction with 5 ps of setup and 10 ps of hold kept in
hand. The touch limit is 3% of the database's 56,453 placed instances
without fill and taps: 1,693. Each round's row is in ``runs/eco_rounds.csv``
(rows marked release 1.1).

2. Rounds
=========

==========================  ===========  ===========  ===========
Figure                      Start        Round 1      Round 2
==========================  ===========  ===========  ===========
Moves                       none         sizing and   hold repair
                                         threshold
                                         swaps
Setup WNS func SS (ps)      4.2          8.5          8.5
Setup TNS func SS (ps)      0.0          0.0          0.0
Failing endpoints           0            0            0
Setup WNS shift SS (ps)     107.4        107.4        107.4
Hold WNS SS / FF (ps)       34.8 / 9.2   34.8 / 9.2   34.8 / 9.1
Cells touched, round        0            1            1
Cells touched, in all       0            1            2
SLVT share                  1.39%        1.39%        1.39%
==========================  ===========  ===========  ===========

Figures are the flow's, on the extraction of each round's database at the
1.25 ns period (``make eco``). The restitched database already met 1.25 ns
by 4.2 ps at the start, 48.7 ps less than its 52.9 ps at 1.2987 ns, since
both ends of the worst paths are registers. Round 1 swapped one inverter
(``u_back._12019_``, RVT to LVT) on the worst path to keep the round's 5 ps in
hand. Round 2 sized one buffer behind an input port down (``input462``,
BUFx3 to BUFx2) for an end that its extraction read under the 10 ps hold
margin; the flow's report reads the worst hold at FF 0.1 ps lower after it.
No cell was added, moved or removed. The ECO database is proved equivalent to
the 770 MHz netlist by the sign-off command's ``equiv`` check, and its
placement against the 770 MHz DEF by ``frozen`` (run 16).

3. Worst setup paths
====================

The ten worst setup paths at the slow corner of the 770 MHz database, as
round 1 read them before its change, at both periods:

====  ==================================  ==========================================================  =========  =======
Path  Start                               End                                                         1.2987 ns  1.25 ns
====  ==================================  ==========================================================  =========  =======
1     boundary marker                     cut control, ``record_pending``                             52.9       4.2
      ``octet_code_held[58]``
2     boundary marker                     cut control, ``s8_wait``                                    59.6       10.9
      ``octet_code_held[58]``
3     redirect queue ``issue[3]``         micro-TLB, ``second_version[1]``                            62.4       13.7
4     back end ``s5_bytes[81]``           predecode, decoder 0 ``decoded_fixed_end[4]``               64.7       16.0
5     redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[22]``                     66.5       17.8
6     back end ``s8_boundary[4]``         cut control, ``carried_address[46]``                        68.0       19.3
7     redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[15]``                     68.9       20.2
8     back end ``s8_boundary[4]``         cut control, ``carried_address[47]``                        69.5       20.8
9     redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[18]``                     70.1       21.4
10    redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[20]``                     70.4       21.7
====  ==================================  ==========================================================  =========  =======

The ten worst of the 800 MHz database, after round 2:

====  ==================================  ==========================================================  =========
Path  Start                               End                                                         1.25 ns
====  ==================================  ==========================================================  =========
1     boundary marker                     cut control, ``record_pending``                             8.5
      ``octet_code_held[58]``
2     redirect queue ``issue[3]``         micro-TLB, ``second_version[1]``                            13.7
3     boundary marker                     cut control, ``s8_wait``                                    15.2
      ``octet_code_held[58]``
4     back end ``s5_bytes[81]``           predecode, decoder 0 ``decoded_fixed_end[4]``               16.0
5     redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[22]``                     17.8
6     back end ``s8_boundary[4]``         cut control, ``carried_address[46]``                        19.3
7     redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[15]``                     20.2
8     back end ``s8_boundary[4]``         cut control, ``carried_address[47]``                        20.8
9     redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[18]``                     21.4
10    redirect queue ``issue[3]``         micro-TLB, ``second_physical_page[20]``                     21.7
====  ==================================  ==========================================================  =========

In release 1.0 all ten ran from the length decoders to the octet code
register of the boundary marker (run 09, 22.6 to 29.8 ps at 1.2987 ns). In
1.1 none of those is among the ten worst, so each has at least 70.4 ps, and
the worst paths lie in the cut control, the micro-TLB and the predecoders.
The placement is the same in both releases; the repair after the tree ran on
a design with 3,000 fewer scan links to mend, but which of its moves gave the
decoder paths their slack was not traced.
