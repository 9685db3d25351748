Top run r28: a spread east strip, and the first routed ECO
==========================================================

Run r28 is the top built on commit 9d69428, on the views of tile run
t14, at 14 threads for every stage. It is the first run whose timing ECO
routed to the end: the top reached GDS and a whole sign-off run.

What changed
------------

- The east strip is sized at 30% of its rows instead of 45% (commit
  86a9f06). At 45% the collector's fence was 72% full at global placement
  (run r27).
- The placement density is 0.45 instead of 0.60 (same commit). A strip at
  30% with density 0.60 still packed the collector to 55-60% over its
  middle (run r27's attempt), since global placement fills a region to
  the target density where its wires pull the cells together, whatever
  the region's mean. A trial global placement at 0.45 on that floorplan
  kept every 40 x 100 um window of the strip at or below 49%.
- The wider die moves the supply feed points (commit 307a28c, written by
  ``make top-sources``).
- The route stage moves repair buffers out of the west fence's margins
  into the fence before routing (commit 9d69428). The first route attempt
  of this run failed in the global router's antenna repair: its
  legalization found no room for six buffers in the margins at the
  north-west corner, which the port buffers share (DPL-0036). The move
  took 771 cells, 661 of them from the 9.6 um column along the west edge.

Figures
-------

Floorplan and placement::

    die 2897.28 x 1772.82 um (1.63:1), east strip 228.00 um
    collector fence 41.1% full at global placement
    east strip, 40 x 100 um windows: 35 to 49% (53% in one)
    placement (284 s): setup -0.736 ns, TNS -9.185 ns before the clock tree

Clock tree (177 s)::

    setup -0.320 ns, TNS -3.092 ns (slow), hold +0.078 ns (fast)
    (run r27: -0.439 ns, -6.526 ns, +0.079 ns)

The worst paths are the BIST read-back (SRAM to read-back register),
which the ECO corrects by its read-back subtree.

Draft route (905 s; global route 211 s)::

    global route: overflow 0 (Metal2 34.4%, Metal3 45.0%, Metal4 16.6%,
                  Metal5 17.9%, TopMetal1 4.0%)
    detailed route: 27031 violations after iteration 0, 9326 after 1
    of them in the east strip: 5,172 (run r27: 9,270 of 14,451)

Of the strip's draft violations, 544 are on the shared tie nets that hold
the collector's result flops' resets high, 593 on data buffers to the
result flops, and 393 on the scan enable tree: nets that run along the
strip's height.

The ECO (``flow/ire_top/eco.tcl``), extracted as sign-off does::

    5_eco_before:       setup -0.527 ns, hold -0.104 ns, TNS -2.415 ns,
                        1 slew pin (u_bank1 SRAM A_REN), 1 capacitance pin
    after_clock_edits:  setup -0.142 ns, hold -0.104 ns
    after_repair:       setup +0.058 ns, hold +0.060 ns, TNS 0

Its edits: SRAM branches west -2 and east -5 stages, read-back subtree -4
stages (4.106 ns for port registers at 3.294 ns), the core reset
synchronizer's last stage clocked from an earlier net (3.149 ns for 3.727),
5 clock leaf buffers, 1 hold cell taken off a read-back output, 79
weak-driver buffers, 7 repair buffers, 4 cells resized, 86 hold buffers.
Legalization moved three of the clock leaf buffers 345 to 374 um and two
hold cells by the ``code_valid`` port 433 and 435 um from where the ECO put
them; see below.

The ECO's global route ended with overflow 0 (134 jumpers, 53 diodes).
Its detailed routing reached 0 violations in 14 iterations, against 26 and
no end on run r27::

    26985 9761 8781 1709 891 552 366 301 243 195 39 9 9 0

Two antenna rounds followed: 73 nets took 86 diodes and routing ran to 0
again in 22 iterations; 9 nets took 13 diodes and routing ran to 0 in 4.
The antenna check then found none. The ECO and the finishing stage took
78 minutes together. After routing, the ECO's own extraction read setup
-0.901 ns, hold +0.024 ns, TNS -8.280 ns and one slew pin; the finished
layout's flow report reads setup -0.422 ns, TNS -0.945 ns, hold +0.018 ns.

Sign-off
--------

``signoff run signoff/ire_top.toml`` on run r28: SIGNOFF FAIL, 27 sections
passed; failed: electrical; open: slack, clocks, record.

=============  ==========================================================
Section        Result
=============  ==========================================================
slack          open: setup -0.702 ns at slow in func, 9 of 6,484
               endpoints (2.148 ns in all): ``code_valid`` to the DMA
               input's three clock gates; hold passes at every corner,
               worst +0.007 ns
clocks         open: port register skew 0.757 ns (0.5 allowed), 18 of
               650 clk_core port registers over (DMA input, BIST port,
               read sequencer, the collector's output flags); clock slew
               156.7 ps at typ (150 allowed) on 6 pins, in func and shift
electrical     fails only because its pending row has nothing left to
               cover: slew, capacitance and fanout pass
ir             passes: 0.08% on VDD and 0.09% on VSS at 145 mW
lvs            passes
routing        passes
drc            passes (88 minutes, beside the next run's ECO)
=============  ==========================================================

Every other section passes as on run r24; record stays open until the
top passes a whole run.

Cause of the three misses
-------------------------

All three come from cells that ended far from their loads:

- ``code_valid`` reaches its input buffer through a hold cell that
  legalization put 425 um north of the port, so the signal runs there and
  back: the hold cell takes 1.18 ns into 111 fF at slow. At fast, the
  hold cell leaves 0.28 ns of hold slack, so the cell is needed, but
  beside the port.
- The late port registers hang from register-tree buffers in the SRAM band,
  400 to 700 um east of the west strip, or from the three ECO leaf
  buffers that legalization moved 345 to 374 um north of their registers
  (4.0 to 4.1 ns at slow by the ECO's extraction).
- The six pins over the clock slew limit are the end of one such leaf
  wire, 0.196 ns at slow.

Why legalization moved them: the ECO put new cells at off-grid points,
and the two hold cells outside their fence's box. A trial on the ECO's
database just before legalization, with each new cell snapped to the row
and site grid and into its fence's box, kept the leaf buffers in place
and the hold cells within 10 um of the port. Commit f360d45 makes that the
ECO's rule, buffers leaf nets driven from more than 250 um away, and
moves late port registers up their clock tree (run r29).

Own checks on run r28
---------------------

``make check-fanout-top check-xcheck-top check-scan-top check-latency-top
check-flat-timing CHECKS_OUT=build/checks_r28``:

- fanout: worst 19 loads, PASS
- four-state: PASS
- scan shift: 8 chains of 339 or 340 flops flushed and unloaded, PASS
- clock latency: insertion delay up to 4.093 ns at slow (limit 4.6 ns),
  registers 2.986 to 4.093 ns, PASS
- flat timing: setup -0.975 ns at slow in func (TNS -3.917 ns), the same
  ``code_valid`` path: FAIL. The check stops at its first failing corner,
  so the fast corner was run on its own (``scripts/flat_timing.tcl
  -corner fast -mode func``): hold -0.024 ns (TNS -0.163 ns), worst from
  ``u_collector/result[6]`` to the ``res_data[6]`` output: FAIL. The shift
  mode's corners were not run on r28.

Pictures
--------

``images/ire_top_r28_route.png`` is the finished top of run r28.
