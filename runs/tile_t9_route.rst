Tile runs t8 and t9: routing the 1239 um tile
===============================================

Run t8 routed the clock-tree database of run t7 with the committed route
script of 1adb0d3. Run t9 routed the same database from commit d62ec72, with
``make tile-finish``, and wrote the GDS and the views.

What the tools said
-------------------

Run t8, global route, still in its extra iterations after 45 minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_7_0_u_residual\/clk_low
    violation type: Horizontal congestion
        comment: capacity:13 usage:14 overflow:1
        bbox = (691.2000, 453.6000) - (698.4000, 460.8000)

About a hundred such cells lay in one column at x = 600 to 700 um, over the
tile's whole height, all of them horizontal.

Run t9::

    Default spacing on 475 leaf clock nets
    ire_input_diodes: 119 diodes at the tile's inputs
    Metal2 67.01%, Metal3 60.36%, Metal4 14.32%, overflow 0 / 0 / 0
    Global routing runtime = 00:00:08
    Took 1888 seconds: detailed_route ... (then 19, 1 and 2 antenna diodes, each with a short reroute)
    Number of violations = 0
    6_final function mode: setup WNS 0.126 ns TNS 0.000 ns (slow), hold WNS 0.135 ns (fast)
    6_final clock arrival at 2719 registers (slow): 1.700 to 2.075 ns

Diagnosis and fix
-----------------

Metal3 is the tile's only horizontal routing layer, since Metal5 carries the
grid. The median and residual data cross the middle of the tile, and with
15% of Metal3 reserved the column there was one track short. The global
router then spent its iterations taking the double-spacing rule off clock
nets one at a time, each time starting again. Run t9 keeps 5% of Metal3 and
gives the rule only to the tree's upper nets, which drive buffers. The leaf
nets each reach at most eight registers over a few tens of microns.

Run t9 also puts an antenna diode beside the first cell of each of the 119
tile inputs, since the top's router sees no gate behind a tile pin.

=============================  ==================  ==================
Figure                         t8                  t9
=============================  ==================  ==================
Metal3 reserve                 15%                 5%
Clock nets with the rule       all (776)           upper (301)
Global-route overflow          1 track in ~100     0, in 8 s
                               cells, not finished
Router violations              not reached         0
Setup WNS, final (slow)                            +0.126 ns
Hold WNS, final (fast)                             +0.135 ns
Cells, final                                       37,872 (35,022 without buffers)
Area, final                                        502,944 um2, 62%
=============================  ==================  ==================

Detailed routing took 31 minutes on 8 threads and the whole route stage
57 minutes, most of the rest in the three antenna rounds.

The picture ``images/ire_tile_t9_route.png`` shows the routed tile, with the
Metal5 straps across it.

Not checked here: sign-off of the routed tile, which follows in its own run.
