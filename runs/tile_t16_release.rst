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
9,019 s in all on 8 threads, finishing 306 s and the views 147 s.

Sign-off
--------

Three sign-off runs read this tile, at commits 03384dd to 2e38d2f, which
change no input of its stages:

====================================== ========= ==================================================
Run                                    Wall time Verdict
====================================== ========= ==================================================
``signoff run``, from make signoff     36 min    FAIL on record alone (13 of 15 items): its
                                                 figures were held to run t14's, setup +0.235
                                                 against +0.064 ns, wire length 1.518 against
                                                 1.624 m
``--record --only`` nine checks        4.6 min   the checks that give the recorded figures;
                                                 written to ``runs/signoff.csv`` (sign-off takes
                                                 --record only in a run of its own)
``--release``                          30 min    SIGNOFF PASS: 30 checks passed, record 15 of 15
====================================== ========= ==================================================

The release run was made while ``signoff/pending`` still held the two
rows of the project's own checks that wait for the top (flat timing and
the reset-arc timing); sign-off reads only rows of its own checks.

================================ =====================================================
Figure (``--release`` run)        Value
================================ =====================================================
setup, func                      +0.235 ns at slow, +1.445 ns at fast
hold, func                       +0.405 ns at slow, +0.109 ns at fast
hold, shift                      +0.179 ns at slow, +0.105 ns at fast
clock arrival (mean, slow)       1.761 ns; skew 0.413 ns; port-register skew 0.138 ns
DRC and LVS                      0 violations (DRC 1,970 s); LVS clean
IR drop                          0.07% on VDD and VSS, static at 24.26 mW
coverage                         100% of lines and branches
mutants                          30 of 30, and 19 of 20 control mutants caught
gate simulation                  22 of 22 (11 runs on the synthesized and the final
                                 netlist, from random starts and all ones)
cells                            38,774 at synthesis, 38,222 placed; 62.5% final
die                              1239.36 x 665.28 um (824,521 um2)
================================ =====================================================

The project's own checks on this tile: fanout 19 (``stage[12]``, FANOUT
PASS), floorplan (58.5% at placement, all items), four-state (XCHECK PASS),
scan shift through 8 chains of 342 flops (SCAN SHIFT PASS), and clock latency
1.610 to 2.044 ns with 0.434 ns of skew over 782 clock nets, all annotated
(CLOCK LATENCY PASS).

905 of the tile's 1,505 buf_1 repeaters drive 8 loads or more, or span
over 150 um, which is what makes a new routing move paths this far.

.. figure:: images/ire_tile_t16_route.png
   :width: 600px

   The tile after its route stage, before the ECO.
