run,date,commit,lanes,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
007,2026-12-23,9d76238,5,detail_place,71.1,0.0,-11.6,,,10622.0,79690,trial placement; ideal clocks
007,2026-12-23,9d76238,6,detail_place,59.2,0.0,-13.6,,,13271.2,87818,trial placement; ideal clocks
008,2026-12-23,262674e,5,cts,53.9,0.0,10.0,,,12612.3,83280,SRAM clock pins left to the tree builder (kept); flow scripts uncommitted
008,2026-12-23,262674e,5,cts,39.0,0.0,10.0,,,12645.0,83578,SRAM clock pins hung on copied leaf buffers after the tree (dropped)
009,2026-12-23,ebf6fb4,5,detail_route,,,,0,,12701.5,84382,stopped at DRT-0073: 1300 SRAM pins off the M4 tracks
010,2026-12-23,ebf6fb4,5,detail_route,,,,0,0,12701.5,84382,rule (a) failed: 145.5 um of non-leaf clock wire off M6/M7
011,2026-12-23,ebf6fb4,5,global_route,40.8,0.0,10.0,0,,12697.0,84344,trunk nets kept to M6-M7; estimates
011,2026-12-23,ebf6fb4,5,detail_route,59.9,0.0,2.7,0,0,12697.0,84344,final.def; extracted; DFM 0/0/0
011,2026-12-23,ebf6fb4,5,eco,60.4,0.0,12.2,0,0,12834.0,86170,routed repair on final.odb; 1826 hold buffers
012,2026-12-23,ebf6fb4,5,signoff,67.9,0.0,1.2,0,24,12698.1,84369,whole sign-off: fails ir 2.72%, drc V7.M7.EN.1, port_buffers, record
013,2026-12-23,1eed004,5,detail_route,,,,,,,84344,own checks on final.def: clock figures SLVT scan equivalence pass; each seen to fail on a bad input
014,2026-12-24,6b56964,12,bench,,,,,,,,workload at 12 lanes in a scratch copy: 28568 cycles a meta-block
015,2026-12-24,3acc589,5,global_route,29.8,0.0,10.1,0,,12688.3,84410,port buffers; dense grid on the 64x28; V7 arrays of 20 rows
015,2026-12-24,3acc589,5,global_route,31.0,0.0,17.0,0,,13039.4,89090,hold margin 17 ps before routing (dropped: 5293 hold buffers)
015,2026-12-24,3acc589,5,detail_route,46.8,0.0,8.2,0,0,12688.3,84410,final.def; sign-off drop 1.78/1.82%; drc and port buffers pass
015,2026-12-24,3acc589,5,eco,46.6,0.0,10.1,0,0,12819.6,86161,routed repair on final.odb; 1751 hold buffers
016,2026-12-24,e6ae7c4,5,signoff,55.8,0.0,1.2,0,0,12688.3,84410,whole sign-off with --record: 28 checks pass; fails only on the stale pending row of record
017,2026-12-24,b424e0f,5,detail_route,48.8,0.0,7.7,0,0,12772.5,85015,decoded aux tree reads; rebuilt byte for byte after dd4842b
017,2026-12-24,b424e0f,5,signoff,54.0,0.0,4.5,0,0,12773.6,85015,whole sign-off with --record: SIGNOFF PASS (lock and record not applicable); figures rewritten
018,2026-12-24,06db845,5,signoff,54.0,0.0,4.5,0,0,12773.6,85040,make signoff from a clean checkout: 28 checks pass; fails only on record (new backpressure figure not in runs/signoff.csv; recorded in 714d860)
019,2026-12-24,1fb14ac,5,signoff,54.0,0.0,4.5,0,0,12773.6,85040,make signoff --release from a clean checkout: SIGNOFF PASS (29 checks; record and lock pass); own checks pass; release 1.0
020,2026-12-24,57463ca,5,signoff-partial,61.2,0.0,13.7,0,0,13691.4,96882,fill logic region; hold margin 20 ps (15 ps gave +6.9 ps); 468 spares; --only 20 checks with --record: all pass; figures rewritten
020,2026-12-24,4f7c0eb,5,signoff-partial,44.0,0.0,12.8,0,0,13760.0,97991,region holds the unit's gates and cones between the bands (review F1 F2); --only 11 checks with --record: all pass; figures rewritten
021,2026-12-25,3d95791,5,signoff,44.0,0.0,12.8,0,0,13760.3,98052,make signoff --release from a clean checkout: SIGNOFF PASS (29 checks; record and lock pass); own checks pass (equivalence no answer in 3976 s in the run; passed in 102 s when run again); release 1.1
022,2026-12-25,6117b6d,5,eco,38.0,0.0,13.4,0,0,13760.3,98052,metal-only ECO of release 1.2 (ERROR_COUNT clear): 6 spares and 18 nets; frozen check 0 cells changed; own timing report (not sign-off) same as 1.1 at SS and FF in both modes
023,2026-12-25,cedcb73,5,signoff-partial,44.0,0.0,-0.5,0,0,13760.3,98052,ECO third decode: every check but rtl with --record from a clean checkout; 26 pass; slack and goals fail on a 0.5 ps shift-mode hold miss at the clear register
023,2026-12-25,2970387,5,signoff-partial,44.0,0.0,12.9,0,0,13760.3,98052,ECO fourth decode (two delay gates): --only slack frozen goals pass (cells 0 changed; 17 nets) and --record renews their figures; rtl and the other checks not run on it
024,2026-12-25,aa20e62,5,signoff-release,44.0,0.0,12.9,0,0,13760.3,98052,release 1.2: make -k signoff --release from a clean checkout; SIGNOFF PASS (29 passed; lock compared in a separate --only lock run that passed); every own check passed; ECO 7 spares 17 nets; 13532 s
025,2026-12-25,aa20e62,5,signoff-release,44.0,0.0,12.9,0,0,13760.3,98052,release 1.2 repeated from a clone beside the locked limits: make -k signoff --release; SIGNOFF PASS (30 passed with lock); figures and both DEFs as in 024; every own check passed; equivalence steps 30 s and 130 s plus five repeats; 15330 s
026,2026-12-25,aa20e62,5,correlation,44.0,0.0,12.9,0,0,13760.3,98052,hold estimates of the clock tree and global route stages and of the routed database against the sign-off of run 025 by endpoint class; the router's extraction leaves vias out; margins of the hold plan
027,2026-12-25,00269fc,5,signoff-partial,24.8,0.0,10.95,0,0,12732.6,84760,hold plan first layouts: class repair with HB cells, SRAM clocks on branch nets, chains by clock leaf; 2160 hold buffers; --only slack electrical pass; scan shift and hold-buffer checks pass
029,2026-12-25,483b6e2,5,signoff-partial,38.6,0.0,11.14,0,0,12695.5,84818,hold plan after review: correlation on 1.3 by split scan classes; extraction-rule estimates behind the tree; SRAM cells for 5 fF; 2554 hold cells; --only slack electrical pass; scan shift and clock checks pass
028,2026-12-26,00269fc,5,signoff-record,24.8,0.0,10.95,0,0,12732.6,84760,make -k signoff --record from a clean clone: SIGNOFF FAIL 28 passed; goals fail on power_mw 68.826 (at most 68.584); frozen pins and outline pass; 14 figures recorded; further layouts 68.721 to 69.095 mW
030,2026-12-26,7100c03,5,signoff-partial,41.1,0.0,12.49,0,0,12674.5,84327,leaf clusters up to 40 sinks: 584 leaves and 676 clock buffers; --only power slack: 68.376 mW; --only clocks fails port_skew func SS 60.4 ps (at most 47.6); taken back
031,2026-12-26,78d5882,5,signoff-partial,44.8,0.0,12.9,0,0,12593.5,83572,header mend for a uniform context map; model views with inputs timed one by one (model check passes SS TT FF on the 029 layout); leaf clusters of 40 with port registers moved to leaves near the mean: own port skew 23.2 ps at SS (30); --only power clocks slack electrical on the first such layout 68.382 mW; flow figures
032,2026-12-26,812df63,5,signoff-record,54.6,0.0,11.48,0,0,12596.1,83632,make -k signoff --record from a clean clone: SIGNOFF PASS 29 passed; goals met (68.431 mW; 83632 cells; hold +11.484); own checks pass but the fill logic check (the entry buffers clock driver east of the channel; mended in 3f4d1da); 5606 s
033,2026-12-26,c473a37,5,signoff-release,54.6,0.0,11.48,0,0,12596.1,83632,release 1.3: make -k signoff --release from a clean clone; SIGNOFF PASS (30 passed with lock and record); every own check passed (exit 0); same DEF as 032; 5612 s
034,2026-12-26,0c98cc0,5,cts,,,,,,,,AXI4-Lite handshake mend; the clock tree stage stopped: lane 0 1 4 memory leaves at the head of their gated trees (mended in eb5d3e7)
034,2026-12-26,eb5d3e7,5,signoff-partial,54.9,0.0,10.76,0,0,12651.4,83957,--only power clocks slack passed (68.124 mW); own port skew check fails at SS: 39.6 ps (30) on 30 output stream registers behind BUFx4 port clock buffers
034,2026-12-26,eb5d3e7,5,signoff-partial,42.5,0.0,10.54,0,0,12622.6,84123,port clock buffer BUFx12f: own port skew 19.0 ps SS 9.0 FF; 68.143 mW
034,2026-12-26,4ea2723,5,signoff-partial,42.6,0.0,11.15,0,0,12601.6,83926,BUFx12f and up to eight moves a leaf (19 buffered): own port skew 14.6 ps SS 7.7 FF; 68.083 mW; chosen
035,2026-12-26,772c430,5,signoff-release,42.6,0.0,11.15,0,0,12604.3,83987,release 1.4: make -k signoff --release from a clean clone; SIGNOFF PASS (30 passed with lock and record); every own check passed (exit 0); same DEF as the chosen layout of 034; 6536 s
