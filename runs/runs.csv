run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,result
001,scratch top,synth,,,,,,5179.6,40k cells
001,scratch top,floorplan,,,,,,5179.6,core 214.164 x 142.830 um
001,scratch top,pdn,,,,,,,all shapes connected
001,scratch top,scan,,,,,,,2842 flops swapped
001,scratch top,place,,,,,,,DPL-0033 after repair: 47 taps in a blocked strip
002,acq_engine,synth,,,,,,17096.2,114479 cells
002,acq_engine,floorplan,,,,,,17096.2,core 283.284 x 189.000 um; floorplan check 22 failures
002,acq_engine,pdn,,,,,,,all shapes connected
002,acq_engine,scan,,,,,,,18149 flops swapped; signoff --early PARTIAL with 5 passed
002,acq_engine,place,,,,,,,stopped in timing-driven placement for run 003
003,acq_engine,synth,,,,,,15648.3,111264 cells
003,acq_engine,floorplan,,,,,,15648.3,core 275.832 x 183.870 um; floorplan check pass
003,acq_engine,pdn,,,,,,,all shapes connected
003,acq_engine,scan,,,,,,,18322 flops swapped; R90 copy fails the floorplan check
003,acq_engine,place,-1.1,-2.3,14.7,,,17345.2,SS ideal clocks; 113230 cells; util 55.3%; LVT 5.3% SLVT 0.2%; floorplan check pass; signoff --early PARTIAL with 5 passed
004,acq_engine,synth,,,,,,15648.3,111264 cells; same MD5 as run 003
004,acq_engine,floorplan,,,,,,15648.3,core 275.832 x 183.870 um
004,acq_engine,pdn,,,,,,,all shapes connected
004,acq_engine,scan,,,,,,,18322 flops swapped
004,acq_engine,place,-1.1,-2.3,14.7,,,17345.2,same figures as run 003; floorplan check pass
011,acq_engine,stitch,,,,,,,18322 flops in 16 chains of 1145 to 1146; 2 lockup latches; 8 synchronizer pairs
011,acq_engine,cts,0.4,0.0,6.5,,,18123.5,SS/FF placement estimate; clk_core 358.6 ps max 81.6 ps skew at SS (fail); 4227 hold buffers 308.1 um2
011,acq_engine,global route,-42.6,-5622.9,-3.0,0,,,806978 um; detailed route stopped on DRT-0255 at macro pins off the M4 tracks
005,acq_engine,synth,,,,,,15648.3,111264 cells; same MD5 as runs 003 and 004
005,acq_engine,floorplan,,,,,,15648.3,core 275.832 x 183.870 um
005,acq_engine,pdn,,,,,,,all shapes connected
005,acq_engine,scan,,,,,,,18322 flops swapped
005,acq_engine,place,-1.1,-2.3,14.7,,,17345.2,same figures as run 004; floorplan check pass; signoff --early PARTIAL with 5 passed
012,acq_engine,stitch,,,,,,,run 003 placement with macros snapped to the M4 tracks; 18322 flops in 16 chains; 2 lockup latches
012,acq_engine,cts,0.4,0.0,6.5,,,18118.0,SS/FF placement estimate; clock report pass in func and shift at SS and FF; 4144 hold cells 302.2 um2
012,acq_engine,global route,-20.4,-575.9,8.9,0,,,810563 um after setup and hold repair on global route parasitics
006,acq_engine,synth,,,,,,15619.2,111247 cells; RTL of a later commit
006,acq_engine,floorplan,,,,,,15619.2,core 275.670 x 183.870 um
006,acq_engine,pdn,,,,,,,all shapes connected
006,acq_engine,scan,,,,,,,18322 flops swapped
006,acq_engine,place,0.6,0.0,14.7,,,17281.8,SS ideal clocks; 112485 cells; util 55.2%; LVT 4.9% SLVT 0.2%; floorplan check pass; signoff --early PARTIAL with 5 passed
014,acq_engine,synth,,,,,,15627.2,gather fix and kept region enables; 111342 cells
014,acq_engine,floorplan,,,,,,15627.2,core 275.724 x 183.870 um; 51.97%; macros on M4 tracks; floorplan check pass
014,acq_engine,place,1.0,0.0,14.9,,,17303.9,SS ideal clocks; 112776 cells; LVT 5.1% SLVT 0.2%
014,acq_engine,cts,0.1,0.0,3.5,,,18078.3,placement estimate; 4083 hold cells 297.9 um2 (445 on macro inputs); clock report fails shift SS insertion 354.5 ps
014,acq_engine,global route,-30.6,,8.1,0,,,after setup and hold repair on global route parasitics
014,acq_engine,detailed route,,,,,1055,,stopped after 14 iterations; markers falling 3 to 5% an iteration
015,acq_engine,route probe,,,,,7552,,run 014 global route; 3 iterations; Rect Only 3409 of which 3088 on clock nets with the double-width trunk rule
015a,acq_engine,cts,0.1,0.0,5.0,,,18080.1,macros fed two stages up; 4106 hold cells (195 on macro inputs); clk_core 350.4 ps func SS 356.0 ps shift SS skew 67.8 ps
015b,acq_engine,cts,-3.5,-4.7,4.9,,,,tree builder latency balancing off; 3381 hold cells; clk_core 364.4 ps func SS skew 128.9 ps; dropped
015c,acq_engine,cts,,,,,,,local gates moved up to four stages up; clk_core 360.2 ps func SS skew 121.1 ps; dropped
015d,acq_engine,cts,,,,,,,local gates at most two stages and six a net; clk_core 381.1 ps func SS 386.7 ps shift SS skew 143.3 ps; dropped
015e,acq_engine,cts,0.1,0.0,5.0,,,18080.1,015a with trunk rule double width on M6-M7 only; 4104 hold cells 299.2 um2 (195 on macro inputs); clk_core 350.4/356.0 ps clk_trk 351.5/353.2 ps func/shift SS; skew 67.8 ps
015e,acq_engine,global route,-19.5,-826.9,-0.6,0,,,after setup and hold repair on global route parasitics (244 buffers; 67 hold buffers)
015e,acq_engine,detailed route,,,,,0,,seven iterations on 12 threads; first attempt stopped in fill on DPL-0050 and was rerun
015e,acq_engine,final,3.5,0.0,-3.1,,,38144.0,flow SDC with extracted parasitics; hold TNS -16.5 ps at FF; area includes 706384 fillers
015e,acq_engine,sign-off,3.55,,-3.1,,,18104,signoff run in full: open routing (2 rail shorts) ir (4.40%/3.87%) drc (M6.W.3) slack (hold) clocks (TT slew) electrical (slew); clock report pass on the final database; idle ratio 6.4%
015e,acq_engine,power stand-in,,,,,,,power and ir on the stand-in limits (macro_mw 5.2 per 64x256 and 0.001 per 128x64): 176.8 mW with 120.3 mW macros; drop 2.59% VDD 2.30% VSS
015f,acq_engine,eco,3.54,0.0,8.05,,0,,ECO stage on run 015e's routed database: 18 slew buffers in 9 nets and 88 hold buffers (106 cells and 201 nets rerouted); first try extracted in the same session and the router failed on the rewritten wires (1.1 million markers then a crash); final stage figures with the flow SDC
016,acq_engine,floorplan,,,,,,,window A capture macros one M4 track up (139.104 um) off the VDD rail; floorplan check 0 rails in an obstruction (4 on run 015e)
016,acq_engine,cts,-2.9,-11.1,9.3,,,18066.6,32 scan port buffers; one far clock sink split; trunk rule triple width on M6-M7; 3999 hold cells 291.5 um2 (143 on macro inputs)
016,acq_engine,global route,-10.9,-303.4,6.7,0,,,after slew (19 buffers) setup (246 buffers) and hold (147 buffers) repair on global route parasitics
016,acq_engine,detailed route,,,,,0,,seven iterations on 12 threads (49 min)
016,acq_engine,eco,-40.6,-170.4,8.1,,0,,round 1 on the extraction of 7_route: 1 slew buffer 27 hold buffers 3 resized; one DRT-1231 retry; final-stage figures
016,acq_engine,eco,12.7,0.0,8.1,,0,,round 2 on the extraction of 7_eco: 2 cells resized only
016,acq_engine,final,12.7,0.0,8.1,,,38144.0,flow SDC with extracted parasitics; area includes fillers
016,acq_engine,sign-off,12.74,,8.07,,0,18102,signoff run in full: all checks pass but power and ir which cannot run on the locked macro_mw of 0.0 (tool rows); stand-in drop 2.58% VDD 2.30% VSS; idle ratio 6.35%; clock report pass; first full run failed only on five stale pending rows
017,acq_engine,sign-off,12.74,,8.07,,0,18102,make signoff on a fresh clone of 4a27c8d in 190.5 min: every database from synthesis to 8_final.odb equals run 016 byte for byte (GDS and SPEF but for dates); SIGNOFF OPEN on the two tool rows; all own checks and faults pass
018,acq_engine,sign-off,12.74,,8.07,,0,18102,signoff run --record at 4f1ccac on run 016 with the corrected limits: SIGNOFF PASS (29 passed); power 176.7 mW; drop 2.58% VDD 2.30% VSS; idle ratio 6.35%; pending list empty
019,acq_engine,sign-off,12.74,,8.07,,0,18102,"make final on a fresh clone of 4f1ccac then make signoff at the release commit 8f12a25: databases equal run 016; SIGNOFF PASS (30 checks, record 20 of 20); every own check and fault passes; flow 145.2 min and make signoff 75.0 min on a shared machine"
020,acq_engine_eco,sign-off,12.74,,7.22,,80,18173,first detection ECO on the rebuilt release 1.0 database (8_final.odb equal to run 016): 693 cells added 80 removed 0 resized or moved; 939 nets routed again; SIGNOFF FAIL on routing alone (80 M6 spacing markers at 64 nm from untouched trunk wires); 28 checks pass; 176.8 mW; drop 2.58% VDD 2.30% VSS
021,acq_engine_eco,sign-off,12.74,,7.22,,80,18173,ECO detailed route again with the trunk rule held to 72 nm on M6 and M7 (commit 097c20d): router converged as in run 020; signoff run --record SIGNOFF FAIL on routing alone with the same 80 M6 spacing markers; figures equal run 020; scan shift 16 chains pass; clock report pass; SLVT 2.03%; the change is taken out again
022,acq_engine_eco,sign-off,12.74,,7.42,,0,18173,ECO detailed route with each clock-trunk wire on M6 and M7 patched to its 96 nm width as fixed paths while routing and the release wires put back (flow of commit 7b31e1f): router 0 markers in 32.7 min; signoff run --record SIGNOFF PASS (29 passed; routing 6 of 6); --release on a clean clone of 04b2081 SIGNOFF PASS (30 passed; record 20 of 20); 176.8 mW; drop 2.58% VDD 2.30% VSS; idle ratio 6.46%; views 18 files pass views-check at SS TT FF
023,acq_engine_eco,sign-off,12.74,,7.42,,0,18173,make signoff on a fresh clone of c3b7593 with an empty build folder: release 1.0 8_final.odb equal to run 016 and ECO 8_final.odb equal to run 022; SIGNOFF PASS for acq_engine (30 passed) and acq_engine_eco (30 passed) with record 20 of 20 each; every own check and fault of both halves passes; exit status 0; 289.8 min in all with the two halves side by side
