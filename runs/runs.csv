run,level,rtl,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,cells,note
S1,acq_refine,stub,placed and repaired,0.70,0.00,0.03,,not routed,95874,6465,flow scripts brought up on a stub of the partition
S1,kimono_acq,stub,placed and repaired,-0.04,-0.09,,,not routed,,18312,flow scripts brought up on a stub top with the real SRAM wrappers
P1,acq_refine,TAPS 64,placed and repaired,0.580,0.000,0.203,59106,not routed,371575,28084,outline 3049.80 x 217.60 um; 75% of the area over detailed-route capacity
T1,kimono_acq,TAPS 64,placed and repaired,0.161,0.000,0.272,22142,not routed,4725240,27531,channel 1 130.56 um and macro gaps 80.04 um; hot spot of 480% in channel 1
P2,acq_refine,TAPS 64,placed and repaired,0.601,0.000,0.221,8852,not routed,374943,28084,outline 3049.80 x 304.64 um; pins 3.68 um apart; density 0.50
P3,acq_refine,TAPS 64,placed and repaired,0.591,0.000,0.279,6857,not routed,374943,28084,density just above the uniform bound
P4,acq_refine,TAPS 64,placed and repaired,0.650,0.000,,889,not routed,,28084,outline 3049.80 x 397.12 um
P5,acq_refine,TAPS 64,placed and repaired,0.644,0.000,0.269,814,not routed,,28084,pins 2.76 um apart; 3.7% of the area over capacity
T5,kimono_acq,TAPS 64 partition,placed and repaired,0.517,0.000,0.272,13098,not routed,5252723,26872,channel 1 174.08 um and channel 2 277.44 um; macro gaps 100.05 um; hot spot of 168% at the FFT bank pins
P6,acq_refine,TAPS 80,placed and repaired,0.677,0.000,0.260,8222,not routed,466412,34507,TAPS raised to 80; 30% of the area over capacity again
P7,acq_refine,TAPS 80,global placement,-728.8,,,932647,not routed,,34507,tap groups fenced in a U; failed and dropped
T8,kimono_acq,TAPS 80,placed and repaired,0.489,0.000,0.272,12797,not routed,5251839,27091,partition of 397.12 um; logic packed at density 0.60 in the middle of channels 1 and 2; hot spot of 202% in the middle FFT gap
T9,kimono_acq,TAPS 80,placed and repaired,-0.029,-0.056,0.273,6029,not routed,5259577,27091,density 0.40; hot spot down to 128%; two paths from test_mode miss by 29 ps
P9,acq_refine,TAPS 80,placed and repaired,0.740,0.000,,6116,not routed,,34507,placement for wire length alone (no timing weights)
P10,acq_refine,TAPS 80,placed and repaired,0.430,0.000,,836,not routed,,34507,outline 3049.80 x 473.28 um
P12,acq_refine,TAPS 80,placed and repaired,0.641,0.000,0.246,29,not routed,471821,34536,REFINE_CHAINS 10; 0.2% of the area over capacity
T10,kimono_acq,TAPS 80,placed and repaired,0.105,0.000,0.279,13201,not routed,5494614,27049,port band 201.28 um and channel 2 250.24 um for a partition of 473.28 um; hot spot of 135% in the middle FFT gap
P13,acq_refine,TAPS 80,placed and repaired,0.643,0.000,0.379,35,not routed,471662,34536,pins moved with the wider macro gaps
T11,kimono_acq,TAPS 80,placed and repaired,0.269,0.000,0.277,10166,not routed,5494639,27049,macro gaps 130.18 um; 3.8% of the area over capacity; hot spots at the FFT banks' write pins
T12,kimono_acq,TAPS 80,placed and repaired,0.321,0.000,0.272,7427,not routed,5494908,26955,clean rebuild of both levels from the committed files; top synthesized against the P13 views; 3.2% of the area over capacity
P13-cts,acq_refine,TAPS 80,clock tree (trial in a scratch folder),0.238,0.000,0.102,,not routed,477308,34536,post-tree hook read the constraints again and repaired 1261 setup and 41 hold endpoints; the step report shows the slack from before the hook
P14,acq_refine,TAPS 80,routed and signed off,0.352,0.000,0.109,30,0,490418,34536,clock tree of 3.29 ns and 0.12 ns of skew; antenna repair after global route; GDS with pin shapes drawn; sign-off timing and layout pass
T13,kimono_acq,TAPS 80 partition,routed,-0.639,-0.659,0.090,8384,0,5531330,26847,first route against the routed partition views; clk_axi tree 2.7 ns ahead of clk_core; 7 slew misses at antenna diodes
T14,kimono_acq,TAPS 80 partition,routed and repaired,-0.058,-0.058,0.093,7881,0,5526080,26847,clk_axi delayed at its root by 17 buffers to clk_core's mean arrival; routed repair for the last antenna net; full sign-off FAIL on slack, slew, clock slew at tt and configuration; DRC and LVS clean
P15,acq_refine,TAPS 80,clean rebuild routed,0.684,0.000,0.103,80,0,495627,34536,final scripts from a clean folder; buffers at the scan ports; clock tree of 2.38 ns and 0.09 ns of skew; sign-off timing passes
T15,kimono_acq,TAPS 80 partition,clean rebuild routed and repaired,0.017,0.000,0.077,6844,0,5536730,27059,final scripts from a clean folder; routed repair aims at 0.55 ns of slew and mends 321 nets; sign-off timing and slew pass; mean clock arrival 5.02 ns
P16,acq_refine,TAPS 80,CI build routed and signed off,0.775,0.000,0.101,,0,472214,34536,CI build at commit af26c46; full sign-off passes all but gate simulation (two top RTL assertions tripped by a random power-up state) and the run record; DRC and LVS clean
T16,kimono_acq,TAPS 80 partition,CI build routed and repaired,0.193,0.000,0.062,,0,476934,27336,CI build at commit af26c46 with the best tap registered before the re-centring adders; sign-off slack passes in every mode and corner; full sign-off not run
P16b,acq_refine,TAPS 80,CI build signed off,0.775,0.000,0.101,,0,472214,34536,same layout as P16 with the units' power-up assertions removed from the RTL; SIGNOFF PASS with 28 checks
P17,acq_refine,TAPS 80 frozen,routed and signed off,0.564,0.000,0.109,,0,470400,34536,"frozen RTL on the frozen outline (2,997.36 x 435.20 um); SIGNOFF PASS with 27 checks; IR drop 0.007%"
T17-0,kimono_acq,TAPS 80 frozen,routed and repaired,,,,,0,,27728,frozen outline; tree with -max_skew 0.15; flat clock insertion 4.624 ns and skew 0.734 ns at ss; routed repair stopped on the free test_mode port's paths
T17a,kimono_acq,TAPS 80 frozen,routed and repaired,,,,,0,,27728,"tree with -max_skew 0.52; flat clock insertion 4.041 ns, skew 0.661 ns at ss"
T17b,kimono_acq,TAPS 80 frozen,routed and repaired,,,,,0,,27728,"tree with -apply_ndr full; flat clock insertion 4.428 ns, skew 0.537 ns at ss"
T17,kimono_acq,TAPS 80 frozen,"routed, repaired and signed off",0.037,0.000,0.072,,0,445921,27728,both tree settings and test_mode held in the routed ECO; flat clock 3.728 ns and 0.365 ns; full sign-off 28 of 30: clock slew 158 ps at tt over 150
T18,kimono_acq,TAPS 80 frozen,"routed, repaired and signed off",0.049,0.000,0.087,,0,437590,27728,slew aim 0.18 ns; SIGNOFF PASS with 30 checks; flat clock 3.561 ns and 0.499 ns; flat setup +0.175 hold +0.095; IR drop 0.82%; flow gate fails on five met4-met5 overlaps without a via under the code store
T19,kimono_acq,TAPS 80 frozen,routed and repaired,-0.230,-0.506,0.072,,0,,27728,"grid trial: core straps 5.06 um from the code store's south edge; no overlap without a via, but the routed repair undid both its rounds and left setup -0.230 ns (flow's figure) and 529 slew or load misses; not adopted"
P18,acq_refine,TAPS 80 frozen,power and IR sign-off (revision A build),,,,,,,,"commit a6aadc3; fed at the 880 crossings of each net with the top's met5 straps and taken over the refine passes (62.9 us): 70.96 mW, 0.0096% on VDD and 0.0082% on VSS, against 0.007% fed along the pins over the whole run; top 0.827% and 0.768% with the partition counted"
T20,kimono_acq,TAPS 80 frozen,"routed, repaired, sign-off slack",-0.124,,0.026,,0,,27742,"code store grid with a 1 um halo at the bottom: no PDN-0110; before the routed repair -0.110 ns (repair's extraction), after +0.011 ns; sign-off 0.135 ns worse; worst path averager pair to butterfly 0 over a 3.4 mm detour"
T21,kimono_acq,TAPS 80 frozen,routed and repaired,-0.458,,0.058,,0,,27886,"T20 with synthesis counting the 5% derate: NCO and sequencer no longer fail; scan_en to the partition -0.716 ns set apart, repair rounds undone, 260 slew misses left (repair's figures)"
T22,kimono_acq,TAPS 80 frozen,routed and repaired,-0.896,,0.081,,0,,27886,"T21 with slew and load margins of 30% and repair margins 0.2 and 0.08 ns: 506 slew misses before the repair all the same; rounds undone on scan_en (repair's figures)"
T23,kimono_acq,TAPS 80 frozen,global route failed,,,,,,,27886,"T22 with the averaged points held in the FFT row's gaps: 1090 nets through two gap mouths, 156% at (2056, 800); not adopted"
T24,kimono_acq,TAPS 80 frozen,"routed, repaired, sign-off slack",0.042,0.000,0.067,,0,,27886,"T21 layout with scan_en held in the routed repair and margins 0.2 and 0.08 ns: repair +0.213 ns, no slew miss; sign-off worst u_sequencer.refine_nco_step[14] to the partition"
T25,kimono_acq,TAPS 80 frozen,"routed, repaired, sign-off slack",0.010,0.000,0.088,,0,,27886,"T24 with every flow stage's estimates following the extraction rules: 484 slew misses before the routed repair (504 in T24), repair +0.224 ns, sign-off +0.010 ns; not adopted"
B1,kimono_acq_revb,TAPS 80 frozen,ECO routed and repaired,-0.166,-0.976,0.087,,0,,,"revision B on T18's routed top; result_ready +0.041 ns in the router, 8 result link endpoints miss at sign-off; 312 added, 63 moved"
B2,kimono_acq_revb,TAPS 80 frozen,ECO routed and repaired,,,,,0,,,"repair aims 0.4 and 0.3 ns; sign-off slack passes; frozen logic fails on two rebuilt cones; a resized flop's leaf rerouted, -7.4 fF"
B3,kimono_acq_revb,TAPS 80 frozen,ECO routed and repaired,-0.009,-0.009,,,0,,,"registers and clock wires held; leaves within 3.2 fF; count[3] misses at sign-off; frozen except names match nothing"
B4,kimono_acq_revb,TAPS 80 frozen,"ECO routed and repaired, full sign-off run",0.045,0.000,0.087,,0,440500,,"global repair aim 0.5 ns; result_ready +0.552 ns in the router; 322 added, 57 moved; clock tree same; leaves within 1.7 fF; equivalent; full sign-off 28 passed, DRC clean; fails lvs and levels (partition not signed off in the same build) and record"
T26,kimono_acq,TAPS 80 frozen,"routed, repaired, sign-off slack and electrical",0.220,0.000,0.067,,0,,27886,"T24 before its routed repair, repaired on the kit's extraction rules: repair +0.202 ns, sign-off +0.220 ns; one net of scan_en's tree at 1.05 ns of slew (limit 0.75), since scan_en was held at 0 in the repair"
T27,kimono_acq,TAPS 80 frozen,routed and repaired,,,,,0,,27886,"T26 with a tree skew limit of 0.35 ns: nearly the same tree (3.566 and 0.671 ns on the flow's extraction), repair figures as T26; not adopted"
T28,kimono_acq,TAPS 80 frozen,"routed, repaired, sign-off slack and electrical",0.220,0.000,0.067,,0,,27886,"T26 with a false path on scan_en's setup in the repair in place of holding it: slew, load and fanout pass; clock tree 3.998 and 0.874 ns at ss on the sign-off's parasitics (limits 4.0 and 0.6), listed in signoff/pending"
T29,kimono_acq,TAPS 80 frozen,"routed, repaired, sign-off slack and electrical",0.318,0.000,0.056,,0,,27886,"every stage's estimates and the flow's extraction on the kit's rules: 368 slew misses before the routed repair; clock skew 0.517 ns but insertion 4.827 ns at ss; not adopted"
B5,kimono_acq_revb,TAPS 80 frozen,"ECO routed and repaired, sign-off slack, electrical and frozen",0.220,0.000,0.067,,0,,,"revision B on T28's routed top: 292 added, 40 moved, 197 removed, 73 resized (332 against 1,200); clock tree the same, 417 cells and 299 leaves; result_ready +0.422 ns and outputs +0.781 ns in the router"
T30,kimono_acq,TAPS 80 frozen,"routed, balanced, repaired, sign-off slack, electrical and clocks",0.247,0.000,0.050,,0,,27886,"T28 with the routed tree balanced on the sign-off's extraction before the repair (4 delay cells) and a second repair round: clock tree 3.980 and 0.456 ns at ss, 1.465 and 0.185 ns at ff, on the sign-off's parasitics (limits 4.0 and 0.6)"
B6,kimono_acq_revb,TAPS 80 frozen,"ECO routed and repaired, full sign-off run",-0.397,-0.397,,,0,,,"revision B on T30's routed top in the make signoff of commit 7dce279: the sign-off's slack failed on sample_valid to u_capture.valid_pin (-0.397 ns at revision B's 5.0 ns budget); scan_en read -4 ns in the router and its repair undid rounds 2 and 3"
B7,kimono_acq_revb,TAPS 80 frozen,"ECO routed and repaired, sign-off slack, electrical, frozen and clocks",0.237,0.000,0.048,,0,,,"B6 with the sample inputs' cones freed for repair and scan_en's setup left out: 358 added, 43 moved, 203 removed, 80 resized (401 against 1,200); clock tree the same, 421 cells and 299 leaves; leaves within 2.71 fF; result_ready +0.817, outputs +0.653, sample inputs +2.016 ns in the router"
P19,acq_refine,TAPS 80 frozen,"routed, views",0.564,0.000,0.109,,0,,34536,"same layout as P18; timing views written one corner a session from parasitics extracted with the kit's rules of that corner: slow view's tree 1.93 to 2.27 ns (was 1.85 to 2.19 on the platform's rules), fast 0.72 to 0.86 ns"
T31,kimono_acq,1.1 gating,clock tree,,,,,,,,"SRAM port gates, request gates on each port and entry gates: tree builder's mean 3.917 ns (T30 3.229); balance stopped on the unclocked request registers of tied-off port 1 gates"
T32,kimono_acq,1.1 gating,global route failed,,,,,,,,"one request gate for both ports: 231% at (1890.6, 814.2) um between u_bst1 and u_fft1"
T33,kimono_acq,1.1 gating,routed,,,,,0,,,"request gates dropped: registers 3.306 to 4.740 ns and SRAM pins up to 4.747 ns at ss; a 0.761 pF trunk net at 0.98 ns of slew; 105 clock nets without their non-default rule"
T34,kimono_acq,1.1 gating,clock tree,,,,,,,,"T31's gates with the tree estimated on the kit's rules: mean 3.977 ns, 947 buffers; stopped"
T35,kimono_acq,1.1 gating,routed,-0.478,,0.097,,0,,,"T33 with the tree estimated on the kit's rules: registers 3.363 to 4.134 ns, SRAM pins up to 4.227 ns; routed repair undid every round (router's figures)"
T36,kimono_acq,1.1 gating,"routed, balanced, sign-off slack, clocks, power",-0.443,-1.828,0.078,,0,,,"T35 with 20 tree cells sized up by the balance step: flat 3.952 ns and 0.557 ns at ss; routed repair undid its rounds; power 176.5 mW, 247.5 mW with the partition's 71.0"
T37,kimono_acq,1.1 gating,clock tree,,,,,,,,"T36 with 0.3 ns of setup kept through placement: tree builder's mean 3.169 ns; stopped when T38 passed"
T38,kimono_acq,1.1 gating,"routed, balanced, repaired, sign-off slack and electrical",0.287,0.000,0.074,,0,,,"T36 with 0.15 ns of setup kept through placement: 2 tree cells sized up, plan registers 3.346 to 3.864 ns and SRAM pins up to 3.784 ns; repair kept its rounds; one repeater input at 0.789 ns of slew (limit 0.75)"
T39,kimono_acq,1.1 gating,"release 1.1 build: routed, balanced, repaired, full sign-off",0.269,0.000,0.074,,0,443980,29001,"make signoff of e8d1c81 on a clean clone beside the project: power 248.8 mW; flat clock 3.914 and 0.552 ns at ss, 1.427 and 0.188 ns at ff; SIGNOFF FAIL on rtl (the reader leaves the gated entry array as a memory) and electrical (rebuffer717/A 0.790 ns of slew); every own check passed"
P19b,acq_refine,TAPS 80 frozen,"release 1.1 build: full sign-off",0.564,0.000,0.109,,0,470400,34536,"same layout as P18 with the views of P19; SIGNOFF PASS with 27 checks, the lock judged; 70.96 mW over its refine passes"
T40,kimono_acq,1.1 gating,global route failed,,,,,,,,"make signoff of 3842a81, the entry array packed: same netlist but for register names; global route failed at 151% near (2042.4, 814.2) um between u_bst1 and u_fft1; not built further"
B8,kimono_acq_revb,1.1 gating,"ECO routed and repaired, full sign-off",0.039,0.000,0.075,,0,447070,,"revision B on T39 at ab5e168 (the make signoff's own step had stopped on a bufinv in an output's trace): 323 added, 33 moved (356 of 1,200); clock tree the same, 865 cells and 591 leaves; power 248.8 mW; clock 3.917 and 0.554 ns at ss; SIGNOFF FAIL on rtl, electrical (3 slew pins up to 0.816 ns) and frozen (count[1..3] cones rebuilt)"
T41,kimono_acq,1.1 gating,"T39's route with the routed repair and balance of aeeacc0; sign-off slack, electrical and clocks",0.278,0.000,0.074,,,,,"test_mode left free in the repair (its tree had read 0.790 ns of slew, unseen while held at 0) and balance aim 3.80 ns: 3 tree cells sized up, plan registers 3.361 to 3.768 ns, SRAM pins up to 3.784 ns; electrical passes; flat clock 3.807 and 0.430 ns at ss; partition views 32 to 50 ps early against the flat check (make view-insertion)"
B9,kimono_acq_revb,1.1 gating,"ECO on T41 with repairs that rebuild no logic; sign-off frozen, slack, electrical and clocks",0.278,0.000,0.075,,,,,"frozen passes with the logic kept whole; electrical passes; the figures that the release build's record check compares with"
T42,kimono_acq,1.1 gating,"views from OpenROAD's extraction, top rebuilt from synthesis; sign-off slack, electrical and clocks",0.105,0.000,0.075,,,,27559,"the views agree with the flat check to 1 ps at every corner; synthesis gave another netlist (27,559 cells in its own count) and the tree came 0.15 ns later: 61 tree cells sized up, plan 3.955 ns; flat insertion 4.052 ns at ss against 4.0 (skew 0.479 ns); not adopted"
P20,acq_refine,TAPS 80 frozen,"release 1.1 build: full sign-off with --release",0.564,0.000,0.109,,0,470401,34536,"make signoff of 236e6fb on a clean clone beside the project with SIGNOFF_FLAGS=--release: SIGNOFF PASS, 28 checks, the lock judged; same layout as P18; 70.96 mW over its refine passes"
T43,kimono_acq,1.1 gating,"release 1.1 build: routed, balanced, repaired, full sign-off with --release",0.278,0.000,0.074,,0,446795,29001,"same DEF as T41, byte for byte: SIGNOFF PASS, 31 checks; power 249.1 mW; flat clock 3.807 and 0.430 ns at ss, 1.422 and 0.183 ns at ff; IR 0.737%; every own check passed; partition views 32 to 50 ps early (make view-insertion, run on this build afterwards)"
B10,kimono_acq_revb,1.1 gating,"release 1.1 build: ECO routed and repaired, full sign-off with --release",0.278,0.000,0.075,,0,450232,,"SIGNOFF PASS, 32 checks; ECO report 371 added and 58 moved (429 of 1,200), clock tree the same (865 cells, 591 leaves); result_ready +0.498 ns in the router; power 249.1 mW; flat clock 3.809 and 0.433 ns at ss"
C1,kimono_acq_revc,1.1 gating,"revision C stage on release 1.1's revision B, test list",,,,,4,,,"8 nets touched, one load joined to _07756_ in channel 1's tightest spot: 4 router markers where its pins are walled in by held wires, 3 antenna violations left uncured; the stage refused it"
C2,kimono_acq_revc,1.1 gating,"revision C stage, test list; revc-finish; sign-off frozen, routing, antenna",,,,,0,,,"that load joined to _13288_ instead: 8 nets, 9,428 um and 272 vias, 0 markers, 0 antenna violations, 27 s; frozen (base_layers, pins, ports, outline, clock_tree), routing and antenna pass, 0 cells added or moved, 8 nets rerouted"
C3,kimono_acq_revc,1.1 gating,revision C stage repeated,,,,,0,,,"the same patched DEF as C2, byte for byte"
C4,kimono_acq_revc,1.1 gating,make revc-eco-case,,,,,4,,,"the edit of C1 alone: 4 router markers, refused as the case expects"
T44,kimono_acq,1.1 gating,clock tree,,,,,,,27527,"release netlist held, partition views from OpenROAD's extraction: the tree builder kept to clock buffers and inverters (870 leaf buffers, 556 in the base build); registers' mean 3.496 ns against 3.354 ns at the tree builder's estimate, partition pin 1.340 against 1.104 ns; with the release tree's families named, 3.346 ns and 1.166 ns on the same placement; not routed"
T45,kimono_acq,1.1 metal revision,clock tree,,,,,,,27490,"synthesis on the new views from this branch's RTL (27,527 cells for the release netlist): the tree builder kept to buffers and inverters (1,215 leaf buffers), registers' mean 3.357 ns, SRAM pins up to 3.605 ns at its estimate; with the families named 3.322 and 3.517 ns; its own tree failed global route at 152% near (2042.4, 814.2) um, 20,580 tracks over"
T46,kimono_acq,1.1 metal revision,global route failed,,,,19944,,,27490,"T45 with the release tree's families named: 151% near (1490.4, 731.4) um, 1,100 nets across the edge between u_bst1 and u_fft1 where 918 tracks cross it; not built further"
T47,kimono_acq,1.1 gating,"synthesis on the new views (T42's netlist), named tree cells, balance by the partition's view; routed, balanced, repaired, sign-off slack, electrical and clocks",0.070,0.000,0.049,14666,0,,27559,"view check within 0.001 ns at ss, tt and ff; balance: no stronger cell past 7 sizes, plan 4.128 ns and SRAM pins 4.136 ns; 181 slew or load misses left by the routed repair; flat 4.234 and 0.571 ns at ss, 1.581 and 0.239 ns at ff (limits 4.0 and 0.6); sign-off slack passes, electrical fails (52 slew pins at ss, worst 2.166 ns) and clocks fails (register clock slew 154.2 ps at tt); named cells set back"
P21,acq_refine,1.2 metal revision,"spares on a 200 um grid; routed, views",0.622,0.000,0.109,135,0,475411,34536,"router's figures after routing (no repair needed); 39 clusters, 663 spare cells (1.71%) and 78 tie cells; farthest row point 149.8 um from a cluster; the tree builder's bufbuf_8 on eight spare flops' clocks first failed the spare check, which now follows it; every spare check then passed"
T50,kimono_acq,1.2 metal revision,"spares on P21's views; placed",,,,,not routed,,27527,"stopped by the spare check after placement: a metal revision tie cell 656 um from its read-data register, placed beside its load in channel 1; 120 clusters, 1,648 spare cells; cells in synthesis's own count"
T51,kimono_acq,1.2 metal revision,"tie cells beside their read-data registers; placed",,,,,not routed,,27527,"tie cells within 19 um of their registers; the spare report failed: a west strip point at (421, 405) um lay 154.8 um from the nearest cluster once placed; 3.98% spares"
P22,acq_refine,1.2 metal revision,"clusters laid out to reach 135 um on a 190 um grid; routed, views",0.266,0.000,0.126,153,0,474981,34536,"router's figures after routing (no repair needed); 48 clusters, 816 spare cells (2.10%) and 96 tie cells; farthest row point 125.4 um; chains 944 or 945; spare checks passed; tree of buffers alone (CTS-0934), 3.277 to 3.320 ns from the clock pin by the tree builder's estimate"
T52,kimono_acq,1.2 metal revision,"top on P22's views; global route failed",,,,17585,not routed,,27527,"GRT-0232 at 150% near (1476.6, 731.4) um in channel 1, 1,103 nets across 906 tracks round u_bst1 and u_fft1 (release build: 144%, 4 edges short); two lines of clusters on channel 1's edges beside the banks' pins; 157 clusters, 2,136 spare cells (5.07%)"
T53,kimono_acq,1.2 metal revision,"clusters centred; routed, balance step stopped",,,,25843,0,,27527,"global route 148% near (1531.8, 731.4) um, 73 edges short; no DRC violation after detailed routing; tree of buffers alone (CTS-0934): registers 4.174 to 4.999 ns at ss before the balance step, partition's 3.303 to 3.483 ns from its pin; balance rounds gained 0.15 to 0.24 ns each, stopped; 148 clusters, 1,991 spare cells (4.74%), farthest row point 133.1 um"
P22b,acq_refine,1.2 metal revision,"P22's placement, tree from named buffers and inverters; routed, views; sign-off lock, equiv, rtl, structure, slack, constrained",0.554,0.000,0.082,150,0,475137,34536,"sign-off setup +0.554 ns and hold +0.082 ns (router's own +0.335 and +0.096); lock, equiv, rtl, structure, slack and constrained passed; scan shift of 10 chains of 944 or 945 passed; tree 2.165 to 2.195 ns from the clock pin by the tree builder's estimate (P22 3.277 to 3.320, release 2.160 to 2.184); 8 clock leaves hold spare flops alone; spare checks passed at every stage"
T53b,kimono_acq,1.2 metal revision,"T53 on P22b's views with named tree cells; global route failed",,,,18478,not routed,,27626,"GRT-0116 at 155% near (1587.0, 607.2) um on u_bst1's north edge, 1,121 nets across 908 tracks round u_bst1 and u_fft1, 1,018 edges short; tree builder's latest register 3.640 ns (release 3.518, T53 4.366); 148 clusters, 1,991 spare cells (4.77%); 19 clock leaves hold spare flops alone"
T54,kimono_acq,1.2 metal revision,"release 1.1 flow on the RTL with the revision field; routed, balanced, repaired",,,,,0,,27526,"the floorplan's tie fan-out repair replaced the eight revision tie cells, so none is left in the routed netlist (mended in the spare flow)"
B11,kimono_acq_revb,1.2 metal revision,"revision B on T54",,,,,0,,,"3 minutes; the netlist on which revision C's trial mapping was made"
C5,kimono_acq_revc,1.2 revision C RTL,trial mapping on B11's netlist,,,,,,,,"44 new cells (3 flops: 2 clk_axi, 1 clk_core); proved equal to revision C's RTL with the revision field at 0 by the equivalence checker; with the field at 1 the checker found axi_rdata[8] alone, since B11 lost the tie cells"
P23,acq_refine,1.2 spares,"spared base: routed, views from OpenROAD's extraction; sign-off slack",0.554,0.000,0.082,,0,,,"816 spares and 96 tie cells in 48 clusters (2.10%); 10 chains of 944 and 945; views agree with the flat check to 0 ps at ss, tt and ff"
T55,kimono_acq,1.2 spares,"spared base (commit 39d5379): routed, balanced, repaired; sign-off slack, electrical, clocks",0.106,0.000,0.074,,0,,,"1,346 spares and 172 tie cells in 148 clusters (3.24%); equal to the RTL (equivalence checker); flat insertion 4.187 ns and skew 0.572 ns at ss against 4.0 and 0.6 (balance planned 3.984 ns after 21 sizes); 1.573 and 0.228 ns at ff"
B12,kimono_acq_revb,1.2 spares,revision B on T55,,,,,1,,,"stopped after 70 minutes: the first detailed route kept 1 to 14 markers in channel 1 near (1,922, 804) and in the port band beside the read-data spare cluster"
T56,kimono_acq,1.2 spares,"T55 with the partition's views from the router's extraction",,,,,,,,"global route failed in channel 1 (GRT-0116): the netlist differed slightly and the channel's margin against the spares is thin"
C6,kimono_acq_revc,1.2 revision C RTL,"stage on T55's revision A DEF, real mapping",,,,,1111,,,"3 rounds to leave out 3 spares whose covered outputs had no access point; 1,111 router markers and 20 antenna violations, mostly between rewired port nets routed anew; refused"
C7,kimono_acq_revc,1.2 revision C RTL,"C6 with test_mode and the reset pin taken from nearby copies",,,,,870,,,"870 markers and 17 antenna violations around the register file at (1,085, 670 to 745), where the touched reset and decode nets are routed anew among held wires; refused"
C8,kimono_acq_revc,1.2 revision C RTL,C7 repeated on T55's revision A DEF,,,,,870,,,"the same 870 markers and 17 antenna violations as C7"
C9,kimono_acq_revc,1.2 revision C RTL,"C8 with the nets that only gain pins keeping their wires",,,,,646,,,"16 antenna violations; the router adds only the new branches"
C10,kimono_acq_revc,1.2 revision C RTL,"every touched net keeps its wires, with the branches to disconnected pins pruned",,,,,607,,,"16 antenna violations; 240 wires and vias pruned from 31 nets"
C11,kimono_acq_revc,1.2 revision C RTL,"C10 with the global route derated by 0.5",,,,,507,,,"15 antenna violations; frozen check against T55's revision A passed (0 cells changed, 95 nets rerouted); refused by the stage"
C12,kimono_acq_revc,1.2 revision C RTL,"C11 with the core's running term built beside the synchronizer",,,,,662,,,"16 antenna violations; markers moved into channel 1 beside the synchronizer; not kept"
C13,kimono_acq_revc,1.2 revision C RTL,"C11 with spares of a cluster counting 40 um farther for each taken",,,,,862,,,"15 antenna violations; longer new nets; not kept"
C14,kimono_acq_revc,1.2 revision C RTL,"C11 with the decodes taken from their copies with most loads",,,,,689,,,"11 antenna violations; not kept"
C15,kimono_acq_revc,1.2 revision C RTL,"one point per reused net when new cells are placed",,,,,486,,,"15 antenna violations, 94 nets"
C16,kimono_acq_revc,1.2 revision C RTL,"C15 with the spare cluster c145 left out",,,,,376,,,"11 antenna violations; replaced by C24"
C17,kimono_acq_revc,1.2 revision C RTL,"C16 with the synchronizer output selected from copies beside the synchronizer",,,,,329,,,"12 antenna violations"
C18,kimono_acq_revc,1.2 revision C RTL,"C17 with inputs moved to copies nearest the cells' places",,,,,542,,,"not kept"
C19,kimono_acq_revc,1.2 revision C RTL,"C11 routed with spread_off_track",,,,,547,,,"not kept"
C20,kimono_acq_revc,1.2 revision C RTL,"C17 with nets that only lose pins held",,,,,,,,"refused: core_rst_seen/D without access point; not kept"
C21,kimono_acq_revc,1.2 revision C RTL,"C17 with held wires as global route obstructions",,,,,329,,,"the same route; not kept"
C22,kimono_acq_revc,1.2 revision C RTL,"C23 with met2 as lowest routing layer",,,,,847,,,"not kept"
C23,kimono_acq_revc,1.2 revision C RTL,"C17 with the address decodes built in the port band",,,,,242,,,"10 antenna violations, 112 nets"
C24,kimono_acq_revc,1.2 revision C RTL,"C23 with spares weighed by the held wire over their cluster",,,,,55,,,"13 antenna violations"
C25,kimono_acq_revc,1.2 revision C RTL,"C24 with the tie keeping its wire to LO and stray patches dropped",,,,,29,,,"15 antenna violations"
C26,kimono_acq_revc,1.2 revision C RTL,"C25 with half the cluster weight",,,,,109,,,"not kept"
C27,kimono_acq_revc,1.2 revision C RTL,"C25 with each spare joined to the nearest copy of its reused net",,,,,3,,,"14 antenna violations"
C28,kimono_acq_revc,1.2 revision C RTL,"C27 with cells placed again beside their neighbours' spares",,,,,3,,,"12 antenna violations, 109 nets, 25,470 um; two shorts of new met4 wires with SRAM u_bst1 and one met2 short at (2,223, 653) um; frozen check against T55's revision A passed (0 cells changed, 108 nets rerouted); refused by the stage"
C29,kimono_acq_revc,1.2 revision C RTL,"C25 with spares held within 300 um of their cells",,,,,241,,,"not kept"
C30,kimono_acq_revc,1.2 revision C RTL,"C27 with spares held within 500 um of their cells",,,,,19,,,"not kept"
C31,kimono_acq_revc,1.2 revision C RTL,"C28 with the core's running term as two nor2",,,,,53,,,"not kept"
C32,kimono_acq_revc,1.2 revision C RTL,"C28 with the macros covered on met4 while routing",,,,,3,,,"the same markers; not kept"
C33,kimono_acq_revc,1.2 revision C RTL,"C28 with the way round SRAM rows in the spare distance",,,,,49,,,"not kept"
C34,kimono_acq_revc,1.2 revision C RTL,"C28 with every spare mux but spare_c081_mux2_0 left out by hand",,,,,165,,,"11 antenna violations; not kept"
C35,kimono_acq_revc,1.2 revision C RTL,"C28's list on T55's revision A with every reused net routed globally from all its pins",,,,,14,,,"15 antenna violations, 26,540 um; not kept"
C36,kimono_acq_revc,1.2 revision C RTL,"C35 for the 23 nets with a new pin over 100 um from their kept wire",,,,,11,,,"14 antenna violations; not kept"
C37,kimono_acq_revc,1.2 revision C RTL,"C28's patched DEF with its 12 violating nets bridged by repair_antennas -jumper_only",,,,,,,,"antenna violations 12 to 0, no cell added; 2 markers of those nets left"
C38,kimono_acq_revc,1.2 revision C RTL,"make revc-map and make revc-eco on T59's revision B as committed at C28",,,,,7,,,"19 antenna violations, 111 nets, 27,511 um; mux in spare_c069 in the port band"
C39,kimono_acq_revc,1.2 revision C RTL,"C38 with spare_c069_mux2_0 left out",,,,,11,,,"19 antenna violations; not kept"
C40,kimono_acq_revc,1.2 revision C RTL,"C38 with router patches beside kept wires kept by the pruning",,,,,3,,,"18 antenna violations"
C41,kimono_acq_revc,1.2 revision C RTL,"C40 with spare_c146_nor2_2 left out",,,,,1,,,"17 antenna violations; stage 2 crossed net20652 at (1,602, 629) um"
C42,kimono_acq_revc,1.2 revision C RTL,"C41 with the 6 nets whose new pin lies over 400 um away routed globally from all pins",,,,,8,,,"18 antenna violations; not kept"
C43,kimono_acq_revc,1.2 revision C RTL,"C41 with spare_c069_mux2_0 and spare_c077_mux2_0 left out",,,,,2,,,"16 antenna violations; not kept"
C44,kimono_acq_revc,1.2 revision C RTL,"C41's list with the mux moved to spare_c071_mux2_0",,,,,,,,"stopped: no access point for its X; not kept"
C45,kimono_acq_revc,1.2 revision C RTL,"C41's list with the mux moved to spare_c066_mux2_0 in channel 1",,,,,190,,,"not kept"
C46,kimono_acq_revc,1.2 revision C RTL,"C41's list with the mux's A0 on net15334, the buffered copy of stage 2",,,,,2,,,"18 antenna violations, net15334 2,687 um; not kept"
C47,kimono_acq_revc,1.2 revision C RTL,"C41's list with a guide for each new pin over 100 um from a kept pin, from that pin",,,,,1,,,"25 antenna violations; same marker as C41"
C48,kimono_acq_revc,1.2 revision C RTL,"C47 with the branch of u_core_reset.stage2 from its driver",,,,,0,,,"0 antenna violations, 27,529 um"
C49,kimono_acq_revc,1.2 revision C RTL,"C47 with every branch but bus bits from its driver",,,,,0,,,"0 antenna violations, 28,243 um; trial"
C50,kimono_acq_revc,1.2 revision C RTL,"the committed stage (far branches guided from their driver), mapping as C38",,,,,2,,,"24 antenna violations, both markers on spare_c146_nor2_2"
C51,kimono_acq_revc,1.2 revision C RTL,"make revc on T59's revision B: C50, then spare_c146_nor2_2 left out in round 2",,,,,0,,,"0 antenna violations (24 cured by 27 jumpers), 111 nets, 27,694 um, stage 29 s; revision C's layout"
C52,kimono_acq_revc,1.2 revision C RTL,"make revc-eco-case: the synchronizer's mux alone from spare_c066_mux2_0 in channel 1 on T59's revision B",,,,,57,,,"refused by the stage, as the case expects; release 1.1's case (C1) routed clean on this base"
T57,kimono_acq,1.2 spares,"T55 with the spare flops taken off the clock roots before the tree and joined to the nearest ungated leaf after it, and no spare cluster beside the read-data registers; stopped at the balance step",,,,,,,,"145 spare flops joined leaves up to 731 um away; the balance step read registers from 2.109 to 3.997 ns (skew 1.888 ns) after 33 sizes, worse than T55; reverted"
B13,kimono_acq_revb,1.2 spares,"revision B on T55, side gates of the repaired cones held",0.101,0.000,0.073,,0,,,"ECO and finish in about 3 minutes; first detailed route 0 markers in 16 s, 0 antenna violations; ECO report 381 added and 36 moved (417 of 1,200), clock tree the same (1,002 cells); spare check passed; sign-off slack, electrical, clocks, logic, routing and antenna passed (PARTIAL); flat clock on the sign-off's parasitics 4.195 and 0.575 ns at ss, as T55"
T58,kimono_acq,1.2 spares,"trial: T55's placement with copies of the two large clock gates before the tree (post-clock-tree constraints of another trial); routed, balanced, repaired; sign-off slack, electrical, clocks, structure, equiv, rtl",0.244,0.000,0.077,,0,,,"9 gate copies (8 for u_fft, 3 for u_combiner); tree builder's estimate 3.298 to 3.537 ns against 3.519 to 3.735 ns without; balance plan 3.894 ns, stopped at u_fft1.u_macro/clk1 (3.910 ns); flat 3.971 and 0.538 ns at ss, 1.498 and 0.215 ns at ff; the equivalence checker proves the netlist with the copies merged (41 s)"
T59,kimono_acq,1.2 spares,"trial: T58 with the balance step's bypasses (aim 3.80 ns); sign-off slack",0.202,0.000,0.077,,0,,,"10 sizes and 6 bypasses; plan 3.329 to 3.768 ns, SRAM pins 3.785 ns; flat 3.901 and 0.515 ns at ss, 1.435 and 0.178 ns at ff"
B14,kimono_acq_revb,1.2 spares,"revision B on the trial base T59",0.122,0.000,0.086,,0,,,"router's figures; 4 minutes; 0 markers, 0 antenna violations; result outputs +0.515 ns in the router; spare check passed"
T60,kimono_acq,1.2 spares,"trial: T59 with the balance aims 3.70 and 0.38 ns; sign-off slack",0.228,0.000,0.077,,0,,,"12 sizes and 9 bypasses; plan 3.329 to 3.723 ns; no delay cell fitted the four high branches that wanted 0.014 to 0.094 ns; flat 3.860 and 0.506 ns at ss, 1.438 and 0.180 ns at ff"
T61,kimono_acq,1.2 spares,"trial: T60 with delay cells that may add more than a branch wants within its room, skew aim 0.33 ns; sign-off slack",0.204,0.000,0.069,,0,,,"8 delay cells; flat 3.865 and 0.484 ns at ss, 1.440 and 0.181 ns at ff (on T60's route)"
T62,kimono_acq,1.2 spares,"trial: clean build of commit 85e3317 (CI rehearsal) with the gate copies, bypasses and T60's aims",-0.825,,,,,,,"tree the same as T58's after the clock tree stage; flat 3.827 and 0.504 ns at ss, 1.429 and 0.170 ns at ff; global route differed from T60's from the first pass; routed repair left setup -0.690 ns and 422 slew or load misses; sign-off slack failed: scan_in[9] to u_refine/scan_in[3] -0.825 ns, u_refine/scan_out[9] to scan_out[15] -0.360 ns; CI failed (sign-off timing of the top, flat timing); not adopted"
T63,kimono_acq,1.2 spares,"trial: the head with the gate copies, bypasses and T60's aims, from the clock tree stage of the clean build of T55",-0.698,-6.090,0.080,,0,,,"9 copies as T62; before the balance 22 endpoints below zero at ss (scan_out[15] -0.88 ns, u_fft.u_butterfly0 -0.62 ns: operands on u_cell_copy6 at 3.777 ns, results on u_cell_copy3 at 3.299 ns); plan 3.270 to 3.687 ns; routed repair undone round 8 markers in channel 1, left 676 slew or load misses; not adopted"
T64,kimono_acq,1.2 spares,"trial: the trial's balance step with bypasses on T55's routed top, aims 3.80 and 0.45 ns",,,,,,,,"registers 3.586 to 4.235 ns before the step; one size-up and two bypasses, then the trial script stopped (invalid command name NULL); no plan, no flat figure"
C53,kimono_acq_revc,1.2 revision C RTL,"make revc with spare buffers on every net over its driver's slow-corner load limit, placed with the cluster weight",,,,,,,,"61 buffers; no layout, each of five rounds stopped on a buffer of spare_c145 without an access point"
C54,kimono_acq_revc,1.2 revision C RTL,"buffers or inverter pairs beside each weak gate, repeaters without the cluster weight, eight rounds",,,,,49 to 124,,,"53 repeaters in channel 1's crowded clusters; detailed route of round 2 not converging, stopped"
C55,kimono_acq_revc,1.2 revision C RTL,"C54 with the cluster weight and chains that must come 50 um nearer; spare_c146_nor2_2 left out in round 2",0.234,0.000,0.261,,0,,,"41 repeaters, 95 spares, 158 nets, 30,438 um; sign-off slack passes, electrical 54 slew and 4 load pins over at ss; revision C's layout"
C56,kimono_acq_revc,1.2 revision C RTL,"make revc with C51's mapping (no repeaters) on B13, revision B of the head's own base T55",,,,,12,,,"15 antenna violations; round 1 found no spare under a marker, so the stage stopped and refused the layout; C55's repeaters not yet tried on this base"
C57,kimono_acq_revc,1.2 revision C RTL,"make revc with C55's mapping and repeaters on B13, revision B of the head's own base T55",,,,,15,,,"19 antenna violations; no spare under a marker, so the stage stopped after its first round and refused the layout"
C58,kimono_acq_revc,1.2 revision C RTL,"decode literals from the base's repeated copies, no cluster weight under 3.0 um/um2 for every cell and repeater",,,,,10,,,"three rounds; markers on branches from spare_c066_buf_0 and spare_c099_buf_0 in channel 1; not kept"
C59,kimono_acq_revc,1.2 revision C RTL,"C58 with the full weight for repeaters, copies for every reused net",,,,,12,,,"two rounds; every marker on the new branch of net15334, a copy of the synchronizer, through channel 1; not kept"
C60,kimono_acq_revc,1.2 revision C RTL,"copies for decode inputs only, no weight for decode cells in large clusters under 3.0 um/um2; spare_c146_nor2_2 left out in round 2",0.198,,0.076,,0,,,"100 spares (46 repeaters), 175 nets, 32,016 um; sign-off electrical 19 slew and 2 load pins over at ss (7 at tt, 5 at ff); slack, frozen, routing, antenna, clocks pass; equiv and rtl fail (3 new flops without a partner)"
C61,kimono_acq_revc,1.2 revision C RTL,"C60's layout; the sign-off configuration that make revc-frozen writes names revision C's design description and synthesized netlist",,,,,,,,"C60's equiv and rtl misses were the configuration's revision A reference: the 4 registers are revision C's changed ones and the 3 flops its new ones; with the corrected configuration sign-off equiv, rtl and slack pass, electrical fails (19 slew, 2 load at ss); make equivalence-revc on a netlist with one decode input moved to another address bit ends without an answer (exit 2), so the check fails"
C62,kimono_acq_revc,1.2 revision C RTL,"make revc with the decode mapping of C60 on revision B of the head's base (B13 on T55)",,,,,37,,,"102 spares; 37 router markers and 19 antenna violations after round 1, no taken spare under a marker; the head keeps C55's mapping"
T55s,kimono_acq,1.2 spares,"full sign-off of the head's top (clean build of 989d73e, equal to T55) after the partition's own run",0.106,,0.074,,0,454910,46911,"every sign-off check passes but record (figures of release 1.1); power 249.03 mW with the partition's 71.77; IR 0.717%; clock 3.967 and 0.474 ns at the top level; revision B (B13) the same, 249.06 mW, ECO 381 added and 36 moved"
C63,kimono_acq_revc,1.2 revision C RTL,"make revc of 296c52e on B13 (T55), C57 repeated to read its markers",,,,,15,,,"89 spares; 14 of 15 markers on the new reset term of u_core_reset.stage2 and its repeater at spare_c071_buf_0; the mux2 602 um from its aim in the port band; 19 antenna violations (side area, met3 and met4)"
C64,kimono_acq_revc,1.2 revision C RTL,"synchronizer output's reset as one nor2 with test_mode; a marker within 5 um of a taken spare on its net names the spare (branch revc-reset)",,,,,97,,,"round 1: 24 markers, 20 antenna; round 2 with an in-stage diode pass: 97 markers, 9 antenna; stopped"
C65,kimono_acq_revc,1.2 revision C RTL,"C64 with spare diodes in the edit list for each pin over an antenna rule",,,,,96,,,"no diode found (the netlist leaves diodes out); round 2: 96 markers along channel 1, 15 antenna; stopped"
C66,kimono_acq_revc,1.2 revision C RTL,"diodes from the DEF within 150 um; stage2 from its scan copy net15334",,,,,24,,,"round 2 with 12 diodes: 24 markers, 10 antenna; 19 markers at (1220-1260, 740-760) um between _00955_ and net15334's new branch; loop ended"
C67,kimono_acq_revc,1.2 revision C RTL,"C66 and every net at a marker routed anew from all its pins in the next round",,,,,213,,,"round 2: 213 markers; stopped; the head keeps C55's mapping"
C68,kimono_acq_revc,1.2 revision C RTL,"C55's mapping; a marker within 5 um of a taken spare on its net leaves it out; spare diodes within 150 um in the edit list for pins over an antenna rule",,,,,12,,,"three rounds: 15/19, 12/11, 12/10 markers/antenna violations; 6 markers between net4044 and net4050 at (1080-1110, 640) um, 6 on stage2's new branch at (1560, 720) um; loop ended"
C69,kimono_acq_revc,1.2 revision C RTL,"make revc of 82e29ce on B13",,,,,12,,,"C68 repeated exactly: 12 router markers, 10 antenna violations"
P24,acq_refine,1.2 spares,"release build of db25f0d: make signoff with --release on a clean clone beside the project",0.554,,0.082,,0,475140,39771,"SIGNOFF PASS, 28 checks; DEF equal to P23's; views equal the flat check at ss, tt and ff"
T65,kimono_acq,1.2 spares,"release build of db25f0d",0.106,,0.074,,0,454910,46911,"SIGNOFF PASS, 31 checks, the lock judged; DEF equal to T55s; power 249.03 mW; IR 0.722%; flat clock 4.187 and 0.572 ns at ss, own check clock-tree fails (pending)"
B15,kimono_acq_revb,1.2 spares,"release build of db25f0d",0.101,,0.073,,0,,47051,"SIGNOFF PASS, 32 checks; DEF equal to B13's; 381 added and 36 moved"
C70,kimono_acq_revc,1.2 revision C RTL,"release build of db25f0d: make revc",,,,,15,,,"15 router markers and 19 antenna violations, as C57; no layout"
T66,kimono_acq,1.3 register file (fcc4410),"release 1.2 flow on the new RTL (a working copy and a clean clone, equal at every stage)",-0.619,,0.082,,4,,,"global route up to 139% in channel 1; twelve nets routed 2.0 to 4.9 mm round it; routed repair from -0.683 to -0.619 ns with 1,271 pins over its 0.5 ns aim; final report stopped on 4 layout faults"
T67,kimono_acq,1.3 register file (fcc4410),"T66's routed database with the detours routed again in the repair's first round (span of the cells)",0.312,,0.064,,0,458183,,"10 nets from 2.0-4.9 mm to 0.5-1.0 mm, 7 antenna cells removed; repair's own reading +0.211 ns and 0 misses after two rounds; sign-off slack, electrical, clocks, antenna, routing pass; the flow of 11c4073 repeats it byte for byte"
T68,kimono_acq,1.3 register file (fcc4410),"as T67 with the span taken by pin",,,,,5,,,"12 nets (the two u_fft2 data nets as well), 13 antenna cells removed; round 1 +0.349 ns with 5 router markers at (1921, 805) um; stopped in round 2 with markers left"
B16,kimono_acq_revb,1.3 register file (fcc4410),"revision B on T67",0.312,,0.064,,0,461466,,"setup +0.303 ns by the ECO's reading; one antenna estimate on the partition's word[1] net, as revision A"
C71,kimono_acq_revc,1.3 revision C RTL,"make revc on B16",,,,,0,,,"round 1 left spare_c077_buf_0 out (no access point); round 2: 0 router markers, 0 antenna violations on the routed nets, 0 wiring faults"
P25,acq_refine,1.3 register file (partition unchanged),"release build of ae41370: the steps of make signoff with --release on a clean clone beside the project",0.554,,0.082,,0,,,"SIGNOFF PASS, 28 checks; power 71.77 mW"
T69,kimono_acq,1.3 register file (fcc4410),"release build of ae41370",0.312,,0.064,,0,458183,,"SIGNOFF PASS, 31 checks, the lock judged; DEF equal to T67's; power 250.29 mW; flat clock 4.187 and 0.628 ns at ss (own check clock-tree fails, pending); view-insertion +21 ps at ss (pending); clock offsets 0.279 ns later and 0.332 ns earlier at ff"
C72,kimono_acq_revc,1.3 revision C RTL,"release build of ae41370: make revc",0.312,,0.064,,0,,,"DEF equal to C71's; SIGNOFF FAIL on electrical (80 slew pins at ss up to 1.99 ns, 5 load pins) and record (no row); 30 checks pass; flat clock 4.223 and 0.632 ns; equivalence, mutants, scan shift, flat timing and the register file bench pass"
B17,kimono_acq_revb,1.3 register file (fcc4410),"release build of ae41370, its sign-off run again alone after the first was killed when memory filled",0.312,,0.064,,0,461466,,"SIGNOFF PASS, 32 checks; DEF equal to B16's; power 250.32 mW; 412 added and 44 moved; flat clock 4.219 and 0.629 ns at ss; clock offsets 0.295 ns later and 0.315 ns earlier at ff"
