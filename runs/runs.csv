run,commit,stage,clock,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,d38f784,synth,,,,,,,1844068,MRC_LANES=1: 61011 logic cells; MRC_LANES=2: 78388 (cells and macros area)
002,7ad43e9,detail_place,clk_dsp,0.572,0,-0.57,,,1966942,plan outline 2.09x1.61 mm; utilization 58.4% fails the 53% target; ideal clocks
002,7ad43e9,detail_place,clk_adc,5.073,0,,,,,
002,7ad43e9,detail_place,hclk,4.159,0,,,,,
003,6376b37,gds,clk_dsp,-6.262,-565.1,-0.667,0,0,2042379,first route; 13 antenna nets; test-mode hold misses; extracted slow corner
004,613cfd6,detail_route_stopped,clk_dsp,0.479,0,0.050,2728,3768,2051807,channel fences; insertion 2.48/2.51/2.31 ns at CTS; WNS at global route; detailed route stopped at 3768 violations
004,613cfd6,global_route,clk_adc,3.774,0,,,,,
004,613cfd6,global_route,hclk,3.738,0,,,,,
005,0f7844f,gds,clk_dsp,-4.840,-133.5,0.044,0,0,2051430,sign-off without lvs (drc run alone: clean); LEF wire RC half of extracted; 14 antenna nets; rtl comparison fails on merged registers
006,3e88e0f,detail_route_stopped,clk_dsp,0.056,0,0.049,362,607,2055772,platform-correlated wire RC; insertion 2.94/2.93 ns estimated at the tree; WNS at global route; detailed route stalled near 520 to 745 violations
007,1e5a745,final,clk_dsp,-1.209,-5.148,-0.022,0,0,,root mux and gate on the root nets: insertion 2.41/2.61/2.08 ns estimated at the tree; two nets across memories split; 0 antenna nets after 3 rounds; WNS and hold from the final stage's nominal extraction; not yet signed off
007,1e5a745,signoff,clk_dsp,-1.915,-17.35,0.029,0,0,,full sign-off in five modes: drc and lvs pass; setup misses on 23 endpoints; 18 slew and 11 capacitance pins; 6 clock pins over 150 ps; own clock-tree passes (2.421/2.478/2.114 ns)
008,5c91bdb,signoff,clk_dsp,0.085,0,0.060,0,0,,ECO stage on 6_final: setup and hold pass in five modes; drc and lvs pass; 1 capacitance pin (302.6 fF); 4 clock pins at up to 234.5 ps; own clk_dsp skew 0.680 ns (0.507 before the ECO); idle power 8.04%
009,4725ee1,signoff,clk_dsp,0.372,0,0.020,0,0,,built from synthesis in a fresh clone; fitted Metal2-Metal5 RC; root registers boxed at the clock ports and leaf buffers at their registers; ECO clean in 2 rounds; sign-off fails only on 6 clock leaf buffers at fanout 9; no clock pin over 150 ps; own clock-tree: clk_adc insertion 2.708 ns over 2.7; idle power 8.09%
010,5eba0e0,eco_stopped,clk_dsp,0.373,0,-0.041,0,0,,tree fanout and far-leaf fix routed: own clock-tree on 6_final 2.653/2.548/2.328 ns; ECO stopped after 3 rounds on u_nco/phase[34] SCD hold (-0.041 ns extracted); ECO reordered at eca5c87 and restarted; machine shut down during that ECO; no sign-off
011,eca5c87,signoff,clk_dsp,0.511,0,0.066,0,0,3946490,clean-checkout make signoff THREADS=14 from an empty build: SIGNOFF PASS (28 passed); ECO clean in 2 rounds (70 hold buffers first on the extraction); own scripts 8 of 8 pass (clock-tree 2.625/2.546/2.321 ns); view check pass; idle power 8.09%
013,2fcb488,place_repair,clk_dsp,-0.035,-0.096,,,,1759088,synthesis by need round 2 on the release 1.0 outline: 46656 logic cells (61250 in 1.0); round 1 46859 cells with clk_dsp +0.032 ns; ideal clocks; area is synthesis with memories
014,af2e9af,global_route,clk_dsp,-0.229,,0.033,,,,power tree on run 011's placement: clock-buffer power 12.69 mW against 29.80; own clock-tree estimate 2.706/2.647/2.142 ns with skew 0.535/0.397/0.069 ns
015,dcf5fa3,eco_round_failed,clk_dsp,0.291,0,0.053,0,,,5% electrical check on run 011's 7_eco fails on 4 capacitance pins; a first ECO round with repair_timing -recover_power 100 (not kept) saved 0.056 mW and left 60 slew and 12 capacitance pins within the margin
016,4864923,global_route_stopped,clk_dsp,-1.058,-91.98,-0.193,0,,1945721,first release 1.1 run: tree skew 0.731 ns on clk_adc and 2 clock pins at 0.333 ns; fence pull moved Farrow logic so clk_adc read -2.592 ns after the tree repair and -3.821 ns at global route before repair; stopped; the fixes on its placement gave skew 0.382/0.389/0.228 ns and clk_dsp -0.172 ns at global route after repair
017,b0976f3,signoff,clk_dsp,0.725,0,-0.024,0,0,3777421,clean-checkout make signoff THREADS=14: SIGNOFF FAIL only on fast hold of functional inputs against test_clk in shift cap_adc and cap_hclk (tun2_i[4] -0.024 ns); ECO clean in 1 round; own scripts 8 of 8 (clock-tree 2.371/2.324/2.058 ns skew 0.572/0.566/0.236); power 52.02 mW; idle 6.47%; utilization 53.07%
018,4847ada,signoff,clk_dsp,0.772,0,0.072,0,0,3777421,release 1.1: clean clone of 4bf0507 to 6_final then resumed in its build after ECO fixes 15abd6c (clock net split at fanout 9 with antenna diodes) and 4847ada (scan_in hold against test_clk); SIGNOFF PASS 29 passed with the lock; ECO clean in 2 rounds; own scripts 8 of 8 (clock-tree 2.360/2.330/2.053 ns skew 0.500/0.577/0.229); power 52.08 mW; idle 6.47%; utilization 53.15%
019,054aac7,signoff,clk_dsp,0.795,0,0.069,0,0,3777421,clean-checkout make signoff THREADS=12 to its end without a resume: scan_in hold against test_clk in tree.sdc; SIGNOFF PASS 29 passed with the lock; ECO clean in 1 round; own scripts 8 of 8 (clock-tree 2.327/2.331/2.045 ns skew 0.477/0.572/0.226); power 52.09 mW; idle 6.46%; utilization 53.15%; views pass
020,a0d5689,signoff,clk_dsp,0.803,0,0.068,0,0,3777421,release 1.1: clean-checkout make signoff THREADS=12 to its end with the ECO's skew trim (clk_dsp 0.571 to 0.451 ns at the ECO); SIGNOFF PASS 29 passed with the lock; ECO clean in 2 rounds; own scripts 8 of 8 (clock-tree 2.325/2.266/2.049 ns skew 0.480/0.450/0.228); power 52.24 mW; idle 6.45%; utilization 53.17%; views pass; make release SIGNOFF PASS 30 passed (record 23 of 23)
021,aa5d776,eco,clk_dsp,0.523,0,0.068,0,0,3777421,branch enable ECO on run 020 7_eco in its build: 70 cells added none moved removed or resized; clean as it stands (eco check setup 0.347 hold 0.053 on flow constraints); signoff every group but function 25 of 25 (goals and record need the bench and a record); function 18 of 18 bench; own scripts 8 of 8; views pass; power 52.34 mW
022,48a1d2a,release,clk_dsp,0.523,0,0.068,0,0,3777420,clean-checkout make signoff of release 1.1 and 1.2: SIGNOFF PASS hunza_div 30 (record matched) and hunza_div_branch_enable 30 (--record); frozen 70 added 0 removed resized moved 234 nets rerouted; own scripts 8 of 8 on both; views pass on both; make release PASS 30 and 31 at 544f919
023a,554fd76,grt,clk_dsp,-1.337,-3.788,,,,,rolled-in RTL on release 1.1's outline without spares: repair_timing strung about 50 buf_1 rebuffer cells on a u_mrc carry path (before repair -1.845)
023b,554fd76,grt,clk_dsp,-0.136,-1.728,0.052,0,,3812258,new outline with spares and shared ties: before repair -1.636; tree skew 0.470/0.347/0.223 ns; 18.37% of tracks
023c,554fd76,grt,clk_dsp,-0.489,-13.654,0.052,,,3812258,023b with rebuffer chains removed and repaired without buffering: worse and not taken
024,f5bea87,signoff,clk_dsp,0.504,0,0.014,0,0,3812258,development run (RTL of 554fd76): routed clean; SIGNOFF FAIL 28 passed (rtl against the later F1 RTL; record against release 1.1); 52.21 mW; skew 0.441/0.463/0.255; utilization 52.42% missed; own scripts 7 of 9
025,3604ef9,signoff,clk_dsp,0.636,0,0.037,0,0,3777421,first release run (clean checkout): SIGNOFF PASS 29 passed; setup in u_loop; 52.21 mW; skew 0.507/0.414/0.221; utilization 53.08%; own scripts 8 of 9 (spares: a root-box synchronizer 150.5 um from a free spare register)
026,95d28ed,eco,clk_dsp,0.416,0,0.057,0,0,3777421,second release run (clean checkout): grt -0.103 after repair; ECO stopped after 3 rounds on 4 slew pins (u_corr/_05733_ nor3_2) and 1 fanout miss (a diode on each new 8-load buffer); fixed in 9a2fe25 and tested on its 7_eco_3 (clean)
027,9a2fe25,eco,clk_dsp,0.368,0,0.029,0,0,3777421,third release run (clean checkout): ECO round 1 stopped with RSZ-0211 (diode split on a register net); carried on with 58e732b as a development check: rounds 7_eco_1 to 7_eco_3 with one diode-fed fanout miss moving on u_corr/net24088, round 3 clean
028,4a7ee99,signoff,clk_dsp,0.472,0,0.070,0,0,3777421,release run of release 1.3 (clean checkout): SIGNOFF PASS 29 passed and make release 30 passed; ECO clean in round 3 with the parasitics gate; functional setup +0.472 ns missed the +0.523 ns target (u_corr buf_1 drivers; ECO setup margin 0.3 ns); 52.15 mW; skew 0.375/0.391/0.216; utilization 53.06%; own scripts 9 of 9
029,46a0262,signoff,clk_dsp,0.693,0,0.070,0,0,3777421,release run of release 1.3 (clean checkout; tag v1.3): SIGNOFF PASS 29 passed; ECO clean in round 2 with setup repaired to 0.55 ns; functional setup +0.693 ns; 52.15 mW; skew 0.375/0.398/0.216; utilization 53.06%; own scripts 9 of 9; views pass
030,2623e4c,eco,clk_dsp,0.693,0,0.070,0,0,3777421,development check of release 1.4 (DROP_FADED metal-only change on run 029's 7_eco): 19 spares and 61 nets; routes 1 and 2 stopped on blocked spare outputs and removed Metal5 of two nets; route 3 clean; sign-off 30 passed and the record failed (no --record row); frozen 0 cells added/removed/resized/moved and Metal5 and above unchanged; 52.17 mW; own scripts: scan flush and spare check after fixes pass, idle power stopped with a Verilator internal fault on the patched bench
031,6837bb8,eco,clk_dsp,0.557,0,0.045,0,0,,release run of release 1.5 (clean checkout of dedfbf5; ECO stage restarted at 6837bb8 after a port-net split whose buffer shared its net's name): ECO 4 rounds with diode fanout misses on net22761, round 3 (setup 0.557 hold 0.045 on the flow's constraints, 1 fanout miss) taken by hand; own clock-tree fails on skew over every sink (1.149/1.145/0.102 ns); other own scripts pass; utilization 52.92%
032,fae775e,signoff,clk_dsp,0.731,0,0.053,0,0,3777421,release run of release 1.5 with the diode-free ECO fanout count (clean checkout): 6_final identical to run 031's; ECO clean in round 2 (setup 0.557 hold 0.049); SIGNOFF PASS 29 passed (setup +0.731 ns hold +0.053 ns 52.03 mW); own clock-tree fails on skew over every sink (1.135/1.146/0.102 ns); other own scripts pass; utilization 52.91%; idle 6.77%
033,48b4e63,signoff,clk_dsp,0.270,0,0.042,0,0,3777421,release run of release 1.5 (tag v1.5): ECO with one delay cell per memory clock pin on run 032's 6_final (b8ceaa7) then sign-off at 48b4e63; ECO clean in round 2 (setup 0.248 hold 0.025); SIGNOFF PASS 29 passed (setup +0.270 ns on the u_eb2 read hold +0.042 ns 52.11 mW); own scripts 9 of 9 with skew over every sink 0.569/0.482/0.102 ns; utilization 53.03%; idle 6.76%; views pass
034,9867379,signoff,clk_dsp,0.403,0,0.023,0,0,3777421,release run of release 1.6 (clean checkout of 2648d4f then 9867379): correlator hands on L - 1 within a margin of the peak; ECO clean in round 2 (setup 0.381 hold 0.010); SIGNOFF PASS 28 passed with the lock compared alone afterwards (setup +0.403 ns on the u_eb3 read hold +0.023 ns 53.19 mW); own scripts 7 of 9: utilization 53.89% and spare reach 153.9 um fail; skew over every sink 0.481/0.454/0.111 ns; idle 6.59%; views pass; not signed off
035,c07e17e,signoff,clk_dsp,0.112,0,0.064,0,0,3777421,release run of release 1.7 (clean checkout of 25a3c1d then c07e17e): peak positions handed on in slots; ECO clean in round 3 (setup 0.092 hold 0.051); SIGNOFF PASS 29 passed (setup +0.112 ns hold +0.064 ns 52.56 mW); own scripts 8 of 9: utilization 53.75% fails; spares pass (129.8 um); skew over every sink 0.482/0.437/0.228 ns; idle 6.85%; not signed off
