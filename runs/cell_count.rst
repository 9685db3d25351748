Cell count at first synthesis, and the tile count
=================================================

The specification plans about 83,000 placed cells in four tiles of about
18,000 cells and a top of about 11,000, and accepts four to six tiles. The
first synthesis counted both levels (tile run t1, top run r1 and r2), and the
first placements counted them again (tile run t5, top run r2).

=====================  ===========  ===========================
Level                  synthesis    placement
=====================  ===========  ===========================
``ire_tile``           37,003       39,560
``ire_top`` own logic  6,663        13,565 (4,878 buffers, 2,365 ties)
=====================  ===========  ===========================

Totals, with the top's own logic taken as measured at four tiles:

=========  ==============  ==============
Tiles      synthesis       placement
=========  ==============  ==============
4          154,675         171,805
5          191,678         211,365
6          228,681         250,925
=========  ==============  ==============

Four tiles are already about twice the planned 83,000 placed cells, so five
or six would move further from it. The design stays at four tiles, the only
accepted count that divides a 128-pixel strip into whole pixels a tile
(finding R3), and the planned size is corrected in the specification to the
measured count. In these first runs the tile was larger than its estimate
because the CORDIC was unrolled at one rotation a stage, the residual unit
has four lanes, and the register copies that hold every data flop at 20 loads
or fewer add about 300 flops. The top's own logic is smaller than its
estimate. The specification's planned 36,000 cells for the tile were exceeded
by the placed count, and that miss is listed in ``signoff/pending``.

After the CORDIC was made iterative (tile run t7, top run r5) the counts are
38,511 tile cells at synthesis (35,731 without buffers) and 36,618 placed,
and 6,647 and 12,720 for the top's own logic: 160,691 cells at synthesis and
159,192 placed for four tiles, still about twice the estimate.
