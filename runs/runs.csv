run,commit,level,stage,period_ps,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,3820a82,hha_partition,synthesis,833.333,,,,,,35448,,K=64 first synthesis; sizing run
001,3820a82,hha_partition,synthesis,833.333,,,,,,38259,,K=72
001,3820a82,hha_partition,synthesis,833.333,,,,,,40368,,K=80
002,4989816,hha_partition,placement,833.333,-200.4,-60056.9,,,,41062,13479,K=68; RTL from the working tree of that commit
002,4989816,hha_partition,placement,800,-233.7,-83819.3,,,,41062,13479,same layout timed at the B0 period
002,4989816,hha_top,placement,833.333,-510.2,-1245.1,,,,50981,159277,partitions as placed abstracts
003,860c51d,hha_partition,placement,833.333,-23.9,-967.6,,,,36493,13479,RTL fixes of run 002; worst ends rst_n into the table
003,860c51d,hha_partition,placement,800,-37.2,-3473.5,,,,36493,13479,same layout timed at the B0 period
003,860c51d,hha_top,placement,833.333,-11.7,-11.7,,,,30004,166845,south strip and two-period bound on rst_n
003,860c51d,hha_top,placement,800,-28.4,-28.4,,,,30004,166845,same layout timed at the B0 period
004,0518b8b,hha_partition,placement,833.333,0.8,0.0,,,,36493,13479,rst_n budget 40% (the top's register beside the partition)
004,0518b8b,hha_partition,placement,800,-32.6,-464.4,,,,36493,13479,same layout timed at the B0 period
005,a651309,hha_partition,signoff (routed),833.333,-22.9,-22.9,9.6,0,0,36677,13466,first whole sign-off; 21 checks pass
006,0f4968d,hha_partition,signoff (routed),833.333,24.4,0.0,9.6,0,0,36677,13466,ctrl inputs at 40%; power 49.3 mW; IR passes
007,e97ee1f,hha_top,global route,833.333,-36.6,,,79623,,30004,166845,run 003 floorplan on the routed partition's views
007,439ea79,hha_top,global route,833.333,-54.2,,,69,,30004,,21.6 um row channel and spread merge pins; placed estimate
008,a94628b,hha_top,global route,833.333,-75.2,-9339.8,24.2,0,,30004,182834,27 um row channel; tuple inputs miss on clock latency
008,0c433a9,hha_top,detailed route,833.333,15.0,0.0,6.0,0,6572,30004,182834,pin cutouts in the abstract; shorts at partition pins
008,0f53f52,hha_top,final,833.333,6.1,0.0,0.9,0,0,30004,182834,exact abstract band; clock delay at partition pins
008,f1c8f88,hha_partition,final,833.333,13.0,0.0,9.7,0,0,36612,13479,routed on spread merge pins
008,f1c8f88,hha_partition,final,800,-20.3,-116.3,9.7,0,0,36612,13479,same layout timed at the B0 period
008,f1c8f88,hha_top,final,833.333,3.7,0.0,7.4,0,0,30004,182834,modes read apart; shift with resets released
008,f1c8f88,hha_top,final,800,-29.7,-1391.3,7.4,0,0,30004,182834,same layout timed at the B0 period
010,c4310fa,hha_partition,B0 ECO round 1,800,20.0,0.0,9.7,,0,36612,13479,278 like cells to SLVT (0.59% of A0); sign-off +24.1 ps setup SS and +9.4 ps hold FF
011,98ef096,hha_top,placement,833.333,19.0,0.0,,,,30223,182834,partition reset register of its own; repair by sizing up and buffering
011,98ef096,hha_top,placement,800,-5.5,-5.5,,,,30223,182834,same layout timed at the B0 period
011,5ee7111,hha_top,final,833.333,20.0,0.0,10.1,0,0,30223,182834,abstract pin shapes; BUFx2 delay steps at partition clock pins; shift hold on extracted wires
011,5ee7111,hha_top,final,800,-13.3,-65.7,10.1,0,0,30223,182834,same layout timed at the B0 period
012,f38feb0,hha_top,placement,833.333,10.4,0.0,,,,30223,182834,transfer taps off chain ends; setup repair keeps pin order
012,f38feb0,hha_top,final,833.333,5.9,0.0,9.8,0,0,30223,182834,44 cells to LVT in place after routing
012,f38feb0,hha_top,signoff (routed),833.333,-3.3,-3.3,-5.9,0,0,30223,182834,sign-off extraction puts the pair adders' capture clock 19 ps later than the flow's
012,f38feb0,hha_partition,signoff (routed),833.333,19.7,0.0,9.4,0,0,36612,13479,SIGNOFF PASS; record written
012,f540fee,hha_top,B0 ECO round 1,800,12.0,0.0,5.5,0,0,30223,182834,315 SLVT swaps (0.62%); 2 nets routed again
012,f540fee,hha_top,B0 signoff (slack only),800,-0.009,-0.009,-6.6,0,0,30223,182834,same hold misses as A0
013,5023a01,hha_partition,final (routed),833.333,18.7,0.0,9.4,0,0,46841,7042.8,layout as run 012; routed wires extracted by OpenROAD with the kit's via resistances; sign-off +19.7 / +9.4 ps
013,5023a01,hha_top,placement,833.333,43.0,0.0,,,,37388,5595.1,scan ports beside their chain ends
013,5023a01,hha_top,final (routed),833.333,9.6,0.0,7.7,0,0,49170,6688.4,delay buffers sized and trimmed on routed wires; sign-off +10.6 / +7.8 ps
013,5023a01,flat,final (routed),833.333,9.9,0.0,3.8,0,0,423898,63031.0,register means 519.1 ps (top) and 526.8 ps (partitions) at SS
013,77f75dd,hha_partition,B0 ECO round 1,800,19.9,0.0,9.4,0,0,46841,,347 SLVT swaps (0.74%); from -14.6 ps; proved equal to the RTL and to A0
013,77f75dd,hha_top,B0 ECO round 1,800,17.9,0.0,7.7,0,0,49170,,97 SLVT swaps (0.20%); from -23.7 ps; proved equal to the RTL and to A0
013,77f75dd,flat,B0 ECO round 1,800,9.0,0.0,3.8,0,0,423898,,make check-flat-b0
013,5023a01,hha_partition,signoff (whole),833.333,19.7,0.0,9.4,0,0,36612,13479,SIGNOFF PASS 28 checks; repeated on the GDS of 5d07b96 with the same result
013,5023a01,hha_top,signoff (whole),833.333,10.6,0.0,7.8,0,0,30215,182834,SIGNOFF FAIL on levels alone (re-streamed partition GDS); partitions counted at 0 W
013,5d07b96,hha_top,signoff (levels power ir only),833.333,,,,,,30215,182834,levels passes; IR drop 2.11% VDD and 2.20% VSS against 1.7% with 412.1 mW
013,77f75dd,hha_partition_b0,signoff (whole),800,20.3,0.0,9.4,0,0,36612,13479,SIGNOFF PASS 29 checks
013,77f75dd,hha_top_b0,signoff (whole),800,17.8,0.0,7.8,0,0,30215,182834,SIGNOFF FAIL: IR drop 2.14% and 2.22% with 417.9 mW; slack and clocks only on stale pending rows
014,a13a204,hha_top,placement,833.333,20.6,0.0,,,,37628,5627.1,grid M7 10.8 um M8/M9 10 um; supply pins as bump pads at 40 um per rail
014,a13a204,hha_top,final (routed),833.333,7.5,0.0,3.1,0,1,47941,6598.7,no partition delay buffer needed; 1 marker of the flow's own check (abstract geometry; listed in flow/pending); sign-off +20.6 / +3.3 ps
014,a13a204,flat,final (routed),833.333,1.3,0.0,5.6,0,,422669,,make check-flat
014,77f75dd,hha_top,B0 ECO round 1,800,20.2,0.0,3.0,0,1,47941,,94 SLVT swaps (0.20%); from -11.5 ps; proved equal to the RTL and to A0
014,77f75dd,flat,B0 ECO round 1,800,11.7,0.0,5.5,0,,422669,,make check-flat-b0
014,a13a204,hha_top,signoff (routing power ir levels only; first layout of the grid),833.333,,,,,0,30215,182834,IR drop 1.42% VDD and 1.19% VSS with 411.9 mW; failed only on run 013's pending row
014,594b464,hha_partition_b0,signoff (whole),800,20.3,0.0,9.4,0,0,36612,13479,SIGNOFF PASS 29 checks on the GDS as now written
014,594b464,hha_top,signoff (whole),833.333,20.6,0.0,3.3,0,0,30215,182834,SIGNOFF PASS 29 checks; IR drop 1.27% VDD and 1.09% VSS with 411.9 mW
014,594b464,hha_top_b0,signoff (whole),800,20.1,0.0,3.1,0,0,30215,182834,SIGNOFF PASS 30 checks; IR drop 1.29% and 1.11% with 417.8 mW
015,5b5d482,hha_partition,signoff (release),833.333,19.7,0.0,9.4,0,0,36612,13479,SIGNOFF PASS 28 checks; make signoff SIGNOFF_FLAGS=--release from a clean clone; lock not applicable there (LOCK PASS in the working checkout)
015,5b5d482,hha_partition_b0,signoff (release),800,20.3,0.0,9.4,0,0,36612,13479,SIGNOFF PASS 29 checks; same make signoff
015,5b5d482,hha_top,signoff (release),833.333,20.6,0.0,3.3,0,0,30215,182834,SIGNOFF PASS 29 checks; IR drop 1.27% and 1.09% with 411.9 mW; layouts hash as run 014's
015,5b5d482,hha_top_b0,signoff (release),800,20.1,0.0,3.1,0,0,30215,182834,SIGNOFF PASS 30 checks; IR drop 1.29% and 1.11% with 417.8 mW; whole make signoff 3 h 55 min
015,5b5d482,flat,own checks (release),833.333,1.3,0.0,5.6,0,,422669,,make check-flat and check-flat-b0 (B0 +11.7 / +5.5 ps) within make signoff; check-own and check-floorplan pass
016,2c35181,hha_top,signoff (lock design bench coverage mutants only),833.333,,,,,,,,bench passes 27.1 s; lines 99.5% branches 96.2%; mutants 90% control 75% (control mutant 93 caught)
017,f991617,hha_top_a1,signoff (design bench coverage mutants only),833.333,,,,,,,,A1 bench: every access within 12 pclk cycles (A1 waits at most 11 after a core reset; release 1.0 fails with 14 and 13); lines 99.5% branches 96.4%; mutants 90% control 75%; bench 36.3 s on a loaded machine
018,16a7acd,hha_top_a1,functional ECO (flow),833.333,9.8,0.0,3.1,0,1,,,11 cells added 4 removed 0 resized or moved; 35 nets routed again; flow setup and hold as A0 (+9.8 / +3.1 ps); the router marker is A0's; proved equal to the patched RTL
018,16a7acd,hha_top_b1,functional ECO (flow),800,20.2,0.0,3.0,0,1,,,the same 11 cells and 4 removed on B0's routed top; 109 of A0's 47949 instances changed with B0's swaps (0.23%); proved equal to the patched RTL
018,16a7acd,hha_top_a1,signoff,833.333,20.6,0.0,3.3,0,0,31203,182834,SIGNOFF PASS 30 checks; 411.95 mW; frozen keeps placement but for the 4 removed cells; bench patch of 16a7acd (see run record)
018,16a7acd,hha_top_b1,signoff,800,20.1,0.0,3.1,0,0,31203,182834,SIGNOFF PASS 30 checks; 417.77 mW; 10 G tuples/s; bench patch of 16a7acd (see run record)
018,16a7acd,flat,own checks,833.333,1.3,0.0,6.0,0,,422756,,make check-flat-a1 (B1 at 0.8 ns +11.7 / +6.0 ps with check-flat-b1); scan shift and four-state reset pass on both ECO netlists; make eco-windows 2 of 2 windows drawn for each
018,372f087,hha_top_a1,signoff (lock design bench coverage mutants; gatesim),833.333,,,,,,,,final A1 bench: bench 33.1 s; lines 99.46% branches 96.42%; mutants 90% control 75%; gatesim passes on A1 and on B1
019,5fd4110,hha_top_a1,probes (RTL simulation),833.333,,,,,,,,interface figures near resets and of the partition status outputs measured on A1 RTL at 0.833 and 0.8 ns; done lost up to 4.16 pclk before rst_n falls and before the 4th pclk edge after presetn rises (see run record); probe benches not committed
020,c630eb4,hha_top_a1,CI (lock design bench coverage mutants),833.333,,,,,,,,.ci/run from a clean clone with an empty HOME: 8 of 8 steps in 28 min in three lanes (3be3497 sequentially: 6 of 6 in 51 min); A1 lines 99.46% branches 96.42% mutants 90% control 75%
021,95c6b17,hha_partition,signoff,833.333,19.7,0.0,9.4,0,0,36612,13479,SIGNOFF PASS 28 checks; make signoff (--record) from a clean clone beside the working checkout; lock compared
021,95c6b17,hha_partition_b0,signoff,800,20.3,0.0,9.4,0,0,36612,13479,SIGNOFF PASS 29 checks; same make signoff
021,95c6b17,hha_top,signoff,833.333,20.6,0.0,3.3,0,0,30215,182834,SIGNOFF PASS 29 checks; 411.95 mW; layouts hash as run 014's
021,95c6b17,hha_top_b0,signoff,800,20.1,0.0,3.1,0,0,30215,182834,SIGNOFF PASS 30 checks; 417.77 mW
021,95c6b17,hha_top_a1,signoff,833.333,20.6,0.0,3.3,0,0,31203,182834,SIGNOFF PASS 30 checks; patched bench written by make a1; IR drop 1.27% and 1.09%; mutants 90% control 75%
021,95c6b17,hha_top_b1,signoff,800,20.1,0.0,3.1,0,0,31203,182834,SIGNOFF PASS 30 checks; IR drop 1.29% and 1.11%; 10 G tuples/s; whole make signoff 4 h 20 min
021,95c6b17,flat,own checks,833.333,1.3,0.0,5.6,0,,,,make check-flat (B0 +11.7 / +5.5 ps; A1 +1.3 / +6.0 ps; B1 +11.7 / +6.0 ps) within make signoff; check-own check-a1 check-floorplan and the A1 and B1 proofs pass
