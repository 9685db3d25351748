Tile run t7: the outline for a 1.6:1 top, on the iterative CORDIC
==================================================================

Run t7 built the tile from commit d6b9e5e with ``make tile-abstract``
(synthesis, floorplan, placement, clock tree, views from the clock-tree
database) on eight threads. It is the first run with the tile's width derived
from its area so that the top comes out 1.6:1, and with the iterative CORDIC.

What the tools said
-------------------

::

    1_synth.odb  38511 cells 459510 um2, without buffers 35731 cells 426320 um2
                 flops 2743, clock gates 34
    Tile outline 1239.36 x 665.28 um, core 1229.76 x 657.72 um, 174 rows
    Cell area 468531 um2 after scan replacement, utilization 57.9%
    3_place function mode: setup WNS 0.364 ns TNS 0.000 ns (slow), hold WNS 0.108 ns (fast)
    4_cts   function mode: setup WNS 0.300 ns TNS 0.000 ns (slow), hold WNS 0.150 ns (fast)
    4_cts clock arrival at 2719 registers (slow): 1.794 to 2.111 ns

Diagnosis
---------

With a fixed width of 960 um the tile came out 937 um tall (run t5), and the
top 0.95:1 (top run r2). The top's height is two tiles plus the SRAM band and
two pin channels, and its width is two tiles, the column channel and the two
strips, so the tile's width follows from its core area and those fixed parts.
A fixed 1310.4 um width (run c1, routed clean with 0 violations in 27 minutes)
would have left the top at 1.75:1 once the CORDIC shrank the tile, so the
width is now computed from the synthesized area on every run.

The unrolled CORDIC held 1,013 flops. At two rotations a cycle over seven
passes it holds 381, and the tile's flops fell from 3,377 to 2,743, which also
brings every scan chain under 400 flops (8 chains of at most 343).

========================  ==================  ==================
Figure                    run t5              run t7
========================  ==================  ==================
Outline                   960 x 937.44 um     1239.36 x 665.28 um
Cells at synthesis        39,437              38,511
Flops                     3,110               2,719 (after synthesis cleanup)
Placement WNS, slow       +1.085 ns           +0.364 ns
Clock tree WNS, slow      +0.792 ns           +0.300 ns
Hold WNS, fast            +0.085 ns           +0.150 ns
Register clock arrival    1.70 to 2.01 ns     1.79 to 2.11 ns
========================  ==================  ==================

Not run on this RTL: routing, extraction, GDS and ``signoff``. The tile's
views for the top come from the clock-tree database with placement
parasitics, so the top's figures on them are estimates.
