Top runs r9 to r17: global-route congestion
=============================================

These runs global-routed the clock-tree databases of runs r8 and r12 to r17
with the flow's tools in a session of their own (``global_route
-allow_congestion``), to measure overflow before any detailed routing.

What the tools said
-------------------

Run r9, on run r8, ten congestion iterations::

    Metal2 83, Metal3 790, Metal4 1026, Metal5 1191, TopMetal1 585, total 3675
    violations by height: y 900 to 1050 um 2,000 of 2,442; by x: 200 to 1200 um most

Run r12, 15 to 30 iterations, the clock nets' double-spacing rule taken off
for the measurement, on the same placement::

    reserves Metal2-3 / Metal4 up     overflow
    0.30 / 0.15 (the flow's)          3,507
    0.20 / 0.05                       1,102
    0.15 / 0.00                         254
    0.08 / 0.00                         157

Diagnosis
---------

Almost all of the overflow lies along the north pin channel and the upper
edge of the two west SRAMs, between x = 260 and 1,130 um. The south channel,
built the same way, has almost none. The nets in the overflowing cells were
traced back through their repair buffers to their drivers::

    49 u_bank0 din -> u_bank0          37 u_dma_in held_data -> u_bank1
    29 u_bist macro_bm -> all banks    29 u_bist bist_dout -> bist_dout pins
    19 u_bist macro_din -> all banks   17 u_feeder read_thr_full -> u_feeder

The north-west channel carries the BIST port's bus to all eight SRAMs from its
pins at the north-west corner, the read-back wires back to those pins and
the DMA lane to the east bank of the north row. Its repair buffers numbered
about 800, against 170 in the south-west channel.

What was tried
--------------

======  ==================================================  ===============
Run     Change                                              Overflow
======  ==================================================  ===============
r12     reserves 0.15 / 0.00 (baseline for r13 and r14)     254
r13     BIST registers moved beside the band in the west    273
        strip after placement (a fence that small stopped
        global placement with GPL-0305)
r14     BIST pins moved to the east end beside AXI4-Lite,   404, now along
        BIST port free                                      the north-east
                                                            channel
r15     the committed scripts, reserves 0.05 / 0.00, 50     171 in 128
        iterations in the flow's own route stage, on the    cells after 40
        views of tile run t12                               iterations
r16     as r15, on the views of tile run t13, measured      166
        outside the flow
r17     BIST pins over the north column gap, which was      10,611
        opened to cells for the BIST port                   (Metal3 7,968)
======  ==================================================  ===============

None of the moves helped. In run r15 the router, after 50 iterations, began
taking the double-spacing rule off clock nets one by one and starting again,
and the run was stopped. With the BIST pins in the north-east the overflow
followed them, onto the tile results that already cross the north-east
channel to the collector, so the pins stay where the plan puts them. The
clock rule costs restarts rather than tracks. Each time the router cannot
clear the overflow it takes the rule off one net and starts its iterations
again, 42 times in run r9. Only the tree's upper nets keep it now.

The route script keeps 5% of Metal2 and Metal3 and nothing above, and the
router gets 50 iterations. Run r17 packed the BIST port and its port buffers
into the 19 um of rows between the north tiles, and Metal3 there overflowed
nearly 8,000 times.

Open: the north pin channel is the top's tightest resource. If the overflow
does not clear, the next step is to take the DMA lanes of the east banks and
the BIST bus off that channel, through the band's middle or a wider channel,
and that is a floorplan change.
