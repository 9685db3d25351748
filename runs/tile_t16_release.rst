=====================================
Tile run t16: the release run's tile
=====================================

The release run, one ``make -j2 signoff`` from an empty build folder, began
at commit 628f3f6 on 8 threads for the tile. It carried the new RTL: the
synchronous reset through two levels of registered copies and the CORDIC's
added copies, with the fixed outline of 1239.36 x 665.28 um.

========== ============ ==================================================
Stage      Wall time    Result
========== ============ ==================================================
synthesis  71 s
floorplan  30 s
placement  321 s        setup +0.407 ns, hold +0.119 ns, 58.5% utilization
clock tree 138 s        setup +0.090 ns, hold +0.150 ns, fanout 19
routing    2,792 s
ECO        about 35 min setup +0.130 ns before, -0.382 ns after
finishing  208 s        the flow's own report +0.007 ns
views      99 s
========== ============ ==================================================

Sign-off of this tile failed only on slack, on one setup item::

    fail setup/func/slow_1p08V_125C: -0.38184 ns (at least 0),
      u_weight/limit_sum[0][12]$_DFF_P_/Q to u_weight/one_q_low[5]$_DFF_P_/D;
      46 of 5506 endpoints miss, by 7.331 ns in all

Bench, gate simulation, equivalence, crossings, structure, electrical,
clocks, constraints, power, routing and IR drop passed before the run was
stopped for the fix; DRC and LVS did not finish.

The ECO extracts the draft route as sign-off does, repairs with 0.2 ns of
setup margin and routes the whole tile again. With the extraction's scale
now set back after each write, its second extraction reads what sign-off
reads, and it gave the same -0.382 ns. Routing again had moved the worst
path by more than half a nanosecond: a buf_1 fanout buffer on it came out
with 1.10 ns of delay and a nand3_1 with 0.99 ns. The flow's own final
report reads the nominal SPEF and showed +0.007 ns, which is why earlier
runs did not see such moves.

The fix (commit 7ea6292) keeps 0.5 ns of setup margin in the ECO's repair,
and repairs and routes a second time when the routed tile still misses.
The release run resumed from the tile's ECO stage with it; the stages
before it were kept, since their inputs had not changed.

============================== ============ ==========
ECO figures (sign-off's scale)  setup (ns)   hold (ns)
============================== ============ ==========
draft route                     +0.130       +0.123
first round, 0.5 ns margin      -0.349       +0.121
second round, 0.3 ns margin     +0.234       +0.129
============================== ============ ==========

The first round still missed on the same path, behind the same buf_1
(1.06 ns), which its repair on the draft's figures had not touched. The
second round repaired on the routed figures and held. The ECO took
9,019 s in all on 8 threads, finishing 306 s and the views 147 s. Its
sign-off then passed slack on every item: setup +0.235 ns at slow and hold
+0.109 ns at fast in func, +0.105 ns in shift; bench, structure,
placement, antenna, grid, crossings, coverage, parasitics, electrical,
mutants, corners and equivalence passed too before this record was
written, and the rest of that sign-off run was still going.

905 of the tile's 1,505 buf_1 repeaters drive 8 loads or more, or span
over 150 um, which is what makes a new routing move paths this far.

.. figure:: images/ire_tile_t16_route.png
   :width: 600px

   The tile after its route stage, before the ECO.
