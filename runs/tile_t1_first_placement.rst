Tile run t1: first full-size synthesis and placement
====================================================

Run t1 took the first complete tile RTL through synthesis, floorplan and
placement with ``make tile-place`` on eight threads. It set the tile's size
and showed that the size estimate of the plan was far too low.

What the tools said
-------------------

From the synthesis and placement reports::

    1_synth.odb  37003 cells 452912 um2, without buffers 35094 cells 424896 um2
    (flops 2650, clock gates 45)
    Tile outline 960.00 x 884.52 um, core 950.40 x 876.96 um, 232 rows
    Cell area 482101 um2, utilization 57.8%
    [INFO RSZ-0042] Inserted 2572 tie sg13g2_tiehi instances.
    3_place: setup WNS 0.654 ns TNS 0.000 ns (slow), hold WNS 0.099 ns (fast)

Diagnosis
---------

Every flip-flop of the kit has a reset pin, so each data flop without a reset
got its own tie cell (2,572 of them, 7% of the cells). The tile holds about
twice the 18,000 cells of the estimate. The CORDIC is unrolled at one
rotation a stage, because two rotations a cycle did not fit the slow corner
in the first timing check, and the residual unit runs four lanes to keep the
latency at 29 edges.

An earlier try of the floorplan stage, on a port-only netlist, had crashed
after 28 minutes (``Command terminated by signal 11``) because the grid script
ended in ``pdngen`` and the stage ran it a second time on top of the first
grid. The grid script now leaves ``pdngen`` to the stage.

Fix
---

The floorplan script shares one tie cell among at most eight pins of one
register and sizes the core with the ties counted. The tile's width was kept
at 960 um for this run, which left it 884.52 um tall, against the 540 um of
the plan (see run t7 for the outline that gives the top its 1.6:1 aspect).

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
Tie cells              2,572           339
Placement WNS (slow)   not run         +0.654 ns
Hold WNS (fast)        not run         +0.099 ns
=====================  ==============  ==============

Not checked in this run: scan chains (not yet stitched), the clock tree and
routing.
