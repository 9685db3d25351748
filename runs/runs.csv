run,commit,level,stage reached,setup WNS slow (ns),TNS (ns),hold WNS fast (ns),global-route overflow,router DRC,cells,outline and utilization,record
t1,before 2252998 (first tile RTL),ire_tile,placement,+0.654,0,+0.099,,,"37,003 at synthesis",960 x 884.52 um at 57.8%,tile_t1_first_placement.rst
t4,before 2df9ed1 (scan stitched),ire_tile,detailed route,+0.817 (placement),0,,0,0,"40,688 at clock tree",960 x 937.44 um at 57.9%,tile_t5_first_route.rst
t5,2df9ed1,ire_tile,final (GDS),+0.760,0,+0.041,0,0,"40,832 final",960 x 937.44 um at 57.9% (62.9% after repair),tile_t5_first_route.rst
c1,b7b33c0,ire_tile,detailed route,+0.107 (after route repair),0,,0,0,,1310.40 x 706.86 um,tile_t7_outline.rst
t7,d6b9e5e,ire_tile,clock tree and views,+0.300 (placement +0.364),0,+0.150,,,"36,618 placed; 37,839 at clock tree",1239.36 x 665.28 um at 57.9%,tile_t7_outline.rst
r2,before 2252998 (top RTL of the collector change),ire_top,placement,-0.150,-1.45,,7724,,"13,565 placed; 6,663 at synthesis",2140.32 x 2256.66 um (0.95:1),top_r2_first_placement.rst
r3,same as r2 with a 1280 um tile stub,ire_top,placement,-0.115,-0.55,,,,,2819.20 x 1795.50 um (1.57:1),top_r2_first_placement.rst
r4,393f69a scripts on views of the 1310.40 um tile,ire_top,placement and global route,-0.088,-0.923,-0.380 (ideal clocks),3139,,"13,089 placed",2882.40 x 1795.50 um (1.61:1),top_r5_placement.rst
r5,393f69a,ire_top,placement,-0.133,-1.399,-0.409 (ideal clocks),,,"12,720 placed; 6,647 at synthesis",2751.36 x 1712.34 um (1.61:1),top_r5_placement.rst
t8,1adb0d3 route script on the t7 clock-tree database,ire_tile,global route (stopped),+0.300 (clock tree),0,+0.150,"1 track in ~100 cells, not converging after 45 min",,,1239.36 x 665.28 um,tile_t9_route.rst
t9,d62ec72,ire_tile,final (GDS),+0.126 (flow extraction); -0.343 at sign-off,0 (flow); -2.511 at sign-off,+0.135,0,0,"37,872 final (35,022 without buffers)",1239.36 x 665.28 um at 62%,tile_t9_route.rst
r6,d62ec72 scripts before the trunk,ire_top,clock tree (stock tree),,,,,,,2751.36 x 1712.34 um,top_r6_clock.rst
r7,during d62ec72,ire_top,clock tree (trunk without balance),-0.682,-16.7,+0.148,,,,2751.36 x 1712.34 um,top_r6_clock.rst
r8,d62ec72,ire_top,clock tree (balanced trunk),-0.289,-0.95,+0.150,,,,2751.36 x 1712.34 um,top_r6_clock.rst
r9,d62ec72 (global route of r8),ire_top,global route (measured),,,,3675 (10 iterations),,,2751.36 x 1712.34 um,top_r9_congestion.rst
r11,37ee2e0 with 100 um clock buffering,ire_top,clock tree,-0.351,-0.81,+0.079,,,,2751.84 x 1712.34 um,top_r6_clock.rst
r12,37ee2e0,ire_top,clock tree and global route (measured),+0.084,,+0.079,"3,507 at the flow's reserves; 157 at 0.08 / 0.00",,,2751.84 x 1712.34 um,top_r9_congestion.rst
r13,experiment on 37ee2e0 (BIST moved beside the band),ire_top,clock tree and global route (measured),+0.071,,+0.076,273 at 0.15 / 0.00,,,2751.84 x 1712.34 um,top_r9_congestion.rst
r14,experiment on 37ee2e0 (BIST pins at the north-east),ire_top,clock tree and global route (measured),-0.008,,+0.073,404 at 0.15 / 0.00,,,2751.84 x 1712.34 um,top_r9_congestion.rst
r15,2c0f6be on the views of tile run t12,ire_top,global route (stopped),+0.049 (clock tree),,+0.080,"171 in 128 cells after 40 iterations, north-west pin channel",,,2751.84 x 1712.34 um,top_r9_congestion.rst
t10,37ee2e0 before its DRT-1010 fix,ire_tile,ECO (stopped by DRT-1010),-0.343 at sign-off RC,-2.512,+0.139,,,,1239.36 x 665.28 um,tile_t10_eco.rst
t11,37ee2e0 before its full reroute,ire_tile,ECO (stopped: 334579 violations not coming down),-0.343 at sign-off RC,-2.512,+0.139,,,,1239.36 x 665.28 um,tile_t10_eco.rst
t12,37ee2e0,ire_tile,final (GDS) and sign-off FAIL,-0.028 at sign-off,-0.075,,0,"0 (sign-off: 9,865 minimum-area from dropped patches)","about 37,900 final",1239.36 x 665.28 um,tile_t10_eco.rst
t13,5fff692,ire_tile,final (GDS) and sign-off PASS (OPEN on record until runs/signoff.csv was recorded),+0.064 at sign-off,0,+0.125 at sign-off,0,0,"37,911 final (35,022 without buffers)",1239.36 x 665.28 um at 62%,tile_t10_eco.rst
r16,5fff692 on the views of tile run t13,ire_top,clock tree and global route (measured),+0.065,0,+0.078,166 at 0.05 / 0.00 after 40 iterations,,,2751.84 x 1712.34 um,top_r9_congestion.rst
r17,experiment on 5fff692 (BIST pins over the north column gap),ire_top,clock tree and global route (measured),+0.000,,+0.068,"10,611 (Metal3 7,968) at 0.05 / 0.00",,,2751.84 x 1712.34 um,top_r9_congestion.rst
r18,experiment on 02cd1e2 (north pin channel 26 rows),ire_top,clock tree and global route (measured),+0.049,,+0.080,0 after 40 iterations,,,2747.52 x 1742.58 um,top_r18_channel.rst
r19,762af7b,ire_top,detailed route (stopped at iteration 9),-0.001 (clock tree),-0.001,+0.081,0 after 40 iterations,"2,263 after iteration 9",,2747.52 x 1742.58 um,top_r18_channel.rst
r20,experiment on 39f8266 (keep-outs 10.08 um and three rows),ire_top,detailed route (stopped at iteration 8),+0.006 (global route),,+0.080,0,"1,089 after iteration 7",,2747.52 x 1742.58 um,top_r18_channel.rst
r21,c695e33,ire_top,detailed route (stopped at iteration 23),+0.032 (global route),,+0.080,0,157 after iteration 23,,2747.52 x 1742.58 um,top_r18_channel.rst
r22,experiment on c695e33 (Metal4 obstruction over the SRAMs),ire_top,detailed route (stopped at iteration 8),+0.032 (global route),,+0.080,0,615 after iteration 8,,2747.52 x 1742.58 um,top_r18_channel.rst
r23,"this commit, with ire_top_ORFS_ARGS=DETAILED_ROUTE_END_ITERATION=12",ire_top,final (GDS) with router violations,-0.227 (flow report),-2.746,-0.049,0,"930 (284 before antenna repair)",,2747.52 x 1742.58 um,top_r18_channel.rst
r24,78a8c17,ire_top,final (GDS) and sign-off FAIL,-0.118 (flow report); -0.368 at sign-off,-0.227 (flow); -2.199 at sign-off,-0.043 (flow); -0.013 at sign-off,0 after 5 extra rounds,0,,2821.44 x 1772.82 um (1.59:1),top_r24_split.rst
r25,f2c8d36 on the routed database of run r24,ire_top,ECO edits and global route (stopped in detailed routing when the machine was replaced),+0.063 (edits timed on r24 extraction),0,+0.060 (same),0 after 6 extra rounds,"13,800 early in iteration 1",,2821.44 x 1772.82 um (1.59:1),top_r25_eco.rst
t14,"179d4cc (frozen RTL, from an empty build folder)",ire_tile,final (GDS) and sign-off PASS,+0.064 at sign-off,0,+0.125 at sign-off,0,0,"37,911 final, as t13",1239.36 x 665.28 um at 62%,tile_t14_rebuild.rst
r26,179d4cc on the views of tile run t14,ire_top,clock tree (routing stopped in global route for lack of time),-0.439 (clock tree),-6.526,+0.079,,,,2821.44 x 1772.82 um (1.59:1),tile_t14_rebuild.rst
r27,c154ca3 on the views of tile run t14,ire_top,"draft route, then the ECO's edits and 26 iterations of its detailed routing (stopped to land)",-0.492 (draft extracted); +0.072 after the ECO's edits,-2.219; 0 after the edits,-0.075; +0.060 after the edits,0 (draft and ECO),"14,451 (draft); 37 at the ECO's iteration 26",,2821.44 x 1772.82 um (1.59:1),top_r27_draft_eco.rst
r28,9d69428 on the views of tile run t14,ire_top,final (GDS) and sign-off FAIL (slack and clocks),-0.320 (clock tree); -0.702 at sign-off,-3.092 (clock tree),+0.078 (clock tree); met at sign-off,0 (draft and ECO),"9,326 (draft, 5,172 in the east strip); 0 after the ECO's routing",,2897.28 x 1772.82 um (1.63:1),top_r28_east_strip.rst
r29,"f360d45 (ECO only, on run r28's draft)",ire_top,"final (GDS) and sign-off FAIL (slack, clocks and electrical)",-0.158 at sign-off,,-0.052 at sign-off (fast),0 (ECO),0 after the ECO's routing,,2897.28 x 1772.82 um (1.63:1),top_r29_eco_rules.rst
r30,"565eca3 (ECO only, on run r28's draft)",ire_top,"final (GDS) and sign-off FAIL (slack and clocks)",-0.023 at sign-off,-0.023 at sign-off,-0.008 at sign-off (fast),0 (ECO),0 after the ECO's routing,,2897.28 x 1772.82 um (1.63:1),top_r30_leaf_rules.rst
r31,"ceb17d5 (late ECO, on run r30's final layout)",ire_top,"final (GDS, flow variant fix) and sign-off FAIL (slack; clocks only for its stale pending row)",-0.051 at sign-off,-0.074 at sign-off,-0.0003 at sign-off (fast),0 (late ECO),0 after the late ECO's routing,,2897.28 x 1772.82 um (1.63:1),top_r31_late_eco.rst
r32,"2577c91 (late ECO, on run r30's final layout)",ire_top,"final (GDS, flow variant fix) and SIGNOFF PASS",+0.119 at sign-off,0 at sign-off,+0.069 at sign-off (fast),0 (late ECO),0 after the late ECO's routing,,2897.28 x 1772.82 um (1.63:1),top_r32_late_eco_margins.rst
t15,348aa4b,ire_tile,placement,+0.541 (placement),0,+0.118 (placement),,,"39,053 at synthesis; 36,995 placed",1239.36 x 665.28 um (fixed) at 58.7%,tile_t15_fanout.rst
t16,"628f3f6 (release run, first ECO)",ire_tile,"final (GDS) and sign-off FAIL (slack only; DRC and LVS not finished)",-0.382 at sign-off,-7.331 at sign-off,+0.123 (ECO's extraction),0,0 after the ECO's routing,,1239.36 x 665.28 um (fixed) at 58.5% at placement,tile_t16_release.rst
r33,"e8c273c to f1ec07b (trial, on tile run t14's views)",ire_top,global route,-0.027 (clock tree),-0.027 (clock tree),+0.080 (clock tree),"152 gcells, then 4, then 0 with the read-back fixes",,,2897.28 x 1772.82 um (1.63:1),top_r33_trial.rst
t16b,"7ea6292 (release run, ECO in two rounds)",ire_tile,"final (GDS); sign-off slack passes (run going on)",+0.235 at sign-off,0 at sign-off,+0.105 at sign-off (fast),0,0 after the ECO's routing,,1239.36 x 665.28 um (fixed) at 58.5% at placement,tile_t16_release.rst
t16c,"7ea6292 (release run), signed off at fe30b60",ire_tile,"SIGNOFF PASS with --release",+0.235 at sign-off,0 at sign-off,+0.105 at sign-off (fast),0,0,"38,774 at synthesis; 38,222 placed",1239.36 x 665.28 um (fixed) at 58.5% at placement and 62.5% final,tile_t16_release.rst
r34,"03384dd to a0fadae (release run, on tile t16's views)",ire_top,"final (GDS); sign-off FAIL (electrical, crossings; lvs, levels and record from the run order)",+0.119 at sign-off,0 at sign-off,+0.071 at sign-off (fast),0,0,"7,784 at synthesis; 19,484 placed",2897.28 x 1772.82 um (1.63:1),top_r34_release.rst
r35,"7fecd2d (late ECO of run r34 run again), signed off at 9363d2d to 6865632",ire_top,"SIGNOFF PASS with --release",+0.073 at sign-off,0 at sign-off,+0.068 at sign-off (fast),0,0,"7,784 at synthesis; 19,480 placed",2897.28 x 1772.82 um (1.63:1),top_r35_late_eco.rst
t17,"0ac0e01 (v1.0, rebuilt from an empty build folder on a new machine)",ire_tile,"SIGNOFF PASS, and with --release",+0.235 at sign-off,0 at sign-off,+0.105 at sign-off (fast),0,0,"38,774 at synthesis; 38,222 placed",1239.36 x 665.28 um (fixed) at 58.5% at placement and 62.5% final,tile_t17_rebuild.rst
r36,"0ac0e01 (v1.0, rebuilt from an empty build folder on a new machine)",ire_top,"SIGNOFF PASS, and with --release",+0.073 at sign-off,0 at sign-off,+0.068 at sign-off (fast),0,0,"7,784 at synthesis; 19,480 placed",2897.28 x 1772.82 um (1.63:1),top_r36_rebuild.rst
t18,"5f7c86f (stage inputs of v1.0, rebuilt from an empty build folder on a new machine)",ire_tile,"SIGNOFF PASS",+0.235 at sign-off,0 at sign-off,+0.105 at sign-off (fast),0,0,"38,774 at synthesis; 38,222 placed",1239.36 x 665.28 um (fixed) at 58.5% at placement and 62.5% final,tile_t18_rebuild.rst
r37,"5f7c86f (stage inputs of v1.0, rebuilt from an empty build folder on a new machine)",ire_top,"SIGNOFF PASS",+0.073 (late ECO),0,+0.068 (late ECO),0,0,"7,784 at synthesis; 19,480 placed",2897.28 x 1772.82 um (1.63:1),top_r37_rebuild.rst
r38,"c786688 (release 1.1 ECO on run r37)",ire_top,"SIGNOFF PASS with --release (ECO configuration)",+0.073 at sign-off,0 at sign-off,+0.068 at sign-off (fast),0,0,"7,749 at synthesis; 19,516 placed (37 added, 5 removed, 0 moved)",2897.28 x 1772.82 um (1.63:1),top_r38_eco.rst
t19,"cec35f3 (no tile input changed since v1.0, rebuilt from an empty build folder on a new machine)",ire_tile,"SIGNOFF PASS with --release",+0.235 at sign-off,0 at sign-off,+0.105 at sign-off (fast),0,0,"38,774 at synthesis; 38,222 placed",1239.36 x 665.28 um (fixed) at 58.5% at placement and 62.5% final,tile_t19_rebuild.rst
r39,"82e7560 (release 1.2 RTL, from an empty build folder)",ire_top,"late ECO passed through; sign-off FAIL (SRAM output 64.65 fF, clock pin 164 ps at typ, fault patch missing)",+0.041 at sign-off,0 at sign-off,+0.044 at sign-off (fast),0,0,"7,741 at synthesis",2897.28 x 1772.82 um (1.63:1),top_r39_release.rst
r40,"ad63bdb (release 1.2; run r39's late ECO again)",ire_top,"SIGNOFF PASS with --release",+0.016 at sign-off,0 at sign-off,+0.020 at sign-off (fast),0,0,"7,741 at synthesis; 19,499 placed",2897.28 x 1772.82 um (1.63:1),top_r39_release.rst
