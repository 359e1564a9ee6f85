run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,note
trial-2lanes,2026-12-19,256fa1a (TONE_LANES=2 in the working tree),place_detail,16.8,0,,,,,104829,synthesized 99380 cells; hold and routing not run
trial-1lane,2026-12-19,256fa1a,place_detail,-127.8,-22492,,,,,93454,synthesized 87963 cells; outline still from the two-lane synthesis
cts-stock,2026-12-19,7360c77 (working tree),cts (tree only),,,,,,,,stock tree 405 to 467 ps at SS with 66.4 ps of skew and 9 to 10 levels; SRAMs left on the port net; designed trunk chosen
cts-fences,2026-12-19,7360c77 (working tree),cts (tree only),,,,,,,,leaf buffers of channel 1 put 80 um away in the west strip (skew 92 ps); regions lifted during the build
cts-balance,2026-12-20,7360c77 (working tree),cts (tree only),,,,,,,,pads beside the trunk diverged; pads beside the branch head with a fixed target balance to 323 to 337 ps
cts-sram,2026-12-20,7360c77 (working tree),cts (tree only),,,,,,,,two SRAMs on one leaf net made it 30 ps late (366 ps); each SRAM gets its own leaf buffer
route-first,2026-12-20,7360c77 (working tree),gds,-90.9,-18417,4.0,0,0,14314.5,97972,placement before the RTL fixes; every new stage runs to its end
cts-arms,2026-12-20,7360c77 (working tree),cts,-272.2,-34826,3.6,,,14389.6,96950,RTL under repair; two buffers an arm and 64-register clusters take the balance target from 336 to 318 ps
route-main-1,2026-12-20,7f0acc6 (flow in the working tree),gds,-1.7,-1.7,6.4,0,0,,,no setup margin at global routing; one aclk to clk path fails by 1.7 ps
route-main-2,2026-12-20,7f0acc6 (flow in the working tree),gds,10.6,0,5.3,0,0,14556.6,98153,10 ps of setup margin at global routing; every clock target met after routing
route-main-3,2026-12-20,7f0acc6 (flow in the working tree),gds,12.5,0,4.3,0,0,,,15 ps of hold margin at global routing; FF hold into the SRAMs no better
route-main-4,2026-12-20,7f0acc6 (flow in the working tree),gds,7.0,0,8.3,0,0,14613.1,98495,SRAM clock pins 10 ps ahead of their wrappers lift FF hold into the SRAMs
route-main-5,2026-12-20,7f0acc6 (flow in the working tree),gds,6.9,0,9.0,0,0,14582.7,98091,hold margin back to 10 ps at global routing; routed netlist equivalent and scan chains shift
place-scan-sizing,2026-12-20,7f0acc6 (flow in the working tree),place_detail,25.5,0,,,,,,scan flops freed for sizing after the swap; +8.7 ps without on the same netlist
route-freeze,2026-12-20,c5ef9fd,gds,21.9,0,9.0,0,0,14349,97312,outline 341.5 x 227.7 um from the routed area; placed WNS -162.2 ps on one fanout path (stage_store) recovered by repair after the tree; utilization 53.7%
so-freeze,2026-12-20,c5ef9fd,signoff (whole run),29.4,0,7.8,0,38 (M4.S.2 36; M4.W.5 2),14349.3,97312,SIGNOFF FAIL: drc and electrical fail; 26 checks pass; IR drop 2.96%; power 89.7 mW
l2,2026-12-20,5a717fe,gds,12.1,0,7.7,0,,,,port buffers held from repair; partial sign-off so-el failed slew on 75 scan enable pins (0.48 ns); sign-off setup +21.1 ps hold +5.3 ps
l3,2026-12-20,5a717fe (48 nm stubs in the working tree),route_detail,8.3,0,9.1,0,4 (router minimum area),,,48 nm M4 stubs on unloaded SRAM outputs broke the minimum area
l4,2026-12-20,5ab364e,gds,9.9,0,4.4,0,0,,,scan enable tree held from repair; 96 nm stubs; slew report with scan_en free 0; macro-drc and views-check pass
closing-1,2026-12-20,0fe1200,signoff (stopped),,,,0,,,,make signoff from a clean checkout; electrical failed on 2 scan enable trunk pins (0.322 ns); run stopped before mutants gatesim rtl ir drc
l5,2026-12-20,55ed9be,gds,9.8,0,7.1,0,0,,,scan enable trunk fanout 8; no slew violator at 95% of the limit
closing,2026-12-20,55ed9be,signoff (whole run),17.7,0,4.8,0,38 (M4.S.2 pending),14535.5,98148,make signoff from a clean checkout in 9355 s; SIGNOFF FAIL on ir (VDD 3.0011%); drc open on the pending M4.S.2 row; 26 checks and every own check pass
l6,2026-12-20,0090353,gds,1.9,0,7.9,0,0,,,M6 supply pair along the SRAM row's north edge; own IR estimate at the worst channel 30.6 to 24.3 mV
l6-partial,2026-12-20,0090353,signoff (power ir slack electrical),9.4,0,6.5,,,,,partial sign-off on the l6 block: IR VDD 2.75% VSS 1.87%; slack and electrical pass; power 91.2 mW
l6-drc,2026-12-20,0090353,signoff (drc grid lvs),,,,,38 (M4.S.2 pending),,,partial sign-off on the l6 block: grid and lvs pass; drc open on the pending M4.S.2 row alone
release,2026-12-20,5f0dfa8,signoff (whole run),9.4,0,6.5,0,38 (M4.S.2 pending),14685.3,99098,make signoff from a clean checkout in 8020 s under sign-off 1.6d; SIGNOFF OPEN with drc open on the pending M4.S.2 row alone; 27 checks and every own check pass; IR VDD 2.75% VSS 1.87%
fn-check,2026-12-20,5f0dfa8 + pilot_zero (working tree),signoff (lock design bench coverage mutants),,,,,,,,"bench with the new pilot_zero run: 5 checks pass; mutants 27/30 and 20/20 with the same three survivors, each shown equivalent at the ports (runs/mutant_tests.rst)"
gs-check,2026-12-20,5f0dfa8 netlists + pilot_zero bench,signoff (gatesim),,,,,,,,gate simulation of the synthesized and final netlists of run release with the new pilot_zero run: 24 of 24 pass
eco-1,2026-12-20,d2cc9b8 (ECO stages on run release's database),signoff (frozen structure equiv electrical slack clocks),,,-3.7,,,,,first ECO: 1183 cells added and 0 moved; frozen failed only on an except entry that matched nothing; hold missed by 3.7 ps at FF on 18 new scan links
eco-2,2026-12-20,working tree of 01c62a0 before the scan link buffers,signoff (slack frozen),30.3,0,-2.5,,,,,hold margin 25 ps on changed nets only; one scan link into a held flop missed hold by 2.5 ps at FF; frozen passed
eco-4,2026-12-20,01c62a0,signoff (slack frozen parasitics),30.4,0,6.5,,,,,slack passed at every corner and mode; parasitics failed on 626 nets of the new flops named with bare brackets
eco-5,2026-12-20,5ea3dcd,signoff (parasitics),,,,,,,,new and moved instances take the database's escaped names: parasitics 3 of 3 pass
rel11,2026-12-20,5ea3dcd,signoff (whole run),17.2,0,6.5,0,38 (M4.S.2 pending),14856,100456,make signoff of revision 1.1 from a clean checkout in 8002 s under sign-off 1.6d: 1.0 rebuilt and the ECO applied; SIGNOFF OPEN for koheru_ptu_1v1 with drc open on the pending M4.S.2 row alone; 28 checks and every own check pass; frozen passes with 1358 cells added and 0 moved
views-rel11,2026-12-21,d90b593 checks on the views of run rel11,views-check views-check-selftest clock-pair-report,,,,,,,,views-check 49 of 49 with the port-slack comparison (hand-off minus own constraints -17.6 to +24.0 ps at SS); selftest 7 of 7; clock pair d from -37.3 to +12.0 ps
eco2-dry,2026-12-21,576796b,netlist comparison (no layout),,,,,,,,94 registers changed and 1 added; 20 nets re-driven; 69 cells added and 14 removed in the edit list; 41 pins moved; goals of koheru_ptu_1v2 set from it
drc-retry,2026-12-21,d6322c4 (the build of run rel11),signoff (drc),,,,,38 (M4.S.2 pending),,,the pending tool: row tried again on the revision 1.1 layout under sign-off 1.6d in 3241 s: the same 38 M4.S.2 markers in the SRAM abstract and nothing else judged
fn-1v2,2026-12-21,7a00774,signoff (lock design bench coverage mutants),,,,,,,,koheru_ptu_1v2 on the revision 1.2 sources: 5 checks pass; bench 12 entries with pulse_sweep; coverage 96.76% lines and 95.64% branches; mutants 27/30 and 20/20 with the three survivors of release 1.0
eco2-1,2026-12-21,8e8feba,eco_edit (failed),,,,,,,,first layout run of the revision 1.2 ECO: stopped at the scan link buffer eco_scan_link_0 which revision 1.1 already holds
eco2-2,2026-12-21,02bc64a,final (ECO stages),11.0,0,7.9,0,,,,revision 1.2 ECO on the 1.1 database: 79 cells added and 14 removed; 0 moved or resized; 163 nets rerouted; flow's routed timing equal to revision 1.1; equivalence of the final netlist with the 1.2 RTL passes (eco2-equiv)
ci-1v2,2026-12-21,48bcc8e,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,13 passed and 0 failed in 1557 s of steps while run rel12 shared the machine; function-1.2 with coverage and mutants 502 s; the clone had no locked limits beside its folder so the lock items read N/A there
lock-1v2,2026-12-21,48bcc8e (signoff/ of that commit in /work/main),signoff (lock),,,,,,,,koheru_ptu_1v2 against the locked limits from the repository's own folder: lock 1 of 1 passes
rel12,2026-12-21,48bcc8e,signoff (whole run),17.2,0,6.5,0,38 (M4.S.2 pending),14862,100521,make signoff of revision 1.2 from a clean checkout in 10350 s under sign-off 1.6d: 1.0 rebuilt and both ECOs applied; SIGNOFF OPEN for koheru_ptu_1v2 with drc open on the pending M4.S.2 row alone; 27 checks and every own check pass; lock N/A in the clone's folder; frozen passes with 79 cells added and 14 removed and 0 moved; 193 nets rerouted
vcst-rel12,2026-12-21,48bcc8e views of run rel12,views-check-selftest clock-pair-report,,,,,,,,views-check-selftest 7 of 7 bad inputs fail; clock pair d from -37.3 to +12.0 ps at FF and -110.2 to +31.2 ps at SS
ci-final,2026-12-21,ff4973a,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,13 passed and 0 failed in 1185 s of steps on an otherwise idle machine; function-1.2 with coverage and mutants 431 s; lock items N/A in the clone's folder
respin-t1,2026-12-21,1abc99e (SRAM gates alone in the third patch),final + signoff --only power,25.5,0,4.1,,0 (router),,,"first respin: 517 inferred gates on the enables of 1.2, cut into 863 leaf gates; flow timing setup +25.5 ps SS, hold +20.7 SS and +4.1 FF; power 58.46 mW, leakage 1.278 mW (runs/respin_trials.rst)"
respin-t2,2026-12-21,1abc99e (third patch with the 1.3 enables),final + signoff --only power,15.4,0,6.9,,0 (router),,,"563 inferred gates, 812 leaf gates; power 51.24 mW, leakage 1.272 mW; hold aims 15 and 20 ps"
respin-t3,2026-12-21,1abc99e (SRAM lead 20 ps),final + partial sign-off,9.3,0,9.7,,0 (router),,,"frozen failed on 295 pins and 261 pin-order changes, as the floorplan placed pins by interface; pins now come from the revision 1.2 DEF"
respin-t4,2026-12-21,2258673 (layout of the release commit),final + partial sign-off,22.3,0,10.2,,0 (router),,93406,"flow timing setup +22.3 ps SS, hold +36.2 SS and +10.2 FF; frozen, slack (36 items), clocks, electrical, sdc, constrained, exceptions, routing, corners, parasitics, gatesim (24) and rtl pass, 12 of 12; drc open on the 38 M4.S.2 markers alone, lvs passes"
fn-1v3,2026-12-21,e49fac4,signoff --only lock design bench coverage mutants,,,,,,,,"lock, design, bench (16 of 16), coverage (96.9% lines, 96.3% branches), mutants (27/30 with 2 proved equivalent, 20/20 with 3) pass on the 1.3 RTL"
respin-t6,2026-12-21,0807de6 (clock gates kept out of SLVT),final,20.0,0,11.3,,0 (router),,,"leaf gates in LVT (722 ICGx8DC_L); flow estimate of leakage at TT 1.20 mW against 1.34 mW of the rel13 layout; clk insertion 327.3 ps and skew 37.0 ps at SS"
ci13,2026-12-21,d60fd73,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,"16 passed and 0 failed in 1713 s while run rel13 and trials shared the machine; function-1.3 with coverage and mutants 568 s; the model tests of 1.1 and 1.2 (195 s) left CI after it"
rel13,2026-12-21,2258673,signoff (whole run),15.5,0,7.7,0,38 (M4.S.2 pending),14751,93406,"make signoff of revision 1.3 from a clean checkout under sign-off 1.6d (make stopped by mistake 2 h 34 min in, the sign-off command ran to its end); SIGNOFF FAIL for koheru_ptu_1v3 on the leakage goal alone (1.3618 mW against 1.328), drc open on the pending M4.S.2 row, 30 other checks pass; power 52.87 mW; own checks 5 of 5; floorplan check failed on a clock inverter in scan chain 3 (tracer fixed in f3d2c2f)"
rel13c,2026-12-21,f3d2c2f,own checks (sign-off cut off),,,,,,,,"make signoff with the clock gates out of SLVT; own checks passed (SLVT 11.6%); stopped with the machine while the sign-off command ran, no verdict"
rel13d,2026-12-21,f3d2c2f,signoff (whole run),27.8,0,10.6,0,42 (M4.S.2 pending),14637.8,93133,"make signoff of revision 1.3 from a clean checkout in 9527 s under sign-off 1.6d: 1.0 rebuilt (DEF identical to rel12), both ECOs applied, 1.3 built; SIGNOFF OPEN for koheru_ptu_1v3 with drc open on the pending M4.S.2 row alone (42 markers, all at SRAM pin edges); 28 checks pass, goals pass with 51.39 mW and leakage 1.2184 mW; frozen 4 of 4; own checks 5 of 5, floorplan check and clock report pass; views-check fails 6 of 49 items (timing model against flat block beyond 2 ps at 6 ports); make exit 2"
views-diag,2026-12-21,f3d2c2f views of run rel13d,timing model sessions by hand,,,,,,,,"model writer sessions time the failing ports as the flat block does; without set_case_analysis the shift SS hold of s_axil_awvalid matches (202.95 ps against 211.58); the open timer's model writer differs by up to 186 ps at 619 and 581 port slacks (func TT, shift SS); with the full adders' CON to SN arcs disabled the flat setup slack of m_det_tready at TT equals the model's within 0.03 ps, so the writer leaves those arcs out; the AXI4-Lite cause not found (runs/signoff_rel13d.rst, section 4)"
ci13b,2026-12-21,36d599d,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,"14 passed and 0 failed in 1345 s while the end of run rel13d and the model-writer trials shared the machine (1329 s of steps, function-1.3 498 s, early 318 s); the model tests of release 1.0 and the function checks of revision 1.1 left CI after it"
ci13c,2026-12-21,369434e,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,"12 passed and 0 failed in 1123 s on an otherwise idle machine (1114 s of steps): function-1.3 with coverage and mutants 487 s, early sign-off 278 s, farrow-carry 1.8 s"
vcst-rel13d,2026-12-21,f3d2c2f views of run rel13d,views-check-selftest,,,,,,,,"7 of 7 bad inputs fail on the rel13d views in 150 s: FF model read as SS 330.7 ps off, m_fft_tready budget 470 ps late gives -357.8 ps"
trial-v14a,2026-12-22,first draft of the revision 1.4 RTL (not committed),route_global,-204.0,-15970.2,4.0,3 tracks,,,,"restart hold decoded in front of the write queues' push; current_bank to the queues' clock gate enables missed setup after repair at global route, datapaths elsewhere lost up to 83 ps; route_detail refused (floor -25 ps)"
trial-v14b,2026-12-22,d350354 (patch RTL),route_detail,13.5,0,12.1,3 tracks,0,14632.5,93388,"restart beat held in its own register and issued again; global route +5.6 ps setup after repair; the routed DEF is identical to rel14's"
tb-on-1v3,2026-12-22,d350354 bench on the revision 1.3 RTL,"bench (sign-off --only design,bench)",,,,,,,,"the six entries holding bank_busy, pilot_edge, wait_bound and pairing_a to pairing_c fail, the other six pass (runs/signoff_rel14.rst, section 5)"
fn-1v4,2026-12-22,d350354,function checks (lock design bench coverage mutants),,,,,,,,"12 of 12 entries pass; coverage 96.98% lines 96.45% branches; mutants 27/30 (2 equivalent) and 20/20 (3 equivalent), survivors room_flip term, Farrow h3_low bit 5, CORDIC fold flag; 400 s at -j 8"
gs-1v4,2026-12-22,d350354 on the trial-v14b layout,gatesim (sign-off --only gatesim),,,,,,,,"24 of 24 on the synthesized and final netlists in 1315 s at -j 6"
ci14,2026-12-22,f7baf4a,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,"12 passed and 0 failed in 768 s while run rel14 shared the machine; function-1.4 with coverage and mutants 347 s, early sign-off 178 s"
rel14,2026-12-22,f7baf4a,signoff (whole run),17.4,0,11.5,0,38 (M4.S.2 pending),14632.5,93388,"make signoff of revision 1.4 from a clean checkout in 5791 s under sign-off 1.6d: 1.0 rebuilt (DEF identical to rel12), both ECOs applied, 1.4 built; SIGNOFF OPEN for koheru_ptu_1v4 with drc open on the pending M4.S.2 row alone (38 markers, all at SRAM pin edges); 28 checks pass, goals pass with 51.25 mW and leakage 1.2426 mW; frozen 4 of 4; own checks 5 of 5, floorplan check and clock report pass; views-check fails 6 of 49 items; make exit 2"
views-nod,2026-12-22,f7baf4a views of run rel14,timing model session by hand,,,,,,,,"shift SS model and hand-off constraints without any set_timing_derate: the same differences (-8.83 ps at s_axil_awvalid/min, 12 ports beyond 2.0 ps), so the derates are not the cause; the flat hold path of s_axil_awvalid ends at u_csr.address_held/D (run views-nod)"
vcst-rel14,2026-12-22,f7baf4a views of run rel14,views-check-selftest,,,,,,,,"7 of 7 bad inputs fail on the rel14 views in 73 s: FF model read as SS +319.7 ps off, m_fft_tready budget 470 ps late gives -366.0 ps"
ci14b,2026-12-22,a926964,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,"12 passed and 0 failed in 786 s while a testbench run shared the machine; function-1.4 with coverage and mutants 391 s, early sign-off 177 s"
tb-on-1v3b,2026-12-22,6b5a16b bench on the revision 1.3 RTL,"bench (sign-off --only design,bench)",,,,,,,,"the entry restart,pilot_tlast,pilot_edge fails in pilot_tlast at entry (0, chain 0) of symbol 2 (got ffe7004d, expected ffe7004c); the six entries of the fault runs fail, the other six pass"
fn-1v4b,2026-12-22,6b5a16b,function checks (lock design bench coverage mutants),,,,,,,,"12 of 12 entries pass with pilot_tlast; coverage 96.98% lines 96.45% branches; mutants 27/30 and 20/20 with the three known survivors; 420 s at -j 8"
ci14c,2026-12-22,4413649,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,"12 passed and 0 failed in 804 s on an otherwise idle machine; function-1.4 with coverage and mutants 388 s, early sign-off 176 s"
tb-on-1v4,2026-12-22,8f434f4 bench on the revision 1.4 RTL,"bench (sign-off --only design,bench)",,,,,,,,"the entry restart,pilot_tlast,pilot_edge,ref_write fails in ref_write: symbol 2's index 0 accepted 1 cycle after the reference's last pilot, 8191 detector entries and 3801 FFT beats differ, entry (0, chain 0) I -4935 Q -856 against -4965 -661 (the model's figure for the older entries); the other eleven entries pass"
tb-1v5,2026-12-22,8f434f4 (patch sources),"bench (sign-off --only design,bench)",,,,,,,,"12 of 12 entries (16 items) pass in 103 s at -j 6; ref_write: index 0 accepted 3 cycles after the reference's last pilot, 24576 detector entries and 13336 FFT beats equal"
fn-1v5,2026-12-22,8f434f4,function checks (lock design bench coverage mutants),,,,,,,,"lock 2/2, 12 of 12 entries pass; coverage 97.00% lines 96.46% branches; mutants 27/30 and 20/20 with the three known survivors; 1561 s at -j 4 beside layout runs"
trial-v15a,2026-12-22,a73bf75,route_detail,10.6,0,3.2,0,,,,"first revision 1.5 layout; flow routed +12.8 ps setup SS, +3.8 ps hold FF; sign-off timing groups (slack, corners, parasitics pass) failed electrical: 8 scan enable pins of the u_tone_buf.g_queue[4] clock gates at up to 401.7 ps against 320 ps at SS and 6 at TT, on a leaf net of 40 loads over 221 x 168 um that the clock tree's gate copies had joined"
trial-v15-repair,2026-12-22,a73bf75 with repair_design at global route with scan_en free (not committed),route_detail,,,4.4,0,,,,"repair_design inserted 11 buffers in 8 nets but could not touch the scan enable tree, which the scan stage keeps from repair; the leaf net's test enable slew rose to 426.8 ps in the flow's routed report; dropped"
trial-v15b,2026-12-22,d6819a9,route_detail,10.6,0,3.3,0,,,,"test enables of 777 leaf gates joined the nearest scan enable leaf (at most 41.3 um away); flow routed +13.6 ps setup SS, +3.1 ps hold FF, one trunk input at 309.2 ps on the list at 95% of the limit; sign-off electrical 13/13, slack 36/36, corners 11/11, parasitics 3/3; revision 1.4 rebuilt from the clock tree stage with the flag off gave its earlier DEF"
views-diag15,2026-12-22,a73bf75 views of trial-v15a,timing model sessions by hand,,,,,,,,"views-check failed 5 of 49 (s_axil_wstrb[0]/[2] hold -5.68 ps func SS, shift-mode AXI4-Lite setup to -11.58 ps); flat slacks equal with and without the case analysis on scan_en, and a shift SS model written without it left 2 ports beyond 2 ps instead of 15; at s_axil_wstrb[0] hold the writing session's own path and its model differ by 5.97 ps in the AND3 to AO32 (B2) stage, which no input to the writer changed"
ci15,2026-12-22,a53f6b4,CI (.ci/run in a fresh clone with an empty HOME),,,,,,,,"12 passed and 0 failed in 1155 s (1139 s of steps) while run rel15 shared the machine; function-1.5 with coverage and mutants 553 s, early sign-off 221 s"
rel15,2026-12-22,4620161,signoff (whole run),10.6,0,3.3,0,42 (M4.S.2 pending),14742.6,94616,"make signoff of revision 1.5 from a clean checkout in 9944 s under sign-off 1.6d: 1.0 rebuilt (DEF identical to rel12), both ECOs applied, 1.5 built (routed DEF identical to trial-v15b); SIGNOFF OPEN for koheru_ptu_1v5 with drc open on the pending M4.S.2 row alone (42 markers, at SRAM pin edges); 28 checks pass with gatesim 24/24 and mutants 2/2 (the three known survivors), goals 6/6 with 51.66 mW; hold +3.3 ps FF at an SRAM address input; own checks, floorplan check and clock report pass; views-check fails 6 of 49 items; make exit 2; the build folder was lost with the machine afterwards"
rel15b,2026-12-22,4620161,signoff (whole run),10.6,0,3.3,0,42 (M4.S.2 pending),14742.6,94616,"make signoff THREADS=8 SIGNOFF_JOBS=4 without --record in a fresh clone of 4620161, repeating rel15 after its build folder was lost with the machine, 5232 s; final DEF identical to rel15's (36d2309d...), the same sign-off lines and 17 figures, leakage 1.2089 mW, coverage 96.996/96.460, mutants 27/30 and 20/20; verdict SIGNOFF FAIL only because the record check found no koheru_ptu_1v5 row in that commit's runs/signoff.csv (the rows of rel15 came after it); own checks, floorplan check and clock report pass; views-check fails 6 of 49; make exit 2"
vcst-rel15,2026-12-22,4620161 views of run rel15b,views-check-selftest,,,,,,,,"views-check-selftest: 7 passed, 0 failed in 73 s; the bad inputs (budget_late, cell_unknown, delay_removed, pin_removed, spef_cut, ss_from_ff, stream_foreign) each made views-check fail on the rel15b views; FF model read as SS +313.62 ps at s_axil_wready, late m_fft_tready budget -381.17 ps"
cpr-rel15,2026-12-22,4620161 views of run rel15b,clock-pair-report,,,,,,,,"clock pair report at SS and FF on the rel15b views in 7 s, exit 0; d allowed -149.8 to +40.4 ps at SS and -50.3 to +17.4 ps at FF"
