run,date,commit,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,area_um2,cells,notes
01,2026-12-22,c5ed3eb,global route (stopped),19.7,0.0,20.0,59636,,,58410,"slack on placement estimates after the tree; M2-M8 strap vias cut every vertical track (01_global_route_supply_walls.rst)"
02,2026-12-22,c5ed3eb,detailed route,30.0,0.0,8.0,1,364,,55363,"slack on placement estimates after the tree; grid fixed; hold margin 5 ps and HBnxp67 freed: 4976 hold buffers against 11224 (02_hold_repair.rst)"
03,2026-12-22,c5ed3eb,detailed route,33.8,0.0,7.3,4,0,,55241,"slack on placement estimates after the tree; macros moved onto the M5 track phase; router markers 364 to 0 (03_register_file_pin_access.rst)"
04,2026-12-22,0a1bf3c,global route,33.5,0.0,4.7,1,0,,59829,"slack on global routes; TRACE_DEPTH 6 netlist; M3-M7 at 15% reserve: 23 edges over the derated capacity to 1 (04_global_route_overflow.rst)"
05,2026-12-22,0a1bf3c,GDS,26.5,0.0,1.8,0,0,8135.7,59777,"repeaters behind the macro clock buffers: register skew 58.6 to 21.4 ps, port registers 42.8 to 11.2 ps from the mean (05_macro_clock_feeds.rst)"
06,2026-12-22,0a1bf3c,GDS,31.8,0.0,4.9,0,0,8119.9,59796,"hold margin 10 ps, port buffers kept; partial sign-off passed slack (42.5 / 5.3 ps), clocks, electrical (06_routed_database.rst)"
07,2026-12-23,e0c9cb1,GDS,31.8,0.0,4.9,0,0,8119.9,59796,"M8 straps at 20 rows: static drop 4.76% VDD and 4.68% VSS at the tag macros, over the 3% limit (07_macro_supply_drop.rst)"
07,2026-12-23,e0c9cb1,GDS,76.9,0.0,7.3,0,0,8194.9,60634,"M8 straps at 4 rows, 0.12 um: drop 1.20% VDD, 1.35% VSS; die 152.334 x 211.680 um from 46% (07_macro_supply_drop.rst)"
08,2026-12-23,5df03de,GDS and whole sign-off,32.7,0.0,8.0,0,0,8155.4,59743,"RTL freeze; whole sign-off in func and shift: 25 checks pass, slack +32.7 / +8.0 ps, IR passes; open: mutants 83.3%, coverage run error, record (08_first_full_pass.rst)"
09,2026-12-23,93d112e,clean make signoff and whole sign-off,32.7,0.0,8.0,0,0,8155.4,59743,"closing run of the 770 MHz database: SIGNOFF PASS, 28 checks, own checks pass, runs/signoff.csv written; mutants 93.3% and 100%, IR 1.18% / 1.52% (09_closing_run.rst)"
10,2026-12-23,93d112e,ECO rounds and whole sign-off at 1.25 ns,11.2,0.0,8.4,0,0,8155.3,59743,"800 MHz timing ECO: 14 failing endpoints closed by 21 cells (18 threshold swaps, 3 resizes) of the 1,792 allowed; SIGNOFF PASS, 29 checks (10_eco_800.rst)"
11,2026-12-23,90467c5,clean make signoff and release runs of both databases,32.7 / 11.2,0.0,8.0 / 8.4,0,0,8155.4,59743,"release 1.0 at commit 90467c5 (a tag v1.0 was claimed but did not land): make signoff and signoff run --release pass for restharrow_ifu (29 checks) and restharrow_ifu-eco800 (30 checks); record equal to run 09 (11_release.rst)"
12,2026-12-23,31e91da,GDS and scan hold measurement,22.6,0.0,8.8,0,0,8155.4,59743,"release 1.0's layout rebuilt with the tree saved; no scan input needs a delay at zero skew; 796 of 808 misses join different clock gates; flow's own timing (12_scan_hold_cause.rst)"
13,2026-12-23,c128e4e,GDS,52.9,0.0,9.2,0,0,7942.0,56433,"chains restitched in clock tree order after the tree: hold buffers 5937 to 2621, scan inputs 4366 to 25; wire +2.7%; flow's own timing (13_restitch.rst)"
14,2026-12-23,c128e4e,GDS (scratch),33.6,0.0,6.6,0,,7829.9,54653,"hold repair keeping nothing past the 10 ps margin: 889 hold buffers but hold FF 6.6 ps; not adopted (14_hold_in_hand.rst)"
15,2026-12-23,30f504b,ECO rounds at 1.25 ns,8.5,0.0,9.1,0,0,7942.0,56433,"800 MHz ECO on the restitched database: 2 cells touched of 1693; flow's own timing (15_eco_800.rst)"
16,2026-12-23,30f504b,clean make signoff with --record,70.3 / 30.2,0.0,9.1 / 9.1,0,0,7942.0,56433,"release 1.1: SIGNOFF PASS for restharrow_ifu (29 checks) and restharrow_ifu-eco800 (30 checks), own checks pass, 61 minutes at -j 8; runs/signoff.csv written; release runs on 65b5a05 pass (30 and 31 checks) (16_release_1_1.rst)"
17,2026-12-23,9b8b371,hold measurement (no layout change),,,,,,,,"why the data-input hold padding grew from 1.0 to 1.1: the design's hold did not grow; 867 of 972 more buffers come from the repair on global routes keeping slack in hand over 14 passes (9 on 1.0); flow's own timing, replayed stage (17_hold_padding.rst)"
18,2026-12-23,e651112,GDS,96.6,0.0,6.9,0,0,8027.8,57091,"release 1.2 base: 698 spare cells in 36 clusters after global placement, fixed; 47 spare flops on chains 0 to 6; setup +35 ps at SS against 1.1, hold FF 6.9 ps; flow's own timing (18_spare_cells.rst)"
19,2026-12-23,e651112,ECO rounds at 1.25 ns,47.9,0.0,6.9,0,0,8027.8,57091,"800 MHz ECO on the 1.2 base: 0 cells touched of 1693; 8 FF hold ends under the 10 ps margin found no room; flow's own timing (19_eco_800.rst)"
20,2026-12-23,e651112,clean make signoff with --record,105.6 / 56.9,0.0,6.1 / 6.1,0,0,8027.8,57091,"release 1.2: SIGNOFF PASS for restharrow_ifu (29 checks) and restharrow_ifu-eco800 (30 checks), own checks pass, 66 minutes at -j 8; runs/signoff.csv written; databases match the base digests (20_release_1_2.rst)"
21,2026-12-24,4d4a4b7,metal-only patch on both 1.2 databases,105.6 / 56.9,0.0,4.9 / 4.9,0,0,8027.8,57091,"release 1.3: STITCH_CONTROL on 23 spares, no cell touched, 49 nets rerouted on V1 to M7, V7 to V9 unchanged; stitch loop at SS at 1.25 ns 170.9 ps before, 204.7 after; the first patch (22 spares) failed slew on the new bit's wire (21_patch_stitch_control.rst)"
22,2026-12-24,4d4a4b7,clean make signoff with --record,105.6 / 56.9,0.0,4.9 / 4.9,0,0,8027.8,57091,"release 1.3: base digests pass, SIGNOFF PASS for restharrow_ifu (30 checks) and restharrow_ifu-eco800 (30 checks) after two stopped runs (frozen layer M1, slew); release runs not made (22_release_1_3.rst)"
23,2026-12-24,7ac6bb9,clean make signoff with --record,105.6 / 56.9,0.0,4.9 / 4.9,0,0,8027.8,57091,"release 1.3: second closing run with the STITCH_CONTROL bench of aba902b; base digests pass, SIGNOFF PASS for restharrow_ifu (30 checks) and restharrow_ifu-eco800 (30 checks), 63 minutes; runs/signoff.csv unchanged; then signoff run --release at 3407f3d: SIGNOFF PASS for both (31 checks each) (23_release_1_3.rst)"
24,2026-12-24,eabeda0,detailed route and finish,28.8,0.0,10.5,32,0,8022.8,56883,"first 900 MHz run from its own netlist, 1.3's flow settings; groups read path by path, none fails; sign-off timing setup 37.9 ps, hold 7.1 ps; 32 global-route edges over the derated capacity in the micro-TLB (24_first_run_900.rst)"
25,2026-12-24,13beb85,detailed route and finish,35.5,0.0,9.3,2,0,8045.5,56996,"900 MHz: placer's routability target at 90% of the tracks; sign-off timing setup 41.1 ps, hold 9.0 ps; whole sign-off then failed frozen (pins placed anew) and record (25_routability_900.rst, 26_released_pins_900.rst)"
26,2026-12-24,03287ff,detailed route and finish,52.0,0.0,3.2,0,0,7987.1,56346,"900 MHz on the released pins (views/770 LEF), repair with 20 ps setup and 15 ps hold in hand; sign-off slack and frozen pass, slew fails on one hold cell at 347 ps (26_released_pins_900.rst)"
27,2026-12-24,7a56a7b,detailed route and finish,45.7,0.0,11.6,7,0,8095.2,57853,"900 MHz with 40 ps of slew in hand during repair: sign-off timing and frozen pass, setup 55.0 ps, hold 11.3 ps; the database of release 1.4; 7 edges over the derated capacity by one track (27_slew_margin_900.rst)"
28,2026-12-24,77ecc73,clean make signoff with --record,105.6 / 56.9 / 55.0,0.0,4.9 / 4.9 / 11.3,0,0,8095.2,57853,"release 1.4: SIGNOFF PASS for restharrow_ifu, restharrow_ifu-eco800 and restharrow_ifu-s900 (30 checks each), own checks pass on all three, 900 MHz digest matches, 90 minutes; then signoff run --release at 1ba8dfc: SIGNOFF PASS for all three (31 checks each) (28_release_1_4.rst)"
29,2026-12-24,a94b6da,global route (read before any change),35.5,0.0,14.9,2,,8125.9,58572,"compact 800 MHz derivative, first placement: starting utilization 54.36%, region densities 46 to 53%, placed slack 70.7 ps at SS; 3 edges over the derated capacity after the first global route, 2 after repair, in the predecode (29_first_placement_c800.rst)"
30,2026-12-24,64aeb64,detailed route and finish,54.2,0.0,8.5,0,0,8099.8,58431,"derivative: region widths from the placed cells (5.3 / 33.3 / 40.3 / 2.7 um) and routability at 85% of the tracks: no edge over the derated capacity; sign-off passes 30 checks, record not yet (setup 71.5 ps, hold 9.9 ps) (30_region_widths_c800.rst)"
31,2026-12-24,025f107,detailed route and finish,38.6,0.0,10.3,0,0,8133.3,58727,"derivative with the short edges' pins spread over the core's width: the delivered database of 1.5; sign-off passes 30 checks, record not yet (setup 46.5 ps, hold 9.9 ps); 2,895 hold buffers (31_pins_spread_c800.rst)"
32,2026-12-24,db752ae,clean make signoff with --record,105.6 / 56.9 / 55.0 / 46.5,0.0,4.9 / 4.9 / 11.3 / 9.9,0,0,8133.3,58727,"release 1.5: SIGNOFF PASS for restharrow_ifu, restharrow_ifu-eco800, restharrow_ifu-s900 and restharrow_ifu-c800 (30 checks each), own checks pass on all four, 900 MHz and derivative digests match, 112 minutes at the default job count; then signoff run --release at e62bc74 (32_release_1_5.rst)"
33,2026-12-25,71aabdf,global route (read before any change),33.3,0.0,,6,,,,"register-file derivative, first placement: starting utilization 53.66%, densities 46 to 58%, placed slack 33.3 ps at SS; 6 edges over the derated capacity, inside register files at their pin edges; stage 4 271.4 ps, stitch loop 454.6 ps placed (33_first_placement_rf800.rst)"
34,2026-12-25,71aabdf,global route,,,,10,,,,"register-file derivative: half-bit flops fixed in their channels (working tree); three grid readings tried and taken back (34_half_bit_flops_rf800.rst)"
35,2026-12-25,71aabdf,global route,,,,5,,,,"register-file derivative: M8 straps 6 rows apart over the bank block (working tree) (35_m8_pitch_rf800.rst)"
36,2026-12-25,5cba114,detailed route and finish,72.3,0.0,2.7,0,0,8236.1,59756,"register-file derivative: write-data registers fixed in the channels, channels 5.9 and 12.1 um: no edge over the derated capacity, 0 DRC; sign-off passes 28 checks, power and ir stop on the locked limits' fakeram_256x64 estimate, record not yet (36_channel_registers_rf800.rst)"
37,2026-12-25,f3d0052,clean make signoff with --record,105.6 / 56.9 / 55.0 / 46.5 / 72.3,0.0,4.9 / 4.9 / 11.3 / 9.9 / 2.7,0,0,8236.1,59756,"release 1.6: SIGNOFF PASS for restharrow_ifu, restharrow_ifu-eco800, restharrow_ifu-s900 and restharrow_ifu-c800 (30 checks each), SIGNOFF OPEN for restharrow_ifu-rf800 (28 passed; power and ir open on the pending list); own checks pass on all five, every digest matches, netlists of the four earlier databases byte-identical to 1.5; 128 minutes (37_release_1_6.rst)"
38,2026-12-25,d984bb3,detailed route and finish,73.9 / 25.2 / 42.3 / 93.9 / 70.1,0.0,14.5 / 13.5 / 13.0 / 10.5 / 12.9,0,0,,60860 / 60860 / 61188 / 60875 / 62846,"release 1.7: the five databases laid out again from the mended cut rule at the head of the flow, pins fixed from the 1.6 abstracts, rows under 1.08 um removed; flow's own extracted figures (770 / 800 / 900 / compact / register-file) (38_cut_rule_layouts.rst)"
39,2026-12-25,d984bb3,clean make signoff with --record,84.8 / 36.1 / 49.1 / 99.3 / 78.3,0.0,14.0 / 14.0 / 12.5 / 11.2 / 12.1,0,0,8390.0 / 8389.2 / 8432.1 / 8403.3 / 8576.8,60860 / 60860 / 61188 / 60875 / 62846,"release 1.7: SIGNOFF PASS for the five configurations (29 checks for restharrow_ifu, 30 for the others, the register-file derivative's power and ir among them), own checks pass on all five, every digest matches; 144 minutes with the grades built side by side; then signoff run --release at 5a56993: SIGNOFF PASS for all five (39_release_1_7.rst)"
