run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,all,synthesis,,,,,,,144561,four lanes at 31992 and 55178 cells at one and two tables per pass; see 001-tables-per-pass
002,mvpbs_lane,synthesis,,,,,,6266,54485,TABLES_PER_PASS = 2; working tree on 2211a63
003,mvpbs_lane,placement,-68.7,-852.6,1.8,0.10,,6589,54299,TABLES_PER_PASS = 2 at 125.01 x 141.21 um; 46.8% utilization; see 002-lane-size
004,mvpbs_lane,synthesis,,,,,,3980,31992,TABLES_PER_PASS = 1; working tree on 5fc5653; outline 125.01 x 108.0 um
005,mvpbs_lane,placement,-82.9,-606.8,,0.10,,4271,32276,scan_en unbuffered (13.9 ns slew); see 003-scan-enable
006,mvpbs_hub,placement,-199.8,-30203.1,,0.10,,2892,18876,scan_en unbuffered (94 ns slew)
007,mvpbs_lane,placement,-97.1,-717.2,,0.10,,4286,32425,scan_en and test_mode free in the flow
008,mvpbs_hub,placement,-118.8,-31566.3,-4.8,0.10,,2876,18980,scan_en and test_mode free in the flow
009,mvpbs_hub,placement,-192.8,-103390.5,,0.10,,2884,18936,scan_en tree timed at 1 GHz (-144.7 ps); ten cycles from then on
010,mvpbs_lane,placement,-79.0,-588.4,,0.10,,4209,31562,lane_id to negative_count_e4; see 004-lane-placement
011,mvpbs_hub,placement,-123.8,-10856.6,,0.10,,2880,18749,lane_wr_data -98 ps; see 005-hub-placement
012,mvpbs_hub,placement,-497.7,-30659.0,-5.4,0.10,,2885,18516,lane write pins moved; gather register to four lanes' pins
013,mvpbs_lane,placement,-86.3,-639.1,0.9,0.10,,4209,31546,lane write pins moved; 42.0% utilization
014,mvpbs_lane,placement,57.5,0.0,39.9,0.10,,4229,31831,all groups met; 42.2% utilization
015,mvpbs_hub,placement,-133.5,-18860.3,10.9,0.10,,2349,15949,gather register to four lanes' pins; 39.3% utilization
016,mvpbs,placement,-12.8,-27.6,13.9,0.10,,609,4320,partitions as views from their placed databases; see 006-top-placement
017,mvpbs_hub,placement,17.3,0.0,11.0,0.10,,2568,17447,lane-facing budgets 400/450 ps and long nets buffered every 150 um; 42.9% utilization; see 007-placement-closure
018,mvpbs_lane,placement,57.5,0.0,39.9,0.10,,4229,31831,long nets buffered every 150 um: no change; 42.2% utilization
019,mvpbs,placement,-27.7,-28.2,14.5,0.10,,733,4737,partition views from runs 017 and 018; within 50 ps of the period; see 007-placement-closure
020,mvpbs_lane,clock tree,22.1,0.0,,,,4456,33895,SRAM clocks on the nearest ungated leaf; 290 ps clock slew at SS; 1347 hold buffers; hold not recorded; see 008-lane-cts
021,mvpbs_lane,clock tree,-3.5,-3.5,8.6,,,4638,36360,zero minimum input delays; far ungated sinks under own buffers; 3796 hold buffers; 74 ps clock slew at SS
022,mvpbs_lane,global route,-38.1,-39.5,1.5,0,,4638,36360,tree of run 021; no repair after the route; see 009-lane-global-route
023,mvpbs_lane,clock tree,18.5,0.0,8.6,,,4617,36086,ungated trunk trimmed; 3524 hold buffers; 140 ps skew at SS
024,mvpbs_lane,clock tree,6.5,0.0,9.7,,,4551,34409,every ungated register under a leaf buffer; HB cells for hold; 1831 hold buffers
025,mvpbs_lane,clock tree,6.5,0.0,9.1,,,4551,34396,one leaf buffer per SRAM; 29 ps clock slew at SS; 100 ps skew at SS; 1815 hold buffers; 45.4% utilization; see 008-lane-cts
026,mvpbs_lane,global route,13.9,0.0,9.9,0,,4558,34471,tree of run 025; -11.3 ps before repair; 36.5% on M2; see 009-lane-global-route
027,mvpbs_lane,detailed route,,,,0,9331,,,tree of run 025; stopped in the second router pass for the tree of run 031
028,mvpbs_hub,clock tree,,,-54.1,,,,,stopped by RSZ-0060 at 3770 hold buffers; trunk buffers regrouped under leaf buffers; 117 ps skew at FF; see 010-hub-clock-and-broadcast
029,mvpbs_hub,clock tree,-42.4,-68.7,7.0,,,3263,22850,leaf clusters of 10 um and 8 sinks; trunk left to the builder; 4549 hold buffers; 117 ps skew at SS; 54.2% utilization
030,mvpbs_hub,global route,,,,,,,,whole broadcast in a 17.3 um hub; still removing overflow after 42 of 50 extra iterations and stopped; see 010-hub-clock-and-broadcast
031,mvpbs_lane,clock tree,28.4,0.0,6.5,,,4618,34051,tree script of run 029; 1482 hold buffers; 111 ps skew at SS; 45.3% utilization
032,mvpbs_hub,global route,,,,6292,,,,broadcast split; high half pinned under lane 2; 74% of the overflow under lane 2; see 010-hub-clock-and-broadcast
033,mvpbs_hub,global route,,,,560,,,,high half under lanes 2 and 3; 10% of each layer held back; 560 after five iterations (17302 at 25%); not cleared in fifty and stopped
034,mvpbs_hub,clock tree,-5.9,,-22.7,,,3201,21926,hub 21.6 um high and channel 8.64 um; 4583 hold buffers; 132 ps skew at SS
035,mvpbs_lane,detailed route,14.0,0.0,2.7,0,0,,,tree of run 031; no router violation after the stubborn-tile passes; extracted with the platform's rules; no ECO needed
036,mvpbs_hub,global route,6.2,0.0,9.2,0,,3201,21803,"no overflow after three iterations (M4 66%, M2 57%, M6 57%); tree without its non-default rule; -57.5 ps setup before repair; 41.4% utilization"
037,mvpbs_lane,sign-off,14.0,0.0,4.1,0,0,4554,,"whole run; routing, drc and lvs clean once the patches are kept; misses: scan_out port buffers, IR 0.51%/0.72%, control mutants; see 011-lane-route-and-signoff"
038,mvpbs_hub,detailed route,-77.2,,-10.9,0,0,3247,,router passes 9042 1430 944 38 2 2 0; extracted slack not repaired (the ECO stage passes the database on)
039,mvpbs_hub,sign-off,-70.4,,-10.6,0,0,3247,,"whole run; DRC, LVS, routing, IR and gate-level benches pass; misses: 11 broadcast outputs, enable and test_mode slew, clock slew 82 ps at TT, scan_out buffer; 14.3 mW"
040,mvpbs,placement,-442.5,,,,,1219,7725,"partitions' routed views; top clock tree: 700 ps from partition clock pins to the latest top register, 1743 hold buffers; input paths -442.5 ps at SS"
041,mvpbs,global route,,,,,,,,tree of run 040; five congestion iterations and a second round with the clock rule dropped did not finish in 15 minutes and were stopped; see 012-hub-route-and-top-tree
042,mvpbs,clock tree,-411.4,,0.3,,,,,words 0 and 1 above lane 0; two-column supply stacks; axi_clk root chain of 34 buffers (951.5 against 960.3 ps at SS); 963 hold buffers; the misses are functional-mode scan paths; see 013-top-route
043,mvpbs,global route,,,,,,,,M8 at zero capacity above M7; stopped after 16 extra iterations; diagnostic routes of three iterations in 013-top-route
044,mvpbs,clock tree,-119.6,,-20.7,,,,,controls at the notch's inner corner; functional-mode scan setup false; 1152 hold buffers
045,mvpbs,clock tree,-81.3,,-56.3,,,,,no rows beside the row's lanes; axi_clk chain evened between SS and FF (884/894 and 541/561 ps); hold -56.3 ps at SS after legalizing 1146 hold buffers; global route stopped after 26 iterations
046,mvpbs,global route,,,-9.4,14008,,,,hub channel 10.8 um; M7 with no capacity held back; 50 extra iterations in 64 minutes; repair on global-route parasitics stopped at its first endpoint (-1266 ps)
047,mvpbs,global route,-113.9,,-16.9,5910,,,,five extra iterations; no repair at global route (the ECO stage repairs); M6 3528 and M7 1891 overflow
047,mvpbs,detailed route,,,,,611,,,tree and global route of run 047; 6231 violations after the first pass and 611 after ten; still running at the record
048,mvpbs_hub,ECO,-18.9,,0.6,0,0,,,incremental global route of the touched nets: 203 new nets left without wires (sign-off lvs and parasitics); superseded
049,mvpbs_hub,ECO,-26.2,,4.6,0,0,3278,,two rounds: -77.2 to -45.4 to -26.2 ps setup at SS; hold -10.6 to +4.6 ps at FF; slew pins 128 to 1; 233 cells added
050,mvpbs_hub,sign-off,-18.1,,4.6,0,0,3278,,whole run: DRC LVS routing IR power gatesim pass; misses: 2 broadcast outputs -18.1 ps; fac_en -4.3 ps; 1 slew pin; clock slew 89.5 ps at TT; 14.3 mW
051,mvpbs,global route,-91.9,,10.2,0,,,,rebuilt from the floorplan on the two-round hub views; partitions' M6 obstruction shown to the global router as routing obstructions (flow/transition.tcl); no overflow after 6 extra iterations; repair at global route; in_valid into the hub -91.9 ps
052,mvpbs,global route,-4.5,,10.1,0,,,7720,tree with the hub's clock pin 90 ps later at SS (4 buffers); 1373 hold buffers at the tree; repair at global route; tree and global route on 4 threads
053,mvpbs_lane,sign-off,14.0,,4.1,0,0,4554,,whole run again with signoff 1.6d on the views of run 037: OPEN; misses as listed (scan_out port buffers; IR 0.51%/0.72%; control mutants 13 of 20)
054,mvpbs_hub,sign-off,-18.1,,4.6,0,0,3278,22660,whole run again with signoff 1.6d on the views of run 049: OPEN; misses as listed; lane and hub scan shift (icarus) and four-state runs on their final netlists pass
055,mvpbs,detailed route,,,,,0,,,tree and global route of run 052; violations by pass 3372 418 251 5 0; 33 minutes on 8 threads; 384064 um of wire and 98753 vias; no antenna violation by the technology LEF's rules
056,mvpbs,ECO,-7.2,,5.5,0,0,,,one round on run 055's routed database: -53.5 ps (22 endpoints) to -7.2 ps (in_valid) at SS; hold -5.2 to +5.5 ps at FF; 24 cells added; 3 resized; 74 nets rerouted; 2 slew pins left; 32 minutes; superseded by 059
057,mvpbs,sign-off,31.6,,1.1,0,24569,1230,7719,whole run of 056: slack passes at every corner in both modes; 7 nets on M8 from the ECO's detailed route; DRC markers all in the supply grid's via arrays; IR 8.67% VDD 20.20% VSS; clock slew 141.7 ps at TT on 98 pins; 190.4 mW
058,mvpbs,sign-off,,,,,,,,ir alone on 056 with feed points along each strap under a pad: 7.57% VDD; 18.67% VSS
059,mvpbs,ECO,,,,0,0,,,again on run 055 with the detailed route held to M7 and chain 12's scan ports on axi_clk: round 1 as 056 (24 cells; 74 nets; 0 router violations); round 2 crashed in repair_timing (signal 11); round 1's database kept; final and GDS
060,mvpbs,sign-off,31.7,,1.1,0,24569,1230,7719,whole run of 059 with --record: OPEN; misses as listed (supply-grid DRC; IR; gated clock slew at TT; 2 slew pins); slack; routing; structure; crossings; constrained; lvs and gatesim pass
061,mvpbs,flat timing,-60.4,-309.8,-24.4,,,,,flat sta on every level's final netlist and sign-off parasitics: func SS setup -60.4 ps (hub broadcast into lane 0); func FF hold -24.4 ps and shift FF hold -25.8 ps (credit inputs into the hub); shift SS passes; the tight-uncertainty case fails as expected
062,mvpbs_lane,mutants,,,,,,,,the unit's bench alone: control 13 of 20 and all 27 of 30; survivors only widen SRAM or clock-gate enables; see 015-lane-enables
063,mvpbs_lane,mutants,,,,,,,,with the lane's own bench as an extra bench: control 16 of 20 and all 28 of 30; coverage 100% lines and branches; see 015-lane-enables
064,mvpbs,view timing,-68.8,,-16.3,,,,,views of run 060 written again with the derates and tables on input slew (flow/abstract.tcl): the top on views reads func SS setup -68.8 ps and FF hold -16.3 ps against flat -60.4 and -24.4; path bc_high to lane 0 within 2.0 ps of flat; see 016-views-and-flat-timing
065,mvpbs,floorplan,,,,,0,,,grid alone on the outline at freeze (414.72 x 276.48 um); the kit's deck on M5 to M9: 0 markers in judged rules (24569 in run 060) with 78 nm cuts in six rows under M8; partition stacks at 98 nm in four columns; partial stacks removed; M9 2.0 um every 6 um; see 017-top-outline-and-grid
066,mvpbs,global route,-674.8,-4360.5,,0,,,9155,on the outline at freeze with the views of runs 053 and 054 written again: no overflow; ingress into the hub -674.8 ps from buffers legalized 230 um away for the views' 320 ps slew limit; gated clock slew 94.1 ps at SS; detailed route stopped; see 017-top-outline-and-grid
067,mvpbs_lane,detailed route,,,,0,0,4628,,outline 125.01 x 105.84 um: 1530 hold buffers at the tree (1815); global route +5.8 ps after repair; 0 violations in 42 minutes; 46.6% before the ECO stage; the ECO stage stopped three times on DRT-1231 at times3_e4[396]_reg/D; see 018-lane-outline-rebuild
068,all,revision 2 bench,,,,,,,,signoff/rev2 lock; design and bench pass at every level: lane and hub 6 runs; top 11 runs with rounding and overrun; cycles_per_acc 1024; the base's make test passes beside it; see 019-revision-2
069,mvpbs_lane,revision 2 synthesis,,,,,,3937,31766,flow synthesis of the patched copy: base 31679 cells and 3469 flip-flops; revision 2 3380 flip-flops; mvpbs_round alone 106 cells; stage into E6 arrives at 574.8 ps against 464.8 ps (sta at SS; ideal clock; no wires)
070,mvpbs,revision 2 synthesis,,,,,,450,3194,own logic of the patched copy: base 3179 cells and 854 flip-flops; revision 2 855 flip-flops
071,mvpbs_lane,revision 2 mutants,,,,,,,,first 21 of 30 (FAIL) and 13 of 20; with boundary accumulators 27 of 30 and 13 of 20 (the base's open row); coverage 100% of lines and branches
072,mvpbs,revision 2 mutants,,,,,,,,first 27 of 30 and 20 of 20; with rotated boundary accumulators 29 of 30 and 20 of 20; the survivor is unreachable in revision 2; coverage 100% of lines and 99.4% of branches
073,mvpbs_hub,clock tree,7.4,,,,,,,the hub's own tree (a trunk along the strip to eight taps; leaves of at most 12 registers; gated leaves as clones of their gate): 319 to 348 ps at SS; port registers within 17 ps of the mean; clock-pin slew 46.4 ps at SS; fac_en +7.4 ps; 2461 hold buffers with 20 ps minimum input delays (4583 in run 049); see 020-hub-tree
074,mvpbs_hub,global route,-215,,,387,,,,hub 17.28 um high for 50%: 48.1% at the tree; 387 overflow after 50 iterations; does not route; see 020-hub-tree
075,mvpbs_hub,global route,-152.8,,,2481,,,,17.28 um with the body tap sets fenced: 48.3% at the tree; 2481 overflow around the fence; does not route; the hub stays 21.6 um high at 38% of its core; see 020-hub-tree
076,mvpbs_lane,revision 2 mutants,,,,,,,,with the patched lane bench as extra bench: 28 of 30 and 16 of 20; coverage 100% of lines and branches; signoff/rev2 lock; design and bench pass again at every level; see 019-revision-2
077,mvpbs_hub,detailed route,,,,0,0,,,the hub on its own tree (run 073) at 21.6 um: violations 7962 to 0 in seven passes; 19.5 minutes on 6 threads; see 021-hub-route-and-signoff
078,mvpbs_hub,ECO,6.5,,7.9,0,0,2952,19730,one round on run 077's database (a second stops on EST-0104 in repair_design): -32.5 ps (30 endpoints) and 1137 slew/cap pins to +6.5 ps at SS; 11 slew pins at FF on clock gate clone test inputs; final and GDS; 38.43%; see 021-hub-route-and-signoff
079,mvpbs_hub,sign-off,,,,,,,,partial sign-off of run 078: mean clock arrival 371 ps at SS and 249 ps at FF on sign-off's extraction; see 021-hub-route-and-signoff
080,mvpbs_hub,ECO,-109.4,,,,,,,a buffer for each tap's clock gate clones on test_mode: the routed hub read -109.4 ps at SS and the ECO's detailed route stopped on DRT-1231; not kept
081,mvpbs_hub,sign-off,4.6,,6.0,0,0,2952,19730,whole run of 078 with --record: OPEN on electrical alone (11 test-input slew pins at FF up to 0.332 ns); DRC; LVS; IR 0.31%; equivalence; bench; mutants; clocks (skew 30 ps; slew 34.3 ps at TT); slack pass; 12.3 mW
082,mvpbs_hub,rebuild,,,,,,,,the hub rebuilt from the committed scripts on 6 threads gives run 078's DEF; netlist and SPEF byte for byte apart from the SPEF's date
083,mvpbs_hub,ECO,-27.9,,-5.8,,0,,,one round on run 077's database with the neighbours of changed cells rerouted too: 3656 nets rerouted (3486 untouched neighbours); -27.9 ps (17 endpoints) at SS; hold -5.8 ps at FF; 9 slew pins at SS; not kept; see 022-eco-reroute-and-top-clock
084,mvpbs_hub,sign-off,4.6,,6.0,0,0,2952,19730,ECO stage on touched nets only gives run 078's DEF and database byte for byte; whole run again: OPEN on electrical alone (11 clock-gate test inputs up to 0.3317 ns at FF); scan shift and four-state pass; utilization 38.43% (listed)
085,mvpbs_lane,ECO,,,,,,,,one round on run 067's database: 5 slew buffers and 1 hold buffer; 12 nets; detailed route stopped on DRT-1231 three times (times3_e4[396]_reg/D; then g_tree[1].sum_e5[4]_reg/SI and g_tree[0].sum_e5[4]_reg/SI after the failing cell's nets were rerouted); repair saw no setup violation on estimates against -14.1 ps extracted; see 022-eco-reroute-and-top-clock
086,mvpbs,clock tree,-67.3,,,,,,,by hand on the views of run 053 (old lane outline) and the hub of run 084: ingress words 2 and 3 unbuffered (placement input +42.3 ps); leaf clock buffers split to 20 um groups (clock-pin slew 36.4 ps at SS; 94.1 in run 066); hub inputs -67.3 ps at the tree without the hub's 80 ps; global route not judged (lane and hub pins no longer aligned)
087,mvpbs,global route,-5.7,,-65.3,0,,,,by hand on provisional lane views (run 067's routed database before its ECO stage) and the hub of run 084: placement input +35.7 ps; partitions aligned to the top's mean arrival (hub 4 and lanes 2 to 6 delay buffers); clock-pin slew 39.0 ps at SS; 0 overflow after 24 extra iterations; SS -5.7 ps after repair; FF hold -65.3 ps on the held ingress nets (released after the tree since; -10.8 ps at the tree); see 022-eco-reroute-and-top-clock
090,mvpbs_lane,revision 2 base timing,14.0,,3.8,,,,,eco/rev2/report.tcl on a development copy of run 053's lane: stage into E6 213.3 ps at SS; see 019-revision-2
091,mvpbs_lane,revision 2 ECO stage,,,,,0,,,development copy of run 053: 132 cells added and 192 removed; 3382 nets routed in seven passes to 0 violations; 78 minutes on 4 threads; see 019-revision-2
092,mvpbs_lane,revision 2 repair,-25.3,,-8.4,,,,,flow/eco.tcl on run 091 with the new nets unannotated (each named as its cell); detailed route stopped from outside; no database; see 019-revision-2
093,mvpbs_lane,revision 2 final,-135.6,-266.1,3.8,,,,,run 091 with new nets renamed; flow/final.tcl without repair: E6 -15.7 ps and origin_request_reg -135.6 ps at SS; sign-off equiv and rtl pass by proof; frozen and goals pass with the E6 tree excepted; scan shift passes (chains 1738 and 1642); see 019-revision-2
094,mvpbs,revision 2 ECO edit,,,,,,,,development copy of run 060: edit and legalization only (no hub views): 13 cells added; see 019-revision-2
095,mvpbs_lane,revision 2 repair,-12.7,,,,,,,flow/eco.tcl on run 093's routed database: 16 setup endpoints at -135.6 ps to one at -12.7 ps (origin_request_reg) on its estimates; 12 resized and 3 added; detailed route at 1311 violations after one pass when its 50-minute time-out stopped it; see 019-revision-2
088,mvpbs_lane,ECO,,,,,93,,,one round on run 067's database with every net routed again after DRT-1231 at times3_e4[396]_reg/D: 9272 violations to 93 by the fourth pass and 93 to the 64th (M1 and M2 spacing between the rails and the clock tree's root nets); then EST-0104 in the round's extraction; database deleted by make; see 022-eco-reroute-and-top-clock
100,mvpbs_lane,revision 2 base timing,,,,,,,,scratch session on the development base (run 053's lane) with its SPEF: tree 1 bits 40 and 44 to 46 at 978 to 986 ps at SS against 901 ps for bits 0 to 39; rd_addr bits 0 to 4 and 6 behind an HB4xp67 hold buffer and 5 and 7 behind the input buffer alone; see 019-revision-2
101,mvpbs_lane,revision 2 edit estimate,,,,,,,,scratch sessions of edit and legalization with placement estimates (clock latencies 20 to 60 ps above extracted): run 091's edit -156.3 ps at origin_request_reg against -135.6 extracted; HB4xp67 and HB1xp67 chosen over HB4xp67 and HB3xp67 for the mark's hold; see 019-revision-2
102,mvpbs_lane,revision 2 ECO stage,,,,,0,,,development copy of run 053: decode at the rd_addr ports with two hold buffers and a NOR and NAND OR; 166 cells added and 192 removed; 4896 nets routed in five passes to 0 violations; 63.9 minutes on 4 threads; see 019-revision-2
103,mvpbs_lane,revision 2 final,16.7,0.0,3.4,,,,,run 102 with flow/final.tcl without repair: origin_request_reg +21.7 ps and E6 +34.4 ps at SS; mark hold +23.2 ps at FF; whole-lane hold 3.4 ps on the base's wr_data[28] path; eco_cells 166 added 0 moved 0 resized; see 019-revision-2
104,mvpbs_lane,revision 2 sign-off,,,,,,,,run 103: lock and design pass; equiv and rtl pass by proof; frozen and goals pass (eco_cells=166); see 019-revision-2
105,mvpbs_lane,revision 2 scan shift,,,,,,,,run 103's netlist: scan shift passes in icarus with chains 1737 and 1643; see 019-revision-2
096,mvpbs_lane,ECO,,,,,,,,run 067's database with no estimator source and decap and fill ahead of the router: 6 cells added; DRT-1231 at times3_e4[396]_reg/D again; stopped in the in-session route of every signal net; see 023-eco-route-apart
097,mvpbs_hub,ECO,-37.0,,-4.6,,93,,96,run 077's database as run 096: 96 added and 21 resized; DRT-1231 at a term register's SI; every signal net routed again in the session stayed at 93 markers from the fifth pass to the 64th; not kept; see 023-eco-route-apart
098,mvpbs_lane,ECO,8.7,,3.6,0,0,,,run 067's database: 5 slew buffers and 1 hold buffer; DRT-1231 at times3_e4[396]_reg/D; routed again whole in sessions of their own (pin access and global route 4 minutes; detailed route 0 violations in 37 minutes); SS +8.7 ps and FF hold +3.6 ps; 8 slew pins at SS and 17 at FF (one net up to 349.9 ps); see 023-eco-route-apart
099,mvpbs_hub,ECO,6.5,,7.9,0,0,,,run 077's database: the first route as in run 078; database equal to run 078's byte for byte (sha256 4fd982bd); hub final and views unchanged; see 023-eco-route-apart
112,mvpbs_lane,sign-off,8.7,,3.6,,0,4630,34136,run 098 through final and views by make; sign-off FAIL on ir (VSS 0.671% at a top-row leaf buffer; VDD passes) and electrical (17 pins at FF on net4455) and record (new core area); every own check passes; utilization 46.64%; scan outputs buffered; see 023-eco-route-apart
113,mvpbs_lane,ECO round 2,,,,,,,,scratch: a second round on run 098's database with the placement source: repair_design found the slew violation and inserted nothing; 2 hold buffers; stopped in its route
114,mvpbs_lane,ECO round 2,,,,,,,,scratch: the same with no estimator source: the same result; stopped
111,mvpbs,global route,-1.4,,-40.9,0,,,,"make on run 112's lane views and run 084's hub: placement clk -58.6 ps; tree 923 hold buffers, clock-pin slew 37.2 ps at SS, hub 4 and lanes 2 to 6 alignment buffers; global route 0 overflow after 27 extra iterations; setup repair to -1.4 ps; hold repair on 514 ingress endpoints (-40.9 ps at FF) at one buffer in two minutes, stopped; see 023-eco-route-apart"
118,mvpbs,clock tree,,,-60.4,,,,,scratch on run 111's tree database with placement estimates: u_hub/in_data[193] -60.4 ps at FF (hub view hold 166.3 ps); constraints read after the estimates -71.8 ps and 539 endpoints; see 023-eco-route-apart
115,mvpbs_lane,ECO round 2,,,,,,,,"scratch on run 098's database with the far loads of net4455 behind a buffer midway (42 of 47 loads beyond 30.2 um): the incremental route stopped on DRT-1231 at times3_e4[396]_reg/D again, on a database routed apart; the whole reroute was cut off by the run's 2-hour time-out; see 023-eco-route-apart"
116,mvpbs_lane,revision 2 ECO stage,,,,,,,,"on run 112's base: 166 added and 192 removed; the detailed route stopped on DRT-0222 at clkbuf_4_1_0_clk_e6/Y, a net left with its driver alone"
117,mvpbs_lane,revision 2 ECO stage,,,,,,,,the same with that net's wire removed: DRT-0222 again; the net is now removed
120,mvpbs,clock tree,,,-40.9,,,,,scratch on run 111's tree database: hold at u_hub/in_data[193] at FF with the clock wires timed as M7 +32.5 ps; M5 +7.5 ps; M4 -1.0 ps; M3 -30.8 ps; platform RC -59.0 ps; global route -40.9 ps; see 023-eco-route-apart
122,mvpbs,clock tree,,,15.5,,,,,scratch copy of the tree stage on run 111's placement with reports around its hold repair: u_hub/in_data[193] +15.5 ps at FF in the stage's session (hub clock pin 335.3 ps) against -60.4 ps in a new session; see 023-eco-route-apart
121,mvpbs,global route,-45.3,,10.1,0,,,,"make with the top's post-tree clock RC on M3: tree 1088 hold buffers, hub 2 and lanes 3 to 4 alignment buffers, clock-pin slew 39.1 ps at SS; global route 0 overflow; about 100 hold buffers; SS setup -45.3 ps on 18 ingress endpoints into the hub (reference register at 897.9 ps, hub pin at 451.4 ps); detailed route started; see 023-eco-route-apart"
119,mvpbs_lane,revision 2 ECO stage,,,,,,,,"on run 112's base with single-driver nets removed: 166 added; the detailed route stopped on DRT-1231 at times3_e4[396]_reg/D, and the retry after that cell's nets lost their wires was stopped at the end of the session"
130,mvpbs_lane,grid estimate,,,,,,,,flow/grid_drop.tcl on run 112's final database and sign-off instance power at 0.63 V with the partition grid: VSS 4.23 mV (0.671%) at clkbuf_leaf_regs_22 and VDD 3.08 mV (0.490%) at the clk_e1 tree buffers; as sign-off; see 024-lane-channel-supply
131,mvpbs_lane,grid estimate,,,,,,,,the same with flow/pdn_lane.tcl (M5 pairs every 2.7 um): VSS 1.84 mV (0.293%) at clkbuf_leaf_regs_22 and VDD 1.73 mV (0.274%); channel-end straps alone gave VSS 3.04 mV (0.482%); see 024-lane-channel-supply
132,mvpbs_lane,global route,,,,0,,,,scratch global route and pin access on run 112's tree database with each grid: no overflow; M3 38.4% and M5 12.3% on the partition grid against 38.9% and 14.9% on the half pitch; no pin without access point; see 024-lane-channel-supply
133,mvpbs_lane,final,13.5,0.0,4.3,0,0,,,make views and GDS on flow/pdn_lane.tcl from run 112's netlist on 5 threads: tree 1600 hold buffers and clock-pin slew 33.1 ps; global route +7.3 ps at SS with no overflow; detailed route 0 violations in 69 min; the ECO stage added 3 buffers and its incremental route ended clean without DRT-1231 in 43 min; supply pins unchanged and 895 of 997 signal pins moved by up to 0.672 um; see 024-lane-channel-supply
134,mvpbs_lane,sign-off,13.5,,2.0,,0,4638,34228,make signoff-mvpbs_lane: FAIL only on the pending rows of the VSS drop and of the slew under which nothing failed; ir VSS 0.294% (1.85 mV) and VDD 0.249%; no slew pin; record within 2%; own checks pass with utilization 46.72%; see 024-lane-channel-supply
135,mvpbs_lane,sign-off,13.5,,2.0,,0,4638,34228,run 133's database signed off again with the seven lane pending rows removed and --record: SIGNOFF PASS with 27 checks passed; ir VSS 0.294% and VDD 0.249%; runs/signoff.csv renewed; see 024-lane-channel-supply
140,mvpbs_lane,revision 2 ECO stage,-34.4,,-0.2,0,0,,,on run 112's base copied with its hash files (no base stage ran): 166 added and 192 removed; the incremental route of 4423 nets stopped on DRT-1231 at times3_e4[396]_reg/D in its third pass after 71 minutes; routed again whole (global route 0 overflow in 7 minutes; detailed route 9090 to 0 violations in seven passes); 186.1 minutes on 3 threads; SS -34.4 ps at scan_out[1] behind a scan hold buffer and -13.2 ps in E5 behind wire4456; 21 slew pins at SS and 28 at FF; see 025-revision-2-lane
141,mvpbs_lane,revision 2 repair,-34.4,,-0.2,,,,,flow/eco.tcl by make on run 140: 6 setup endpoints at SS; signal 11 in the first setup move (UnbufferMove into grt::GlobalRouter::getPinGridPositions); no database written; see 025-revision-2-lane
142,mvpbs_lane,revision 2 repair,,,,,,,,scratch: run 141's repair with the guides of all 34938 nets cleared in the session: the same crash; see 025-revision-2-lane
143,mvpbs_lane,revision 2 repair,,,,,,,,scratch on run 140's extraction: res_data +86.3 ps at SS and +36.8 ps at FF; origin +55.7 ps and +20.5 ps; repair without buffer removal crashed in the first upsizing (GRouteDbCbk into GlobalRouter::addDirtyNet); see 025-revision-2-lane
144,mvpbs_lane,revision 2 repair,,,,,,,,scratch: run 140's database written without guides and read in a new session: the same crash as run 141; see 025-revision-2-lane
145,mvpbs_lane,revision 2 ECO cells,,,,,,,166,checks/eco_cells.py on run 140's database against run 112's: PASS 166 added 0 moved 0 resized; 192 removed; see 025-revision-2-lane
146,mvpbs_lane,revision 2 sign-off,,,,,,,,signoff/rev2/mvpbs_lane.toml with --only lock design bench and size: PASS each (bench 9 of 9; 1024 cycles per accumulator; synth_cells 31762); every check on the final database not run; see 025-revision-2-lane
147,mvpbs_lane,revision 2 repair,-33.0,,,,,,,scratch: run 140's database with placement estimates for every net: 1 setup endpoint; the first move crashed as in run 141; see 025-revision-2-lane
148,mvpbs_lane,ECO repair,8.7,,,,,,,scratch: run 112's final database with its SPEF and a setup margin of 30 ps (15 endpoints): the first setup move crashed in grt::GlobalRouter::getPinGridPositions as in run 141; see 025-revision-2-lane
149,mvpbs_lane,revision 2 repair,6.8,,-0.2,,,,,scratch: run 140's database with a global route of every net ahead of run 141's repair: setup repair finished (1 buffer; 1 upsized; 1 pin swap); SS +6.8 ps at scan_out[0] on estimates for the touched nets; hold not repaired; see 025-revision-2-lane
150,mvpbs_lane,ECO repair,12.8,,,,,,,scratch: run 133's 5_2_route.odb from flow/route_detail.tcl with its extraction and the repair stage's commands without repair_design and with a setup margin of 30 ps (14 endpoints): signal 11 in grt::GlobalRouter::getPinGridPositions as in run 141; see 027-revision-2-lane-base-133
151,mvpbs_lane,revision 2 repair,6.8,,,,,,,scratch on run 140's database: repair_timing takes detailed-route parasitics once every net has wires; with one wire removed or the guides loaded or a global route of every net ahead (eco/rev2/repair.tcl) the setup repair finishes at +6.8 ps on estimates where the commands as they are crash; the edit alone on run 112's base removes hold4061 with res_data[29]_reg; see 027-revision-2-lane-base-133
152,mvpbs_lane,revision 2 ECO stage,17.8,,3.6,0,0,,,on run 133's base copied with its hash files (no base stage ran): 166 added and 192 removed; 4393 nets routed incrementally in seven passes (4187 to 0 violations) without DRT-1231; 59.0 minutes on 4 threads; 0 slew or capacitance pins; see 027-revision-2-lane-base-133
153,mvpbs_lane,revision 2 final,17.8,0.0,4.6,,0,,,repair through eco/rev2/repair.tcl found no violation and passed the database on; final stage and GDS and views; eco_cells PASS 166 added 0 moved 0 resized (192 removed); res_data +49.5 ps at SS and +52.2 ps at FF; origin +72.4 ps and +23.1 ps; scan_out[1] +108.9 ps; see 027-revision-2-lane-base-133
154,mvpbs_lane,revision 2 sign-off,17.0,,3.6,,0,4547,34202,signoff/rev2/mvpbs_lane.toml on run 153: FAIL on electrical (port_buffers: 8 rd_addr ports meet the mark's decode with no buffer) and record (no row for mvpbs_lane-rev2); 28 checks pass; ir VSS 0.294% and VDD 0.246%; mutants 28 of 30 and 16 of 20; eco_cells 166; see 027-revision-2-lane-base-133
155,mvpbs_lane,revision 2 repair,32.2,,,,,,,scratch on run 152's database with a setup margin of 30 ps (10 endpoints): the repair stage's commands crash in the first move; with eco/rev2/repair.tcl's global route ahead the setup repair upsizes 7 cells (+32.2 ps on estimates) and the hold repair adds 2 hold buffers; see 027-revision-2-lane-base-133
156,mvpbs_lane,revision 2 ECO stage,18.1,,4.1,0,0,,,make on run 133's base with a BUFx2 at each rd_addr port ahead of the mark's decode (no base stage ran): 174 added and 192 removed; 4478 nets routed incrementally in five passes (4320 to 0 violations) without DRT-1231; 68.3 minutes on 4 threads; repair found no violation and passed the database on; see 027-revision-2-lane-base-133
157,mvpbs_lane,revision 2 final,18.1,0.0,4.6,,0,,,run 156's final database: eco_cells PASS 174 added 0 moved 0 resized (192 removed); res_data +47.0 ps at SS and +53.6 ps at FF; origin +52.6 ps and +23.2 ps; whole lane 18.1 ps and 4.1 ps; sign-off (run 158) running; see 027-revision-2-lane-base-133
123,mvpbs,detailed route,-117.3,,-0.8,,6,,,make from run 121's global route (8 threads): 64 passes in 110 min left 6 violations (2 shorts with u_hub at its left end on net345 and net6270; 4 M7 spacing between res0_data[5] and a VSS strap) around the result ports' buffers in the gap left of the hub; the ECO stage read SS setup -117.3 ps (38 endpoints) and 157 slew/cap pins; its repair left -44.6 ps at u_hub/in_data[73] (25 endpoints) with 173 cells added; its route stopped on DRT-1231 at u_sequencer.fac_data[115]_reg/SE and the whole reroute was stopped in its first detailed pass; see 026-top-ingress-and-result-ports
124,mvpbs,global route,-34.7,-34.7,8.5,0,,,7763,by hand (4 threads) on run 112's lane views and run 084's hub: result ports held from port buffering; global route with -resistance_aware -critical_nets_percentage 10; placement clk +42.3 ps (run 121 -58.6); tree 1094 hold buffers; global route 4:32 and 419216 um; 268 hold buffers; one setup endpoint left (in_valid; the hub's clock pin at 376.9 ps at SS on the route against 497.1 ps on M3's RC); see 026-top-ingress-and-result-ports
125,mvpbs,global route,,,-21.9,0,,,,run 124 from the tree on with the alignment on M5's clock RC: hub clock pin 4 delay buffers; tree 979 hold buffers and setup -5.0 ps; global route 0 overflow and 418413 um with no setup violation; its hold repair (224 endpoints) was stopped at 122 buffers with -5.8 ps left
126,mvpbs,global route,-0.4,-0.4,,0,,,,"by hand (7 threads) from the floorplan on the lane of run 133 and run 084's hub, flow of 473ca47: placement clk +42.1 ps; tree 1591 hold buffers; global route 0 overflow and 423216 um; after setup repair -0.36 ps at in_valid (1 endpoint); hold repair (179 endpoints) still running at the end of the session; run 084's hub has its pins where run 112's lane had them"
127,mvpbs_hub,final,-28.2,,5.0,,0,,,"make views-mvpbs_hub gds-mvpbs_hub on the lane of run 133 (8 threads), since the hub places its pins from the lane's floorplan: floorplan to detailed route in 30 minutes with 0 router violations; routed SS setup -78.2 ps (115 endpoints) and 1237 slew/cap pins, FF hold +8.2 ps; the ECO repair added 112 cells and resized 16; its route stopped on DRT-1231 at u_gather.bc_data[247]_reg/SE and the stage ran again by make the next session, rerouted whole (31.3 min) with 0 router violations: SS setup -28.2 ps (12 endpoints, lane_bc_low[245] behind its port buffer output2339 at x = 394 um against its port at 81.7 um), 7 slew/cap pins at SS and 7 at FF, FF hold +5.0 ps at final; views and GDS written, not signed off"
160,mvpbs,detailed route,12.8,,-9.6,0,81,,,"make views-mvpbs gds-mvpbs (6 threads) on the lane of run 133 and the hub of run 127; the lane's global placement and global route ran again at 5 threads on the changed scripts and gave identical databases; placement clk +55.6 ps, input +55.2 ps; global route 4.5 min, 0 overflow, SS setup +12.8 ps, FF hold -17.4 ps before and -9.6 ps after the repair on estimates (194 hold buffers; in_valid into u_hub); detailed route 2922 violations after the first pass, then 653, 536, 159 and 148 down to 81 after 64 passes in 5 h 16 min (50 spacing, 31 shorts), all on seven nets upright on M7 beside the M7 pads of the grid's stacks onto the partitions; its ECO stage was started"
161,mvpbs_hub,final,-28.4,-61.7,4.6,0,0,,,"make views-mvpbs_hub gds-mvpbs_hub (5 threads), port buffers put back at their ports after global placement (3593 moved): placement output -4.3 ps against -79.6 (run 127); tree clk +24.2, input -12.3, output +13.1; global route -111.0 before and +5.4 after repair; detailed route 21.8 min, 0 violations; routed SS -56.1 ps (81 endpoints), 1162 slew/cap pins; ECO 116 added, 24 resized, DRT-1231 at u_ingress.lane_wr_data[78]_reg/SI, rerouted whole (41.7 min): SS -28.4 ps (4 endpoints, bc_data[244] to lane_bc_low[500] through placer buffer place7357 at x = 341.8 um), 2 slew pins at SS, 1 at FF; not signed off"
162,mvpbs,global route,-0.4,,10.2,0,,,,"scratch sessions (4 threads) of the global-route stage on run 126's tree: as committed the hold repair stalled after 30 buffers (gdb: updateDirtyRoutes in mazeRouteMSMD); without resistance-aware layers 72 setup endpoints at -53.4 ps; all repair on estimates in_valid -22.8 ps; hold repair alone on estimates 1 min, SS setup -0.4 ps, FF hold +10.2 ps (committed as groute_hold_estimate)"
163,mvpbs_hub,ECO stage,-22.5,,15.5,,0,,,"as run 161 with keep_resize_below_overflow 0 (no repair of the placer kept): placement clk -275.0 ps; tree clk -3.2 ps; global route -206.2 before and -0.8 after repair; routed SS -113.2 ps (127 endpoints); ECO 197 added, 51 resized: SS -22.5 ps (48 endpoints), 81 slew/cap pins at SS and 106 at FF; rejected, views stopped"
164,mvpbs_hub,global placement,,,,,,,,run 161's flow again to keep its databases (run 163 had overwritten them); stopped during global placement for run 165
165,mvpbs_hub,ECO stage,-18.9,,5.0,0,0,,,"as run 161 with keep_resize_below_overflow 0.3 (only the placer's second repair, at overflow 0.194, kept): placement clk +120.0, input +41.6, output +8.0 ps; tree clk +78.7, input +16.2, output +18.3 ps; global route SS -29.1 ps before and +5.2 ps after repair, FF hold +8.8 ps; routed SS -64.2 ps (79 endpoints), 1045 slew/cap pins, FF hold -2.4 ps; ECO 185 added, 22 resized, incremental route clean in 21.1 min: SS -18.9 ps (1 endpoint), 3 slew/cap pins at SS and 2 at FF, FF hold +5.0 ps; views stopped for run 167"
166,mvpbs_hub,global route,17.2,,5.1,0,,,,"scratch (3 threads) on run 165's placement: tree and global route with the clones' enable and test-enable nets repaired after the tree (76 buffers in 27 nets, 5 resized); slew/cap pins after the tree 981 to 10; global route SS +17.2 ps before and after repair, 345 hold buffers, FF hold +5.1 ps; 39 slew pins at global route against 996"
167,mvpbs_hub,final,-40.3,,6.5,,0,,,"make views-mvpbs_hub gds-mvpbs_hub (5 threads) on the committed flow (port buffers at ports, second placer repair kept, clone enables buffered after the tree): placement clk +120.0 ps; detailed route 7688 violations after the first pass, then 1157, 814, 14, 2, 2, 0; routed SS setup +0.9 ps (0 endpoints), 80 slew/cap pins, FF hold -0.8 ps (1 endpoint); the ECO stage's setup repair at a 5 ps margin removed a buffer ahead of output3084 (lane_bc_low[916]), which extracted at 604.6 ps of slew: SS -40.3 ps (1 endpoint), 8 slew/cap pins at SS and 4 at FF after it (76 added, 17 resized, incremental route clean in 13.5 min); views and GDS written, not signed off"
168,mvpbs_hub,ECO stage,7.2,,7.2,,0,,,"scratch (5 threads): run 167's ECO stage again with repair_timing -skip_buffer_removal: 76 added, 18 resized, incremental route clean in 15.2 min; SS setup +7.2 ps (0 endpoints), hold +8.8 ps at SS and +7.2 ps at FF, 5 slew/cap pins at SS and 2 at FF; not committed to the flow"
158,mvpbs_lane,sign-off rev2,17.0,,4.4,,0,,,"signoff run signoff/rev2/mvpbs_lane.toml --record on revision 2's lane of runs 156 and 157 (rd_addr port buffers): SIGNOFF PASS mvpbs_lane-rev2, 29 passed; not applicable: antenna, rebuilt, levels, faults, record; eco_cells 174"
169,mvpbs_hub,final,11.6,,7.6,0,0,3010,,"make views-mvpbs_hub (5 threads): tree stage splits wires at 120 um (248 long wires, 322 buffers in 262 nets), ECO setup repair without buffer removal; placement clk +120.0, input +41.6, output +8.0 ps; tree clk +94.7, input +8.9, output +36.5 ps; global route SS +18.8 ps before and after repair, FF hold +4.2 ps; detailed route 7904, 1046, 753, 44, 1, 1, 0; routed SS -27.4 ps (1 endpoint), 30 slew/cap pins, FF hold +7.8 ps; ECO 12 added, 6 resized, incremental route stopped on DRT-1231 at u_body_taps.g_set[1].low_taps[30]_reg/SI and the placement was routed again whole with no violation (50.7 min): SS +11.6 ps, hold +15.0 ps at SS and +7.6 ps at FF, 0 slew/cap pins at either corner"
170,mvpbs_lane,ECO stage,13.5,,2.0,,0,,,"make eco-mvpbs_lane (5 threads) on the changed flow/eco.tcl: 3 cells added, 6 nets rerouted, 5_3_eco.odb byte for byte equal to run 133's, so no later stage ran; global placement ran again on the changed placement script and gave a byte-identical database"
171,mvpbs,global route,-7.0,,-9.2,0,,,,"scratch (6 threads) with M7 routing obstructions over the 241 columns of the partitions' stacks, on the hub views of run 127 to global placement and run 167 after: M7 capacity 1918977 to 1651645, no overflow; SS -7.0 ps (in_last into the hub), FF hold -9.2 ps after repair"
172,mvpbs,global route,-17.3,-25.5,10.1,0,,,,"make views-mvpbs gds-mvpbs (6 threads) on the lane of run 133 and the hub of run 169 with the M7 column obstructions: placement clk +32.3, input +47.0 ps; global route SS -20.8 ps before and -17.3 ps after repair (in_valid, and in_last -8.1 ps, whose port buffers stood 114 um below their ports beside the hub pins), FF hold -7.4 ps before and +10.1 ps after; detailed route stopped in its first pass"
174,mvpbs_hub,sign-off,7.4,,7.6,,0,3010,,"make signoff-mvpbs_hub THREADS=4 on run 169: SIGNOFF FAIL, 24 passed; failed: ir (VDD 0.761%, VSS 0.805% against 0.5%, in the top rows above the last M6 strap pair, where the port buffers now stand), electrical (the two pending slew rows had nothing left to fail), record (power 12.743 against 12.312 mW); own checks: scan and xprop pass, utilization 39.18% fails (listed)"
176,mvpbs_hub,sign-off,7.4,,7.6,,0,3010,,"signoff run signoff/mvpbs_hub.toml -j 4 --record on run 169 with the hub's slew rows removed and its IR rows listed: SIGNOFF OPEN, 25 passed; open: ir"
173,mvpbs_lane,final rev2,18.1,,4.1,,0,,,"make views-rev2-mvpbs_lane (5 threads) on the revision's content-hashed stages, base lane of run 133: ECO stage 174 cells added, 192 removed, 4478 nets routed with no violation (48.8 min); the repair stage found no violation (SS setup +18.1 ps, FF hold +4.1 ps, no slew pin) and passed the database on unchanged; final, GDS and the three views written"
177,mvpbs_lane,sign-off rev2,17.0,,4.4,,0,,,"make signoff-rev2-mvpbs_lane THREADS=4 on run 173: SIGNOFF PASS mvpbs_lane-rev2, 30 passed, setup +17.0 ps at SS, hold +4.4 ps at FF; scan-rev2 (chains 1737 and 1643, 3380 flops), xprop-rev2, vt_mix, utilization 46.54%, pin_sides, clock and latency checks pass"
175,mvpbs,detailed route,-3.6,-3.6,10.1,0,10,,,"make views-mvpbs gds-mvpbs (6 threads) with port buffers at their ports: placement clk +32.3, input +35.5 ps; global route SS -15.4 ps before and -3.6 ps after repair (in_valid into the hub, its buffer BUFx12f), FF hold -7.4 ps before and +10.1 ps after, no overflow; detailed route 3389, 504, 380, 69, 37, then 37 for ten passes and 10 at the eighteenth (7 M7 spacing, M4 spacing, M6 spacing, M6 end-of-line); still running at this record"
178,mvpbs,detailed route,,,,,37,,,"scratch (6 threads) of run 175's detailed route stopped after five passes (-droute_end_iter 4): 37 violations written out: 20 M7 spacing between VSS pads and net7111 at x = 146.4 um over lane 0, 8 M7 spacing between nets and column obstructions (0.021 to 0.069 um), 9 shorts of three nets' via stacks into the hub's left-edge pins"
179,mvpbs_hub,final,-6.7,,3.5,0,0,2999.5,,"make views-mvpbs_hub gds-mvpbs_hub (5 threads) with the M6 strap pairs 1.9 um higher (flow/pdn_partition.tcl): placement clk +132.2, input +58.7, output +21.3 ps; global route SS -20.2 ps before and +2.4 ps after repair, FF hold +3.9 ps at SS and -0.5 ps at FF, no overflow; detailed route 7572, 1243, 830, 41, 6, 4, 3, 3, 0; routed SS -6.4 ps and 160 slew/cap pins; ECO 85 added, 9 resized, route stopped on DRT-1231 and the placement was routed again whole (38.4 min): SS -6.7 ps (2 endpoints), FF hold +3.5 ps, 25 slew/cap pins at SS and 54 at FF (test-enable nets of the body-term clock gates, 85 um from one BUFx24)"
180,mvpbs,detailed route,,,,,37,,,"scratch (6 threads) of run 175 on the hub views of run 169 with each column obstruction's effective width set to 0.032 um: global route and the first six passes equal run 175 (3389, 504, 380, 69, 37, 37); reports written each pass: 28 M7 spacing beside obstructions and 9 shorts of three fac_data nets into the hub's left-edge obstruction, as in run 178; the router does not read the effective width; stopped in pass 6"
181,mvpbs,final,-36.8,,-2.0,0,1,,,"make views-mvpbs gds-mvpbs (6 threads) on the hub of run 179 with the M7 columns blocked track by track (2859 strips of 0.032 um on 241 columns) and the hub's left-edge global-route cell closed to all but M4 (5 obstructions): placement clk -137.7 ps (sequencer read_bank) and input -77.1 ps, ideal clocks; tree input -100.1 ps; global route SS -34.0 ps (ingress into the hub), FF hold +7.6 ps after repair, no overflow; detailed route 3139, 543, 414, 12, 1, 1, 0; routed SS -39.4 ps (19 endpoints), 167 slew/cap pins; ECO 164 added, 18 resized (74.0 min), 1 short left at lane 0's left edge (net9040, M6): SS -36.8 ps (in_valid into the hub, whose setup arc is 112.6 ps), 0 slew/cap pins; final FF hold -2.0 ps"
182,mvpbs_hub,sign-off,,,,,,,,"signoff run --only ir on run 179: VDD 0.528% (3.33 mV at hold11193, y = 19.17 um), VSS 0.551% (3.47 mV at input1006, y = 18.9 um) against 0.5%, from 0.761% and 0.805% (run 176); the top rows still average 0.8 to 1.3 mV against 0.2 to 0.4 in the middle, 0.82 mV under an M5 strap and 1.12 mV midway between straps 5.4 um apart"
183,mvpbs_hub,sign-off,-15.5,,8.0,,0,2999.5,,"signoff run signoff/mvpbs_hub.toml -j 4 on run 179: SIGNOFF FAIL, 23 passed; failed: slack (func SS -15.5 ps, in_first to u_ingress.acc_ready_reg, 9 endpoints), electrical (25 slew pins at SS, 23 at TT, 54 at FF, worst 0.354 ns at SS on body-term clock gates' SE), record; open: ir"
184,mvpbs_hub,final,0.1,,3.3,0,0,,,"scratch (5 threads) of run 179 with the hub's M5 straps every 2.7 um, as the lane's: global route SS -3.3 ps before and -11.9 ps after repair, FF hold -0.8 ps; detailed route 11614, 2909, 2015, 71, 20, 20, 0; routed SS -1.1 ps (1 endpoint), 163 slew/cap pins at SS and 21 at FF; after the ECO stage (49 added, 13 resized, 17.1 min) SS +0.1 ps, hold +10.0 ps at SS and +3.9 ps at FF, 0 slew/cap pins; final SS +0.1 ps, FF hold +3.3 ps; its IR, slack and electrical sign-off run had not ended at this record; not committed to the flow"
187,mvpbs_hub,final,0.1,,3.3,0,0,,,"make views-mvpbs_hub gds-mvpbs_hub (5 threads) at a0a9250 with the hub's M5 straps every 2.7 um (flow/pdn_partition.tcl): every stage equals scratch run 184: global route SS -3.3 ps before and -11.9 ps after repair, detailed route 11614, 2909, 2015, 71, 20, 20, 0; ECO 49 added, 13 resized (17.3 min): SS +0.1 ps, FF hold +3.9 ps, 0 slew/cap pins; final SS +0.1 ps, FF hold +3.3 ps"
188,mvpbs_hub,global route,,,,,,,,"scratch (5 threads) of run 187 with a buffer tree by location on each clock gate clone's enable and test-enable net (23 nets, 301 buffers, groups of 8 within 40 um, then of 4): tree stage input slack +11.4 ps as in run 187; global route SS -16.4 ps before repair against -3.3 ps (in_valid now reaches the data gate's clones through two wire buffers and two tree levels, 196 ps from the NOR against 218 ps through the chain of run 184, while the gates' clock pins arrive 80 ps before the mean); the repair stopped on GRT-0229 (vertical edge usage 65535 against 2600) in an incremental route; not committed"
189,mvpbs_lane,ECO,,,,,,,,"make views-mvpbs_lane gds-mvpbs_lane (5 threads) at 6a14dc1: the ECO and final scripts changed (the constraints may now be read after the first extraction, which only the top asks for); the lane's ECO ran again (3 cells added, 54 min) and gave the same final database, so its views were not written again"
190,mvpbs,final,-63.5,,-14.0,0,0,,,"make views-mvpbs gds-mvpbs (6 threads) at 6a14dc1 on the hub of run 187, with buffers beside the hub pins of 131 inputs (FLW-0077) and port budgets from sign-off's reference registers: placement input +27.3 ps; tree input -11.4 ps, FF hold -19.8 ps, 911 hold buffers; global route SS -13.4 ps and FF hold -3.9 ps before and after repair, no overflow; detailed route 3566, 540, 352, 1, 0; routed SS -44.3 ps (24 endpoints), FF hold -11.6 ps (43 endpoints), 14 slew/cap pins at SS; ECO 102 added, 31 resized, 263 nets rerouted, no router violation (61.4 min): SS -62.3 ps (10 endpoints), FF hold -6.4 ps (2 endpoints); final SS -63.5 ps (in_data[10] into the hub: the ECO left place7014, a BUFx4, driving 33.1 fF to the hub pin at 226.4 ps of slew), FF hold -14.0 ps; views and GDS written"
191,mvpbs_hub,sign-off,-11.8,,8.5,,0,3012.6,,"signoff run signoff/mvpbs_hub.toml -j 4 --record on run 187: SIGNOFF FAIL, 23 passed; slack open (func SS -11.8 ps, in_valid to the data gate's clone u_icg_42, 8 endpoints); ir and electrical failed only on pending rows with nothing under them (IR 0.269% VDD, 0.274% VSS; no slew pin, worst 0.3196 ns at FF); own checks: scan, xprop and clocks pass, utilization 39.21% fails (listed)"
192,mvpbs_hub,final,-23.8,,7.7,0,0,,,"scratch (5 threads) of run 187 with the hub's port budgets from sign-off's reference registers (constraints/reference.tcl) and its constraints read after extraction: tree input +10.6 ps; global route +8.2 ps after repair; detailed route 11457, 2790, 1863, 100, 16, 16, 1, 0; routed SS -26.1 ps (9 endpoints), 148 slew/cap pins; the ECO route stopped on DRT-1231 and routed again whole (57.3 min): SS -20.1 ps (2 endpoints), 8 slew pins at SS and 36 at FF; final SS -23.8 ps, FF hold +7.7 ps, read against the same references as sign-off; not committed, stopped during its views"
193,mvpbs,sign-off,-67.9,,-6.4,,,,,"signoff run signoff/mvpbs.toml -j 12 --record on run 190, stopped during DRC: electrical 1 slew pin (u_lane1/bc_data[273], 0.321 ns) and port_buffers on 588 result ports; slack SS setup -67.9 ps (in_data[10], 18 endpoints), FF hold -6.4 ps (2 endpoints), SS and TT hold pass; ir VDD 1.56% passes, VSS 3.15%; routing passes; lvs gds/wires fails: 12,641 database shapes missing from the GDS, whose DEF the final stage wrote after an extraction"
194,all,final,,,,,,,,"make views-mvpbs gds-mvpbs at a556d95 (final stage writes netlist and DEF before any extraction): final and stream again for lane, hub and top from the same ECO databases; no view written again"
195,mvpbs,sign-off,-67.9,,-6.4,,0,,,"signoff run signoff/mvpbs.toml -j 14 --record on the GDS of run 194: lvs passes 7 of 7; ir VSS 3.13% (19.7 mV at the factor store's SRAM), VDD passes; electrical, slack as run 193, each only on listed rows; drc passes (3,084 s), goals passes (114,663 um2); levels fails on lane and hub GDS streamed again by run 194; SIGNOFF FAIL only on the DRC and goal pending rows it asked to remove; figures recorded in runs/signoff.csv"
