Top runs r2 and r3: first placements of the top
===============================================

Run r2 placed the top at full size on views of the tile written from its
clock-tree database (960 x 937.44 um, placement parasitics), with the top's
RTL as it stood after the collector change. Run r3 repeated it with a tile of
the same core area reshaped to 1280 x 706.86 um, to find the outline that
gives the top its 1.6:1 aspect.

What the tools said
-------------------

Run r2::

    floorplan 2140.32 x 2256.66 um, aspect 0.95; west strip 63.84 um, east 118.08 um
    1_synth 6,663 cells (6,349 without buffers, 2,535 flops, 46 clock gates)
    3_place 13,565 cells (4,878 buffers, 2,365 ties on unstitched scan inputs)
    final: 22 failing endpoints, all SRAM A_DOUT -> u_bist/bist_dout
      u_bank1/u_sram_b A_DOUT[3] 5.458 ns, inv, o21ai_1 (0.051 pF, 0.664 ns), buf_4, or4_1 -> D at 7.065

Global route of the placed top, three congestion iterations::

    Metal2 overflow 366, Metal3 2250, Metal4 1403, Metal5 2864, TopMetal1 841, total 7724
    SRAM band 4464, north pin channel 1629, over the north tiles 1383

Run r3::

    floorplan 2819.20 x 1795.50 um, aspect 1.57. WNS -0.115 TNS -0.55

Diagnosis
---------

The BIST read-back path starts at the SRAM's clock-to-DOUT of 5.46 ns at the
slow corner and crosses the SRAM band to the ``bist_dout`` register. Its
pair select maps to the kit's only size of ``o21ai``, which then drives the
long wire, so repair can only buffer it. Moving the 32 read-back flops to the
middle of the band and limiting wires to 300 um took the miss from 0.865 to
0.150 ns.

The top's own logic is 6,663 cells, well under the estimate of 11,000, so the
strips sized from their contents came out narrow (64 and 118 um). With a tile
937 um tall the die was 0.95:1. The 1280 um wide tile of run r3 gives 1.57:1.

Over the SRAMs only Metal5 and TopMetal1 are free for signals, and the SRAM
supply stripes take a third of Metal5, which is where the overflow gathers.

Fix
---

=================================  =========  =========  =========
Step (slow, ideal clocks)          WNS (ns)   TNS (ns)   buffers
=================================  =========  =========  =========
no repair                          -0.865     -13.26
setup repair only                  -0.767     -9.80
read-back flops moved              -0.459     -3.83
wires limited to 300 um (r2)       -0.150     -1.45      2,842
1280 um tile (r3)                  -0.115     -0.55
=================================  =========  =========  =========

The tile's width became 1280 um (run t7). The overflow in the SRAM band is
open: the stripe pitch over the SRAMs and the channel widths are the next
changes. Not run: the clock tree, hold repair, routing and the grid check of
the top. Scan chains of the top's own flops were not stitched.
