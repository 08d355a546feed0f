round,date,commit,moves,setup_wns_func_ss_ps,setup_tns_func_ss_ps,failing_endpoints,setup_wns_func_ff_ps,setup_wns_shift_ss_ps,setup_wns_shift_ff_ps,hold_wns_ss_ps,hold_wns_ff_ps,sized,vt_swapped,added,moved,removed,touched_round,touched_total,touch_limit,slvt_share_pct,notes
0,2026-12-23,93d112e,start,-26.1,-258.5,14,272.3,102.3,570.7,21.4,8.8,0,0,0,0,0,0,0,1792,1.44,"routed 770 MHz database of run 09 at 1.25 ns; three classes of failing paths in the decode region (10_eco_800.rst)"
1,2026-12-23,93d112e,sizing and threshold swaps,5.1,0.0,0,272.3,102.3,570.7,21.4,8.8,3,18,0,0,0,21,21,1792,1.44,"15 RVT to LVT and 3 to SLVT on the octet-code and record_pending paths, 1 size up, 2 loads sized down; sign-off +11.2 ps (10_eco_800.rst)"
2,2026-12-23,93d112e,hold repair,5.1,0.0,0,272.3,102.3,570.7,21.4,8.8,0,0,0,0,0,0,21,1792,1.44,"no endpoint missed hold at SS or FF; nothing changed"
0,2026-12-23,30f504b,start,4.2,0.0,0,282.9,107.4,581.5,34.8,9.2,0,0,0,0,0,0,0,1693,1.39,"release 1.1: routed 770 MHz database of run 13 at 1.25 ns; no endpoint fails, worst octet_code_held[58] to record_pending (15_eco_800.rst)"
1,2026-12-23,30f504b,sizing and threshold swaps,8.5,0.0,0,282.9,107.4,581.5,34.8,9.2,0,1,0,0,0,1,1,1693,1.39,"release 1.1: one inverter RVT to LVT on the worst path, to keep the round's 5 ps in hand (15_eco_800.rst)"
2,2026-12-23,30f504b,hold repair,8.5,0.0,0,282.9,107.4,581.5,34.8,9.1,1,0,0,0,0,1,2,1693,1.39,"release 1.1: one input-port buffer sized down (BUFx3 to BUFx2) for an end under the 10 ps margin (15_eco_800.rst)"
0,2026-12-23,e651112,start,47.9,0.0,0,302.1,140.4,595.7,16.3,6.9,0,0,0,0,0,0,0,1693,2.44,"release 1.2: routed 770 MHz database with spares (run 18) at 1.25 ns; no endpoint fails, worst s5_bytes[140] to decoder 9 (19_eco_800.rst)"
1,2026-12-23,e651112,sizing and threshold swaps,47.9,0.0,0,302.1,140.4,595.7,16.3,6.9,0,0,0,0,0,0,0,1693,2.44,"release 1.2: the worst path keeps 47.9 ps over the round's 5 ps in hand; nothing changed (19_eco_800.rst)"
2,2026-12-23,e651112,hold repair,47.9,0.0,0,302.1,140.4,595.7,16.3,6.9,0,0,0,0,0,0,0,1693,2.44,"release 1.2: 8 ends under the 10 ps hold margin at FF (worst 6.0 ps, met); the repair found no room for hold cells beside them and changed nothing (19_eco_800.rst)"
