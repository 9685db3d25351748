Top runs r4 and r5: scan chains, fences and the 1.6:1 outline
=============================================================

Run r4 placed the top with the committed top scripts of 393f69a on views of
the 1310.40 um tile and measured congestion at global route. Run r5 placed the
top from commit 393f69a with ``make top-place`` on the views of tile run t7.

What the tools said
-------------------

Run r4, global route with three congestion iterations::

    Metal2 67, Metal3 700, Metal4 843, Metal5 1013, TopMetal1 516, total 3139
    SRAM band 1821, north pin channel 969, over the north tiles 346

Run r5::

    Top outline 2751.36 x 1712.34 um, aspect 1.61
    West strip 76.80 um for 58672 um2, east strip 157.44 um for 120571 um2
    3_place function mode: setup WNS -0.133 ns TNS -1.399 ns (slow), hold WNS -0.409 ns (fast)
      u_bank3 -> u_bist  6 endpoints, worst -0.133 ns
      u_bank2 -> u_bist 12 endpoints, worst -0.132 ns
      port -> u_regs     3 endpoints, worst -0.024 ns
    u_bank3/u_sram_b A_DOUT[3] 5.480 ns, inv_2, buf_8, o21ai_1 (0.795 ns), buf_8, or4_1 -> D at 7.048

Diagnosis
---------

In run r2 the placer had spread the collector's FIFO over the SRAM band and
pulled DMA, feeder and BIST logic into the north pin channel, so their wires
crossed the SRAMs, where only Metal5 and TopMetal1 are free, and the SRAM
supply stripes took a third of Metal5. Fences now hold the collector in the
east strip and the DMA input, read sequencer and BIST in the west strip (the
64 read-back cells stay free, next to the SRAMs), and the SRAMs get three
Metal5 stripe pairs at a 40 um pitch instead of about ten at 12 um.

The top's own flops are stitched into eight chains on ``scan_in[39:32]``
(62 ``clk_ctrl`` flops in one, 354 or 355 ``clk_core`` flops in each other),
none ending on a synchronizer's first stage.

The worst paths are still the BIST read-back, which starts at the SRAM's
5.48 ns clock-to-DOUT. Hold is not repaired: with ideal clocks the tiles'
internal insertion delay of about 2 ns shows as a hold miss at their inputs,
which the clock tree balances.

==============================  =========  =========  =========
Figure                          r2         r4         r5
==============================  =========  =========  =========
Aspect                          0.95:1     1.61:1     1.61:1
Setup WNS, slow (ns)            -0.150     -0.088     -0.133
Global-route overflow           7,724      3,139      not run
SRAM band overflow              4,464      1,821      not run
Cells placed                    13,565     13,089     12,720
==============================  =========  =========  =========

Region utilization in run r5: west strip 36.6%, east strip 48.2%, north pin
channel 30.5%, SRAM band 9.6%, south pin channel 21.6%.

Open: the overflow must reach zero before detailed routing; the clock tree,
hold repair, routing, the grid check and IR drop of the top were not run. The
floorplan check fails its keep-out rule on r5 (6,672 cells inside 40 um macro
halos, which the pin-channel registers must occupy).
