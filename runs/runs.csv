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
