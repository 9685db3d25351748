Tile run t15: register copies for fanout, on the fixed outline
==============================================================

Run t15 is ``make tile-place`` on commit 348aa4b, from an empty build folder
with 4 threads. Its RTL adds register copies in the CORDIC, and its floorplan
is the first with the tile's outline fixed instead of derived from the cell
area.

What the tools said
-------------------

The project's fanout check on the final tile of run t14::

    21     8       1       u_cordic/starting\[0\]$_DFF_P_/Q      u_cordic/starting\[0\]
    21     7       2       u_cordic/starting\[1\]$_DFF_P_/Q      u_cordic/starting\[1\]
    20     6       2       u_cordic/down\[1\]$_DFF_P_/Q          u_cordic/down\[1\]
    FANOUT FAIL

and on run t15, synthesized and placed::

    Register outputs: 2754, worst fanout 18, limit 20
    FANOUT PASS
    19     2       3       stage\[12\]$_DFF_PN0_/Q               stage\[12\]
    Register outputs: 2730, worst fanout 19, limit 20
    FANOUT PASS

The floorplan and placement::

    Tile outline 1239.36 x 665.28 um, core 1229.76 x 657.72 um, 174 rows
    Cell area 472735 um2 after scan replacement, utilization 58.4%
    3_place function mode: setup WNS 0.541 ns TNS 0.000 ns (slow), hold WNS 0.118 ns (fast)
      PASS  utilization: 58.7% of 808838 um2 free core, plan 58%, passing from 55% to 61%, at placement

Diagnosis
---------

Each of the nine start flag copies steered 12 bits of a product register.
Synthesis maps most multiplexed bits to a NAND and an OAI gate, so
``starting[0]`` and ``starting[1]`` reached 20 gate inputs, and the scan chain
added the 21st. The sign of y had the same weakness: ``down[0]`` and
``down[1]`` each flipped 10 bits of y, and ``down[2]`` and ``down[3]`` 10 and
11 bits of x >> i. A restructured synthesis took them to 21 and 22 under the
twelve-copy split of the start flag (commit 1296810).

Fix
---

The start flag has thirteen copies, in 6-bit slices where the start value
is multiplexed and 9-bit slices above bit 17, where it is mostly zero. The
sign of y has eighteen copies, each taking at most eight bits of a shifter or
a turn, and the angle's select has two. Every copy is loaded from the same
input, so function and latency are unchanged.

Two variants were synthesized to measure what each part of the fix costs:

=====================================  ===============  ===============
Variant                                CORDIC cells     worst fanout
=====================================  ===============  ===============
run t15                                7,595            18
sign of y flipping y in halves         7,426            20 (``down[1]``)
both turns on one copy each            7,412            18
=====================================  ===============  ===============

Cell counts are at synthesis without buffers. The halves of y fail the
limit, so the quarters stay. The split turns cost about 180 cells and buy
margin on ``down[7]``, which moved between 12 and 16 loads from one
synthesis to the next without a change of its own logic.

The outline is fixed at the size that run t7 derived, so the extra flops
move only the utilization. The die and all 179 pins of the placed tile are
where run t14 had them. The top's floorplan on this tile's placed views
(``make top-floorplan ire_tile_VIEW_STAGE=place``) builds its power grid
without an error, on the same die as runs r28 to r32::

    Top outline 2897.28 x 1772.82 um, aspect 1.63
    Tile 1239.36 x 665.28 um, pin channels 98.28 um south and 98.28 um north

======================================  ==================  ==================
Figure                                  run t14             run t15
======================================  ==================  ==================
Worst fanout, synthesized               20                  18
Worst fanout, placed                    21                  19
Flops, placed                           2,719               2,730
Cells at synthesis                      38,511              39,053
Cells placed, without buffers           34,885              35,337
Cell area after scan replacement        468,531 um2         472,735 um2
Utilization at placement                58.2%               58.7%
Placement WNS, slow                     +0.364 ns           +0.541 ns
Placement hold WNS, fast                +0.108 ns           +0.118 ns
======================================  ==================  ==================

The benches, coverage and mutants pass on the new RTL (``signoff run
signoff/ire_tile.toml --only lock,design,bench,coverage,mutants``). The
mutants left two survivors in the control draw, both in
``rtl/ire_mean.v`` line 22 (``z_sub == k`` and ``u_derotate.z_valid`` stuck at
1), 18 of 20 caught against a bar of 14.

Not run
-------

The clock tree, routing, the ECO, the views and sign-off of the tile were
not run on this RTL, so its fanout and cell count in the final netlist are
not measured. Timing repair after placement may still split nets, and the
worst registers have one load of margin. The top was not built past its
floorplan on this tile.
