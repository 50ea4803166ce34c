run,date,commit,level,stage,lags,cells,area_um2,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01a,2026-12-22,before 9c3ccee,txhm_chan,5_2_place,4,55796,5933.7,,-579.8,-167111.8,,,,stock adder map with ABC; interim constraints; clk_div2 -679.6
r01b,2026-12-22,before 9c3ccee,txhm_chan,5_2_place,4,73132,8804.5,53.5,-3.7,-221.7,,,,empty adder map with -noabc; interim constraints; clk_div2 -8.1
r02,2026-12-22,5029235,txhm_chan,5_2_place,4,72265,8701.5,51.6,-97.5,-2010.4,,,,project SDC; correlator products and squares fail; clk_div2 +18.8
r03,2026-12-22,03d5d4d,txhm_chan,5_2_place,4,71764,8694.2,50.2,13.1,0.0,,,,correlator pipelined; clk_div2 +70.2; clk_div4 +465.5
r04,2026-12-22,03d5d4d,txhm_top,5_2_place,4,34934,4384.1,74.3,85.1,0.0,,,,on r03 partition views; clk_div4 +54.3; clk_smp +875.9; pclk +4569.3
r05a,2026-12-22,03d5d4d,txhm_chan,1_synth,2,66528,8033.0,,,,,,,LAGS=2 synthesis only
r05b,2026-12-22,03d5d4d,txhm_chan,1_synth,8,81999,10008.8,,,,,,,LAGS=8 synthesis only
r06,2026-12-23,c73bbc1 + stages,txhm_chan,6_cts,4,71764,,,4.5,0.0,9.9,,,scratch tree runs on the r03 netlist; hold one corner a session: 1134 hold buffers against 3228; clk_div2 +70.2
r07,2026-12-23,19de7b8,txhm_top,6_cts,4,35421,,,2.4,0.0,33.6,,,partition pins fed by buffer chains at 251 to 368 ps against a 262 ps target; clk_div4 +4.0; 6446 hold buffers
r08,2026-12-23,570d79a,txhm_chan,final,4,71456,9056.4,51.2,17.5,0.0,9.3,0,0,signoff run: func met at SS TT FF; shift hold -54.6 ps on scan_en; power 14.54 mW; IR 0.27%; latency 251 ps
r09,2026-12-23,b571708,txhm_top,8_route,4,35421,,,-0.0,0.0,-3.5,0,,detailed route stops on DRT-0255 at 13 pins of u_trend0 and u_trend2; global route and timing from 7_groute
r10,2026-12-23,1b1bb7c,txhm_top,8_route,4,35421,,,,,,0,14579,scratch run on the r09 placement with the trend banks on the M4 tracks: no DRT-0255 in the first pass (14579 violations after it); not routed further
r11,2026-12-23,c8036b9,txhm_chan,final,4,71902,9102.1,58.2,7.2,0.0,5.6,0,0,signoff run: func and shift met at SS TT FF; rtl passes; electrical open (4 slews 1 to 9 ps over at SS; scan_in 1 4 6 7 unbuffered); skew 34.1 ps
r12,2026-12-23,e03c86a,txhm_chan,final,4,71902,9101.9,58.2,11.9,0.0,8.3,0,0,signoff run: every check passes but the stale electrical row; scan inputs buffered at stitching; skew 35.8 ps; IR 0.43%; 14.67 mW
r13,2026-12-23,12eb120,txhm_top,final,4,35421,5416.3,,31.0,0.0,-190.1,0,4,signoff run SIGNOFF FAIL: shift hold -190.1 ps (205 endpoints); 4 M4 spacing violations at the capture pairs; insertion 515.3 ps; hierarchy skew 123.3 ps; flat setup -7.1 ps
r14,2026-12-23,before e8bec85,txhm_top,8_route,4,35421,,,,,,0,0,fixes on the r12 partition views: capture pair gap (0 route violations); mux test inputs chained; shift hold sessions; skew 84.0 ps after routing (own check, flow extraction)
r15,2026-12-23,e8bec85,txhm_chan,final,4,73436,9231.9,59.0,18.4,0.0,7.1,0,0,signoff run SIGNOFF PASS (recorded): level-derived step shifts; scan hops repaired to 10 ps (1134 hold buffers against 2182); skew 36.0 ps at SS; 15.12 mW; IR 0.58%
r16,2026-12-23,e8bec85,txhm_top,9_2_eco_shift_ff,4,35438,,,,,,0,0,stopped in the ECO after shift at FF: 0 route violations; 1931 hold buffers at the tree (4512 in r13); skew 101.5 ps at SS (own check); a slew at the scan_out[24] port buffer makes each ECO session reroute
r17,2026-12-23,c9ffb55,txhm_chan,final,4,73436,9231.9,59.0,18.4,0.0,7.1,0,0,clean checkout rebuild (a0210ca then c9ffb55): databases and views identical to r15; signoff run SIGNOFF PASS with r15's figures
r18,2026-12-23,c9ffb55,txhm_top,final,4,35421,5312.4,74.5,31.2,0.0,-9.5,0,0,signoff run SIGNOFF FAIL: shift hold -9.45 ps at FF (31 endpoints) and clock-pin slew 74.0 ps at TT on 8 pins; six stale pending rows; hierarchy skew 96.6 ps; flat timing passes
r19,2026-12-24,0e2a431,txhm_top,final,4,35421,5341.2,74.5,29.1,0.0,6.2,0,0,signoff run SIGNOFF FAIL on clocks only: clock-pin slew 61.4 ps at TT on 4 pins of one leaf; setup and hold met in both modes at every corner; hierarchy skew 93.2 ps; flat timing passes
r20,2026-12-24,3f1a864,txhm_top,final,4,,,,32.1,,6.1,0,0,leaf split in the last ECO round (13 registers onto clkbuf_split_1); routed with 0 violations; flow extraction only (setup SS, shift hold FF); its sign-off run did not finish before the session ended and the build folder was lost
r21,2026-12-24,395fe68,txhm_chan,final,4,73436,9231.9,59.0,18.4,0.0,7.1,0,0,release run (make signoff from a clean checkout): partition identical to r15; signoff run and signoff run --release SIGNOFF PASS; every own check passes; the top is in the row below
r21,2026-12-24,395fe68,txhm_top,final,4,35421,5341.7,74.5,32.1,0.0,6.1,0,0,release run (make signoff from a clean checkout; top resumed in the same clone): signoff run SIGNOFF PASS with 30 checks; clock-pin slew 51.1 ps at TT; every own check passes (28 steps); release 1.0
r22a,2026-12-24,after efded15,txhm_chan,5_2_place,4,62783,7845.6,,12.1,0.0,,,,Booth in the canonicalize hook; -noabc; clk_core +40.9; SLVT 24.0%
r22b,2026-12-24,after efded15,txhm_chan,5_2_place,4,62853,7807.2,,4.8,0.0,,,,Booth; abc -fast; clk_core +31.3; SLVT 20.5%
r22c,2026-12-24,after efded15,txhm_chan,5_2_place,4,,,,-316.6,-99868.0,,,,Booth with the platform adder map; placement repair stopped; ripple carries from extract_fa (-1004.0 ps at global placement)
r22d,2026-12-24,after efded15,txhm_chan,5_2_place,4,64262,7686.8,,-23.6,-352.0,,,,Booth with FAx1 compressors everywhere; -noabc; clk_core -11.9
r22e,2026-12-24,after efded15,txhm_chan,5_2_place,4,63456,7636.8,,-13.2,-124.8,,,,Booth with FAx1 compressors in the fit and regrowth filter; -noabc; clk_core +46.0; SLVT 13.7%; taken
r22f,2026-12-24,after efded15,txhm_chan,5_2_place,4,63299,7585.3,,-15.4,-373.2,,,,as r22d with abc -fast; clk_core -12.8
r22g,2026-12-24,after efded15,txhm_chan,5_2_place,4,65030,7764.4,,-14.2,-373.6,,,,as r22d with Han-Carlson carry trees; clk_core -11.3
r22t,2026-12-24,after efded15,txhm_top,5_2_place,4,34797,4972.3,,29.7,0.0,,,,top with abc -fast on r21's partition views; no area gain; the top keeps -noabc
r24,2026-12-24,this commit,txhm_top,final,4,,,,545.5,,25.7,,,make check-flat on r21's layouts with latches at their closing edge and the gated registers timed in shift: clk_scan skew 95.6 ps (was 118.4); shift setup and hold at SS
r23,2026-12-25,5145150,txhm_chan,final,4,65047,7786.9,58.8,37.9,0.0,4.2,0,0,Booth netlist (r22e) on its derived outline; threshold-swap ECO (3 cells, no reroute); signoff run: 27 passed and only record failed (figures differ from release 1.0's record); 14.17 mW at TT; IR 0.33%; detailed route 73 min
r25,2026-12-25,5145150,txhm_top,8_route,4,,,,6.3,0.0,25.1,0,0,top on r23's views: die 319.856 x 311.580 um; tree stage 571.8 s (r21 5999.7 s); routed with 0 violations in 4018.8 s; stopped in the first ECO session (func FF hold -7.4 ps before swaps)
r27,2026-12-25,ea0ba6e,txhm_chan,7_groute,4,,,,0.0,0.0,,0,,r23's 6_cts.odb globally routed with adjustments by layer (M2 0.6 M3 0.45 above 0.15): demand on M2 94931 (r23 137890) and M3 182211 (r23 221890); M4 and M5 demand doubled; groute 765 s (r23 940.5 s); detailed route stopped in pin access
r26,2026-12-24,1583d4b,txhm_top,9_5_eco_final,4,,,,,,,,,ECO chain on r21's top (3 threads): repair sessions leave changed nets unrouted; 33/221/0/0/323 cells; the trial route of the changed nets only left 65 nets unreached (DRT-0206); no final route
r29,2026-12-25,849adf2 to 86306e8,txhm_chan,final,4,65209,7804.7,58.0,36.6,0.0,5.3,0,0,rebuild trial (make signoff in a clean clone; brought forward three times; stopped in the top): derived outline 97.632 x 144.744 um; signoff run 27 passed and only record failed; 14.11 mW; IR 0.27%; SLVT 13.9%; ECO rerouted for 2 buffers on scan_in paths (75 min); make chan 12234 s
r28,2026-12-25,d249263,txhm_top,final,4,,,,,,-2.75,0,0,ECO chain on r25's routed top (4 threads): 3 swaps and 38+159 buffers in four repair sessions (11 min); last session 1 clock buffer and 344 hold buffers and one route (0 violations; 1 h 52 min at 4 threads); make check-flat passes both modes (skew 76.3/90.7 ps); signoff 27 passed and slack (shift FF hold -2.75 ps on 3 scan_in paths), levels and record failed; drc 0; 169.9 mW; IR 0.92%
r30,2026-12-25,921218c,txhm_chan,final,4,63403,7799.8,58.0,43.4,0.0,4.5,0,0,reset mends and shift constraints (make signoff from a clean clone at 11 threads; partition in 4878 s; ECO found nothing to repair; route 41 min): signoff run --record at 66ff3ca with the new benches SIGNOFF PASS (27 checks); 14.23 mW; IR 0.33%; SLVT 14.2%; clk_core skew 24.4 ps
r30,2026-12-25,921218c and c3588b9,txhm_top,final,4,35401,5308.4,74.6,30.8,0.0,1.2,0,0,top of r30 on r30's partition (make signoff from a clean clone at 11 threads; top in 8031 s) with the last ECO stage 9_6_eco_chain (13 chain buffers and the clk_smp mux cell in SLVT: shift FF hold -11.0 to +1.2 ps): signoff run --record SIGNOFF PASS (29 checks); 170.1 mW; IR 0.93%; make check-flat fails in shift at SS (skew 101.0 ps against 100)
r31,2026-12-26,c64fe00,txhm_chan,final,4,63403,7799.8,58.0,43.4,0.0,4.5,0,0,hierarchy skew rebuild (make signoff from a clean clone at 11 threads; partition in 5158 s and identical to r30 in DEF, netlist and views): signoff run SIGNOFF PASS (28 checks) and --release SIGNOFF PASS (28 checks); 14.23 mW; IR 0.33%; SLVT 14.2%; clk_core skew 24.4 ps
r31,2026-12-26,fdb9d94,txhm_top,final,4,35401,5310.2,74.6,20.0,0.0,2.9,0,0,top of r31 on its partition (tree without registers on branch nets; ECO stages 9_6 with 10 hold swaps and 9_7 with 10 setup swaps; make signoff resumed twice in its clone and 9_7 rebuilt by make top there): signoff run SIGNOFF PASS (30 checks); 170.0 mW; IR 0.94%; make check-flat passes in both modes (scan clock skew 78.3 ps in shift and 70.9 ps in func at SS); all 29 steps of the run passed
